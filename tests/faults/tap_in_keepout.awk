# the first tap cell moved onto the middle of the east edge, into the keep-out; a tap has no signal
# net, so the extraction of the clock trees still runs on this layout
$1 == "DIEAREA" { die_x = $7; die_y = $8 }
!moved && $1 == "-" && $3 ~ /__tapvpwrvgnd_1$/ {
  for (i = 4; i < NF; i++) {
    if ($i == "(") {
      $(i + 1) = die_x - 100000
      $(i + 2) = 13600 + int((die_y / 2 - 13600) / 2720) * 2720
      moved = 1
      break
    }
  }
}
{ print }
