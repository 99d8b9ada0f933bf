# u_bank2's macro 10 um east, and the first met4 strap of the net on the cells' VPWR pins left out
$1 == "-" && $2 == "u_bank2.u_macro" && $5 == "FIXED" && $6 == "(" {
  $7 += 10000
  moved = 1
}
$1 == "SPECIALNETS" { special = 1 }
$1 == "END" && $2 == "SPECIALNETS" { special = 0 }
special && $1 == "-" { power = index($0, "( * VPWR )") > 0 }
special && power && !cut && $1 == "NEW" && $2 == "met4" && $3 > 0 && $6 == "STRIPE" && $11 == "(" {
  cut = 1
  next
}
{ print }
END { exit !(moved && cut) }
