# the count is held at three as it is summed, so after four one-beat chip slots and one on the channel stream
# it reads -2, and chip slot 6 is paired with channel slot 2 at tag distance 0
# run pair_chip_four_ahead
# caught by (timeslot 6)
s/^    end else if (lead_sum > 7'sd31) begin$/    end else if (lead_sum > 7'sd3) begin/
s/^      lead_q <= 6'sd31;$/      lead_q <= 6'sd3;/
s/^    end else if (lead_sum < -7'sd31) begin$/    end else if (lead_sum < -7'sd3) begin/
s/^      lead_q <= -6'sd31;$/      lead_q <= -6'sd3;/
