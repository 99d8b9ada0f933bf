# a missing last does not turn the pairing at tag distance 2, so the chip stream stays two slots ahead
# run pair_missing_last
# caught by (timeslot 3)
s/^  assign chip_lost_two = chip_skipped \&\& !chan_skipped;$/  assign chip_lost_two = 1'b0;/
