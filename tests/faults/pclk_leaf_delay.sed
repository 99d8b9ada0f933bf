# a slow delay cell in place of one pclk leaf buffer
s/^\( *- clkbuf_leaf_0_pclk sky130_fd_sc_hd__\)clkbuf_16 /\1clkdlybuf4s50_1 /
