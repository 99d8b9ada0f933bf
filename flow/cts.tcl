source flow/settings.tcl
source flow/common.tcl

read_timed_stage 3_place 0
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
set block [ord::get_db_block]
estimate_parasitics -placement
report_corners cts

# The tree builder would put the memories on a tree of their own, timed apart from the registers
# that read them, so their clock pins are taken off and hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -max_skew $clock_max_skew

# a leaf net fed from its root through buffers and an even number of inverters, never a gate
proc free_running {net root} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set function [[$driver getMaster] getName]
    if {[regexp {__(clk)?inv} $function]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clk)?buf} $function]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc distance {iterm inst} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  return [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - ([$box xMin] + [$box xMax]) / 2) \
    + abs(([$pin yMin] + [$pin yMax]) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
}

# a place for a cell of the given width just outside the halo, facing the macro pin
proc beside_pin {iterm width} {
  set core [[ord::get_db_block] getCoreArea]
  set row_dbu [dbu $::row_height]
  set site_dbu [dbu $::site_width]
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set halo [dbu $::macro_halo]
  set faces [list \
    [expr {$pin_x - [$box xMin]}] west \
    [expr {[$box xMax] - $pin_x}] east \
    [expr {$pin_y - [$box yMin]}] south \
    [expr {[$box yMax] - $pin_y}] north]
  set face [lindex [lsort -integer -stride 2 -index 0 $faces] 1]
  switch $face {
    west  { set x [expr {[$box xMin] - $halo - $width - $site_dbu}]; set y $pin_y }
    east  { set x [expr {[$box xMax] + $halo + $site_dbu}]; set y $pin_y }
    south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $halo - 2 * $row_dbu}] }
    north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $halo + $row_dbu}] }
  }
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_dbu) * $site_dbu}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_dbu * $row_dbu}]
  return [list $x $y]
}

# Each memory clock pin is clocked from the branch of the nearest register that runs free: a clock
# buffer of its own beside that register's leaf buffer, fed from the same net, drives the pin. The memory
# then sits one buffer below the branch, as the registers do, and the long wire to its pin is on its own
# net. Hung on the leaf of its own read registers (130 to 390 um away), the pin's wire and load slowed
# that leaf's edges to 280 ps at the typical corner; with its buffer beside the pin, the branch net ran
# out to it, was buffered, and made every register below that branch up to 0.9 ns late.
set macro_clock [[ord::get_db] findMaster $macro_clock_master]
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$inst findITerm Q] ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend leaves $inst
  }
}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set readers $leaves
  set best ""
  set best_distance 0
  set checked [dict create]
  foreach flop $readers {
    set net [[$flop findITerm CLK] getNet]
    set near [distance $iterm $flop]
    if {$best ne "" && $near >= $best_distance} {
      continue
    }
    if {![dict exists $checked $net]} {
      dict set checked $net [free_running $net $root]
    }
    if {[dict get $checked $net]} {
      set best $net
      set best_distance $near
    }
  }
  if {$best eq ""} {
    error "no free running clock leaf for [$macro getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_buffer ""
  foreach driver [$best getITerms] {
    if {[$driver isOutputSignal]} {
      set leaf_buffer [$driver getInst]
    }
  }
  set branch $best
  if {$leaf_buffer ne ""} {
    set branch [[$leaf_buffer findITerm A] getNet]
  }
  set name [string map {. _ / _} [$macro getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $macro_clock ${name}_buf]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  $iterm connect $net
  if {$leaf_buffer ne ""} {
    lassign [$leaf_buffer getLocation] x y
    set x [expr {$x + [[$leaf_buffer getMaster] getWidth]}]
  } else {
    lassign [beside_pin $iterm [$macro_clock getWidth]] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s buffered from %s, the branch of %s, %.1f um from its nearest register" [$macro getName] \
    [[$iterm getMTerm] getName] [$branch getName] [$best getName] [microns $best_distance]]
}

# long clock wires get buffers as the tree's own do, and the tree is evened out again with the memories on it
repair_clock_nets
repair_clock_tree -max_skew $clock_max_skew

# port budgets follow the tree's mean arrival, so the constraints are read again behind it
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 3
report_corners cts

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts
report_clock_skew -digits 3
report_design_area
report_cell_usage

write_stage 4_cts
