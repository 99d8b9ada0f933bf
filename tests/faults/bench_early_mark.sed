# only a missing last marks its stream, so after an early last and one left-out chip slot the pairing at tag
# distance 2 drops the newer chip slot
# run pair_early_skip
# caught by (timeslot 3)
/^          skipped_next = 1'b1;$/d
/^              skipped_next = 1'b1;$/d
