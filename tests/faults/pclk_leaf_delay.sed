# the slowest clock cell of its kind in place of one pclk leaf cell
s/^\( *- clkbuf_leaf_0_pclk sky130_fd_sc_hd__\)clkinv_16 /\1clkinvlp_2 /
s/^\( *- clkbuf_leaf_0_pclk sky130_fd_sc_hd__\)clkbuf_16 /\1clkdlybuf4s50_1 /
