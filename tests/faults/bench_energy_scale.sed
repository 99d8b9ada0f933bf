# the code energy leaves out the slot scale, so it no longer follows the receive gain
# run edge_sets
# caught by twice the gain
s/^      sel_amount_q <= 6'd45 - 6'(qexp\[slot\[3:0\]\]) - 6'({rs, 1'b0});$/      sel_amount_q <= 6'd45 - 6'(qexp[slot[3:0]]);/
