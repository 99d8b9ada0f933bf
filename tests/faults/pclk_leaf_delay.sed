# the weakest cell of its kind in place of one pclk leaf cell
s/^\( *- clkbuf_leaf_0_pclk sky130_fd_sc_hd__clk\)\(buf\|inv\)_16 /\1\2_1 /
