# rst_n does not clear the acknowledge synchronizer, so an access that it cuts late ends without an error
# run reset_apb
# caught by short rst_n pulse in pclk cycle
/^  bcd_sync u_ack_sync ($/,/^  );$/s/^    \.rst_n (clk_rst_n),$/    .rst_n (presetn),/
