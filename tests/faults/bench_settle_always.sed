# the builder takes the candidate set and the slot scale in every cycle, not once at the end of the shift scan
# (the mutant of the settle condition that sign-off's mutation check reports as surviving)
# run workload
# caught by a_candidates_once
s/^      if (state_q == SETTLE \&\& count_q == 7'd15 \&\& half_q) begin$/      if (1'b1) begin/
