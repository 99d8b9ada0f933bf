# the field 1 prefetch reads the word that the estimate write of the same cycle stores
# caught by a_bank_ports
s/^    est_p1_addr\[1\] <= .*;$/    est_p1_addr[1] <= {update_q[9].code, update_q[9].symbol};/
