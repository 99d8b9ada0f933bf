# the fourth-moment test leaves out the estimate noise (v = 0, so z = y), as before the correction
# run sf1
# caught by QPSK pairs flagged as SF1
s/^  assign excess = {3'b000, product\[35:20\]} - {1'b0, energy_q\[17:0\]};$/  assign excess = {3'b000, product[35:20]};/
