source flow/settings.tcl
source flow/common.tcl

read_timed_stage 4_cts
set_placement_padding -masters $scan_tie_cell -left 1 -right 1

# global route, with the guides' room per layer set here and not for the placer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_corners route

# The router's hook evens the clock tree out again on its global routes, which go round the macros
# where the placement's estimate went straight.
report_clock_skew -digits 3
if {[has_hook even_out_clock_tree]} {
  even_out_clock_tree
}
estimate_parasitics -global_routing
report_clock_skew -digits 3

# Timing on the global routes. The electrical repair is left to the clock tree stage, because here
# it buffered reset nets against crosstalk that no limit asks for and cost the reset paths 1.6 ns.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route

# antennas on the global routes, with the new cells kept off the tie cells
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
detailed_placement
global_route -end_incremental
check_antennas

# The electrical repair ran on estimated wires at the clock tree stage, and a net that routes round
# the macros comes out longer (run r026: 1.3 mm of met4 on a buf_4, 0.38 pF against its 0.35). Each
# buffer or inverter that drives a net over its load or slew limit on the global routes is replaced
# by one of at least twice the drive.
estimate_parasitics -global_routing
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
set block [ord::get_db_block]
set drivers {}
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin_name]]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $drivers [[$iterm getInst] getName]] < 0} {
      lappend drivers [[$iterm getInst] getName]
    }
  }
}
global_route -start_incremental
set sized 0
foreach name $drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf|clkinv))_(\d+)$} $master -> family drive]} {
    puts "route: $name ($master) is over a load or slew limit and is no buffer or inverter"
    continue
  }
  set stronger ""
  foreach size {2 4 6 8 12 16} {
    if {$size >= 2 * $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      set stronger ${family}_$size
      break
    }
  }
  if {$stronger eq ""} {
    puts "route: $name ($master) is over a load or slew limit with no stronger cell"
    continue
  }
  replace_cell $name $stronger
  puts "route: $name $master replaced by $stronger"
  incr sized
}
detailed_placement
global_route -end_incremental
puts "route: $sized drivers sized up for the load and slew limits"

# The padding keeps a free site on either side of each tie cell. A plain fill cell goes there, since
# a decoupling cell beside a tie cell can break npc spacing like the logic cells that the padding keeps off.
set block [ord::get_db_block]
set fill_one [[ord::get_db] findMaster [lindex $fill_cells end]]
set site_dbu [$fill_one getWidth]
set ties 0
set filled [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# a site beside a tie cell that a row holds (ties at a row's end, beside a macro, get no fill there)
proc in_row {x y width} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  foreach span [dict get $::row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_tie_cell} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach side [list [expr {$x - $site_dbu}] [expr {$x + [[$inst getMaster] getWidth]}]] {
    if {![in_row $side $y $site_dbu] || [dict exists $filled $side,$y]} {
      continue
    }
    dict set filled $side,$y 1
    set fill [odb::dbInst_create $block $fill_one TIE_FILL_$ties]
    $fill setOrient [$inst getOrient]
    $fill setLocation $side $y
    $fill setPlacementStatus PLACED
    incr ties
  }
}
puts "route: $ties fill cells beside tie cells"

# Decoupling cells take the free sites before detailed routing, which then routes around them, and
# fill cells close the gaps that are too narrow for them.
filler_placement [concat $decap_cells $fill_cells]
global_connect
set_placement_padding -masters $scan_tie_cell -left 0 -right 0
check_placement

detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $results_dir/5_route_antennas.rpt
source flow/antenna_pins.tcl

write_stage 5_route
