# the fourth-moment test leaves out the estimate noise (42 N taken as 0, so v = 0 and z = y), as before the correction
# run sf1
# caught by QPSK pairs flagged as SF1
s/^      noise42_q <= product\[21:3\];$/      noise42_q <= '0;/
