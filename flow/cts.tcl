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

# Each memory clock pin joins the leaf net of the read registers of its port, the nearest one that
# runs free, so that the memory and its readers are clocked together. A port that nobody reads from
# joins the nearest free leaf of its clock.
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
  regexp {^(u_[a-z]+[0-9])[./]} [$macro getName] -> wrapper
  set port [string index [[$iterm getMTerm] getName] end]
  set readers {}
  foreach flop $leaves {
    if {[string match "$wrapper?rdata${port}_q*" [$flop getName]]} {
      lappend readers $flop
    }
  }
  if {$readers eq ""} {
    set readers $leaves
  }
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
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its nearest register" [$macro getName] [[$iterm getMTerm] getName] \
    [$best getName] [microns $best_distance]]
}

# a memory clock pin can lie far from the leaf it joined, so long clock wires get buffers as the tree's own do
repair_clock_nets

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
