# the window drops its bypass, so a new estimate reaches the lanes from its stored word only, six cycles after
# the last accumulate; at 8 lanes an update reads it five cycles after
# lanes 8
# caught by a_loop_5
s/^    assign bypass = est_valid \&\& est_field == sel_field \&\& est_code == code \&\& est_slot == slot;$/    assign bypass = 1'b0;/
