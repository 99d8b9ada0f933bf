# a discard by tag leaves the count as it was, so after the channel's early last, chip slot 0 dropped by tag and
# a one-beat chip slot, chip slot 3 is dropped against the waiting channel slot 1 at tag distance 2
# run pair_stale_mark
# caught by (timeslot 3)
s/^    if (chan_drop) begin$/    if (1'b0) begin/
s/^    if (chip_drop) begin$/    if (1'b0) begin/
