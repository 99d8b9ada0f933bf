# the count wraps instead of holding at three, so after four one-beat channel slots it reads -4 and the channel
# slots are dropped in place of chip slots 1 to 4
# run pair_four_short
# caught by (timeslot 5)
s/^    end else if (lead_sum > 4'sd3) begin$/    end else if (1'b0) begin/
s/^    end else if (lead_sum < -4'sd3) begin$/    end else if (1'b0) begin/
