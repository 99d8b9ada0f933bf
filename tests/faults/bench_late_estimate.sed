# the estimate broadcast one cycle late, six cycles after the last accumulate
# caught by a_loop_5
s/^  logic                     c_valid;$/&\n  logic                     late_valid;/
s/^      est_valid <= 1'b0;$/&\n      late_valid <= 1'b0;/
s/^      est_valid <= c_valid & sweep;$/      late_valid <= c_valid \& sweep;\n      est_valid <= late_valid;/
