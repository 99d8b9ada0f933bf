# the statistics take the truncated last symbol of each field too
# run edge_sets
# caught by path at delay 8
s/^      upd_valid <= est_valid \&\& update_q\[9\]\.sweep1 \&\& update_q\[9\]\.symbol != 5'd21;$/      upd_valid <= est_valid \&\& update_q[9].sweep1;/
