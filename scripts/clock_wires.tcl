# Routed length and half perimeter of each clock net of a routed DEF, as CSV (DEF_FILE, OUT_FILE).
source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(OUT_FILE) w]
puts $channel "net,driver,routed_um,hpwl_um,pins"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $channel [format "%s,%s,%.1f,%.1f,%d" [$net getName] $driver [expr {double([[$net getWire] getLength]) / $dbu}] \
    [expr {double($hpwl) / $dbu}] [llength $xs]]
  incr count
}
close $channel
if {$count == 0} {
  error "clock_wires: no routed clock net in $::env(DEF_FILE)"
}
puts "clock_wires: $count routed clock nets"
