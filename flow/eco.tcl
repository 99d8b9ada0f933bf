source flow/settings.tcl
source flow/common.tcl

# the base's routed database and the bounds of one round
set eco_base_dir build/pnr
if {[info exists ::env(ECO_BASE_DIR)]} {
  set eco_base_dir $::env(ECO_BASE_DIR)
}
set eco_setup_margin 0.15
# Only real hold misses are mended: at a margin of 0 or more the repair also pads endpoints that meet
# hold narrowly (2,505 of them, 2,594 buffers, more than the rows had room for), and sign-off's hold
# already carries the derates and the hold uncertainty.
set eco_hold_margin -0.001
set eco_change_limit_pct 3.0

# the frozen base, timed at the new period that the constraints read from CLK_PERIOD
if {![info exists ::env(CLK_PERIOD)]} {
  error "eco: CLK_PERIOD is not set"
}
define_corners slow fast
read_liberty -corner slow $cell_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $cell_lib_fast
read_liberty -corner fast $sram_lib
read_db $eco_base_dir/final.odb
set clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Each corner gets the kit's extraction for its own RC, as sign-off reads it: max at the slow corner,
# min at the fast one. One extraction for both read the fast corner's hold 0.14 ns worse than sign-off
# did, and the round then added hold buffers that sign-off did not need.
set extraction_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rc} {slow max fast min} {
  extract_parasitics -ext_model_file $extraction_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $results_dir/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/eco_$corner.spef
}
report_corners eco_before

# what the base holds, to count the changes
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]} {
    continue
  }
  dict set before [$inst getName] [list $master [$inst getLocation]]
}
set standard_cells [llength [lsearch -all -not -exact [lmap {name entry} $before {lindex $entry 0}] $sram_master]]

# Only sizes and buffers, on the cells of failing paths, since the netlist's function and the
# clock tree are frozen
set setup_options [expr {[has_hook eco_setup_options] ? [eco_setup_options] : {}}]
set hold_options [expr {[has_hook eco_hold_options] ? [eco_hold_options] : {}}]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_pin_swap {*}$setup_options
repair_timing -hold -hold_margin $eco_hold_margin -skip_last_gasp -skip_pin_swap {*}$hold_options

# New and resized cells are legalized while every cell further than a few rows from them stays where
# it stood. With all others held, one upsized cell in the decision unit found no free site.
set eco_neighborhood 15.0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master || [regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]} {
    continue
  }
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne $master} {
    lappend changed $inst
  }
}
if {[llength $changed] > 0} {
  set reach [dbu $eco_neighborhood]
  set windows [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
  }]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $changed $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 0
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set near 1
        break
      }
    }
    # The clock tree is frozen, so its cells stay put beside a changed cell too. In run r009 a leaf
    # buffer 13 um from an upsized cell was moved, and the frozen check failed on it.
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {!$near || $drives_clock} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net that touches a changed or moved cell are routed again
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|decap|tapvpwrvgnd|diode)} $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    incr resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
set changed_pct [expr {100.0 * ($added + $resized + $moved) / $standard_cells}]
puts [format "eco: %d added, %d resized, %d moved of %d standard cells (%.2f%%, limit %.1f%%), %d nets rerouted" \
  $added $resized $moved $standard_cells $changed_pct $eco_change_limit_pct [dict size $touched]]
if {$changed_pct > $eco_change_limit_pct} {
  error "eco: the round changes more than $eco_change_limit_pct% of the standard cells"
}

# antennas on the new wires, then the router and the fill
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement
detailed_route -output_drc $results_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $results_dir/eco_antennas.rpt
source flow/antenna_pins.tcl

write_stage 5_route
