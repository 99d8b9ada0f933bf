# a framing error counts only when it is a missing last, so after an early chip last and one left-out chip slot
# chip slot 3 is dropped against the waiting channel slot 1 at tag distance 2
# run pair_early_skip
# caught by (timeslot 3)
s/^      lead_sum = lead_sum + (chan_missing_last ? 7'sd2 : 7'sd1);$/      lead_sum = lead_sum + (chan_missing_last ? 7'sd2 : 7'sd0);/
s/^      lead_sum = lead_sum - (chip_missing_last ? 7'sd2 : 7'sd1);$/      lead_sum = lead_sum - (chip_missing_last ? 7'sd2 : 7'sd0);/
