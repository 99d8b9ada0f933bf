# a discard that runs past a final beat without last into the next slot counts that slot as not lost, so chip
# slot 5 meets channel slot 3 at tag distance 2 with equal counts, and chip slots 5 and 6 are dropped
# run pair_tag_discard_overrun
# caught by (timeslot 5)
s/^    if (chan_overrun) begin$/    if (1'b0) begin/
s/^    if (chip_overrun) begin$/    if (1'b0) begin/
