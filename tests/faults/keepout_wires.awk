# a signal wire on met2 and a supply strap on met4 across the keep-out, and a supply strap on met3
# beside it
function extend(line, added) {
  if (sub(/ ;$/, "", line)) {
    print line
    print added " ;"
  } else {
    print line
    print added
  }
}

$1 == "DIEAREA" { die_x = $7; middle = int($8 / 20) * 10 }
$1 == "SPECIALNETS" { special = 1 }
$1 == "NETS" { signal = 1 }

special && $1 == "+" && $2 == "ROUTED" {
  extend($0, sprintf("      NEW met4 1600 + SHAPE STRIPE ( %d %d ) ( * %d )\n      NEW met3 1600 + SHAPE STRIPE ( %d %d ) ( * %d )",
    die_x - 100000, middle - 50000, middle + 50000, die_x - 400000, middle - 50000, middle + 50000))
  special = 0
  next
}
signal && $1 == "+" && $2 == "ROUTED" {
  extend($0, sprintf("      NEW met2 ( %d %d ) ( * %d )", die_x - 120000, middle - 50000, middle + 50000))
  signal = 0
  next
}
{ print }
