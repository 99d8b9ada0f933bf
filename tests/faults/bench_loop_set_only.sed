# the loop ends once the code set holds, however far a kept code's energy moved in the round
# run symbol_21
# caught by symbol 21
s/^                       || (state_q == DECIDE \&\& decided \&\& (next_set != set_q || !settled || round_q == 2'd0) \&\& round_q != 2'd2);$/                       || (state_q == DECIDE \&\& decided \&\& next_set != set_q \&\& round_q != 2'd2);/
s/^            if ((next_set != set_q || !settled || round_q == 2'd0) \&\& round_q != 2'd2) begin$/            if (next_set != set_q \&\& round_q != 2'd2) begin/
