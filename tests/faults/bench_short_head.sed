# a slot whose misplaced last is already queued still takes part in the tag comparison
# run pair_early_last_stray
# caught by (timeslot 1)
s/^        if (head_short) begin$/        if (1'b0) begin/
s/^  assign at_head = (state_q == HEAD) \&\& head_valid \&\& !head_short;$/  assign at_head = (state_q == HEAD) \&\& head_valid;/
