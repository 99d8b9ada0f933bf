# the clk side leaves its drain without waiting for the pclk side to see the reset, so it serves a request
# raised on the synchronizers' stale values in the first cycles of a reset
# run reset_apb
# caught by reads 00000055
s/^          if (reset_seen_sync \&\& !req_sync) begin$/          if (!req_sync) begin/
