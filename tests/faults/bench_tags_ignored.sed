# slots are paired without comparing their tags
# run reset_rst_mid
# caught by paired after the running cut
s/^  assign tag_distance = chan_current_tag - chip_current_tag;$/  assign tag_distance = 2'd0;/
