# a slot dropped for framing while it runs does not mark its stream, only a slot cut at the head does
# run pair_early_skip
# caught by (timeslot 3)
/^              skipped_next = 1'b1;$/d
/^            skipped_next = 1'b1;$/d
