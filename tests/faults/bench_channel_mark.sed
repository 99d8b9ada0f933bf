# the channel stream's mark is ignored at tag distance 2, so after both streams dropped a slot the channel slot
# is dropped in place of the older chip slot
# run pair_both_early_skip
# caught by (timeslot 4)
s/^  assign chip_lost_two = chip_skipped \&\& !chan_skipped;$/  assign chip_lost_two = chip_skipped;/
