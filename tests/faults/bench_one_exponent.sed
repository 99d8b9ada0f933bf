# every row takes the largest exponent of the slot, as under one scale for all rows
# run edge_sets
# caught by weak shift beside full scale
s/^      end else if (total_last_q \&\& !total_scan_q \&\& total_code_q == 4'(k)) begin$/      end else if (total_last_q \&\& !total_scan_q \&\& code_exponent > qexp_q[k]) begin/
