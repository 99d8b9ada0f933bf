# the table row is taken from the count's low three bits without the limit, so after four one-beat channel
# slots it reads -4 and the channel slots are dropped in place of chip slots 1 to 4
# run pair_four_short
# caught by (timeslot 5)
s/^    if (lead_q > 6'sd3) begin$/    if (1'b0) begin/
s/^    end else if (lead_q < -6'sd3) begin$/    end else if (1'b0) begin/
