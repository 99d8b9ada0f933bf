# a one-beat slot at the head of one stream is compared with the other stream's waiting slot
# run pair_stray_waiting
# caught by (timeslot 1)
s/^  assign at_head = (state_q == HEAD) \&\& head_valid \&\& !head_short;$/  assign at_head = (state_q == HEAD) \&\& head_valid;/
