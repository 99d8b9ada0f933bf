# a missing last counts as one lost slot, not two, so after it, a one-beat slot and a left-out slot on the chip
# stream, chip slot 5 meets the waiting channel slot 1 at tag distance 0 and is paired with it
# run pair_missing_short_skip
# caught by (timeslot 5)
s/^      lead_sum = lead_sum + (chan_missing_last ? 7'sd2 : 7'sd1);$/      lead_sum = lead_sum + 7'sd1;/
s/^      lead_sum = lead_sum - (chip_missing_last ? 7'sd2 : 7'sd1);$/      lead_sum = lead_sum - 7'sd1;/
