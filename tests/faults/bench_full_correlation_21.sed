# symbol 21 of each field takes the full-length offset-0 correlations and reciprocals again, as before
# the truncated ones of design review S4
# The workload run compares every frame with the model, which keeps the truncated correlations. When this
# fault was written symbol_21 failed on the design too, so it could not show the fault.
# run workload
# caught by of 17 words differ
s/^      end else if (term\[1:0\] == 2'd1 \&\& line_q\[0\]\.symbol == 5'd21) begin$/      end else if (1'b0) begin/
s/^    upd_recip <= recip\[{update_q\[5\]\.symbol == 5'd21, update_q\[5\]\.code}\];$/    upd_recip <= recip[{1'b0, update_q[5].code}];/
