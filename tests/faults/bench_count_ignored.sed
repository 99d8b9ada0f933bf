# the tag distance is read in the window of equal counts whatever each stream has lost, so after a missing chip
# last chip slot 3 is dropped against the waiting channel slot 1 at tag distance 2
# run pair_missing_last
# caught by (timeslot 3)
s/^  assign window_low = (lead_row > 3'sd0) ? 4'(lead_row) - 4'sd2 : 4'(lead_row) - 4'sd1;$/  assign window_low = -4'sd1;/
