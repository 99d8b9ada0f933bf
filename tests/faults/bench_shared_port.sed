# the read stream leaves its two free cycles too early, so a result write meets a lane read on port 0
# caught by a_bank_ports
s/^  localparam int HOLE = 10;$/  localparam int HOLE = 6;/
