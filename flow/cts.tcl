source flow/settings.tcl
source flow/common.tcl

read_timed_stage 3_place 0
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
set block [ord::get_db_block]
estimate_parasitics -placement
report_corners cts

# Macros close every clock layer north to south, so a branch that the builder draws across one runs
# round it, in channels whose wires load it more than its estimate (run r014). The sinks of the
# macro columns are therefore split by the channel between macro rows that they face, and each
# channel gets a root of its own, so that no branch below a root crosses a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set columns_east [expr {[tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]] + [dbu $macro_halo]}]

# channels: below the first macro row, between rows, above the last
set row_edges [lsort -unique -integer -index 0 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
set core [$block getCoreArea]
set gaps {}
set floor [$core yMin]
foreach edges $row_edges {
  lappend gaps [list $floor [lindex $edges 0]]
  set floor [lindex $edges 1]
}
lappend gaps [list $floor [$core yMax]]

proc nearest_gap {y} {
  set best 0
  set best_distance ""
  set index 0
  foreach gap $::gaps {
    lassign $gap low high
    set distance [expr {$y < $low ? $low - $y : $y > $high ? $y - $high : 0}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# column sinks by channel
set clock_net [$block findNet clk]
set channel_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $columns_east} {
    dict lappend channel_sinks [nearest_gap $y] $iterm
  }
}

# one root per channel, in the middle of its sinks' span
set root_master [[ord::get_db] findMaster $channel_root_cell]
foreach gap [lsort -integer [dict keys $channel_sinks]] {
  set iterms [dict get $channel_sinks $gap]
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
  lassign [lindex $gaps $gap] low high
  set root [odb::dbInst_create $block $root_master clkroot_channel_$gap]
  $root setLocation $x [expr {($low + $high) / 2}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_channel_$gap]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: channel $gap, [llength $iterms] sinks under clkroot_channel_$gap"
}
detailed_placement
set_dont_touch [get_cells clkroot_channel_*]

# The memory clock pins are sinks of the register tree from the start. Their view has no internal clock
# delay, so each is balanced at its pin like a register.
# The router's hook bounds the builder's skew (settings) and evens the tree out after its cells are legalized.
set_cts_config -buf_list $clock_cells
if {[has_hook build_clock_tree]} {
  build_clock_tree
} else {
  clock_tree_synthesis
}

# port budgets follow the tree's mean arrival, so the constraints are read again behind it
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 3
report_corners cts

# The wires are estimated here, and a net that routes round the macros comes out longer, so the
# repair keeps a margin under the load and slew limits (run r026).
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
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
