# u_bank2 moved onto the middle of the east edge, into the keep-out
$1 == "DIEAREA" { die_x = $7; die_y = $8 }
$1 == "-" && $2 ~ /^u_bank2[.\/]u_macro$/ && $6 == "(" { $7 = die_x - 783100; $8 = int(die_y / 2 / 10) * 10 - 200000 }
{ print }
