# the SF1 flag leaves out the fourth-moment test
# run sf1
# caught by two QPSK codes of equal power
s/^          group_ok_q <= group_ok_q & pass_q\[scan_code_q\] & kurt_q\[scan_code_q\];$/          group_ok_q <= group_ok_q \& pass_q[scan_code_q];/
