# Antennas by OpenROAD's checker, which sign-off runs, on the routed design. At an SRAM input, whose
# gate area is small, it credits no diffusion to a long met4 wire where the router's own check credits
# the driver's, so the router's repair leaves the wire. A buffer is placed beside each pin that
# OpenROAD names, with every other cell held, and the net is routed again up to the buffer, whose
# larger gate takes the wire. This is the router's own repair by repeaters, for the pins it misses.
set antenna_pin_buffer sky130_fd_sc_hd__buf_6

proc open_antenna_check {def report} {
  global tech_lef cell_lef sram_lef results_dir
  set script $results_dir/antenna_check.tcl
  set channel [open $script w]
  puts $channel "read_lef $tech_lef"
  puts $channel "read_lef $cell_lef"
  puts $channel "read_lef $sram_lef"
  puts $channel "read_def $def"
  puts $channel "check_antennas -verbose -report_file $report"
  close $channel
  exec openroad -threads 4 -no_splash -exit $script > $report.log 2>@1

  # violated pins, as net and instance/pin pairs
  set violations {}
  set net ""
  set pin ""
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match {*VIOLATED*} $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna_pins: a violation outside a net and pin in $report"
      }
      if {[lsearch -exact $violations [list $net $pin]] < 0} {
        lappend violations [list $net $pin]
      }
    }
  }
  close $channel
  if {![regexp {Found (\d+) net violations} [exec cat $report.log] -> count]} {
    error "antenna_pins: no count of net violations in $report.log"
  }
  if {$count > 0 && [llength $violations] == 0} {
    error "antenna_pins: $count net violations but no violated pin read from $report"
  }
  return $violations
}

write_def $results_dir/5_route_antenna.def
set violations [open_antenna_check $results_dir/5_route_antenna.def $results_dir/5_route_open_antennas.rpt]
puts "route: [llength $violations] pins over the antenna ratios by OpenROAD's check"

if {[llength $violations] > 0} {
  set block [ord::get_db_block]
  global_route -start_incremental

  set buffers {}
  set index 0
  foreach violation $violations {
    lassign $violation net_name pin_name
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
      error "antenna_pins: $pin_name on $net_name is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]

    # the buffer goes to the row just outside the macro edge that holds the pin
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set distances [list \
      [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $x}] \
      [expr {$y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    set step [dbu 4.0]
    switch $side {
      0 { set x [expr {[$macro_box xMin] - $step}] }
      1 { set x [expr {[$macro_box xMax] + $step}] }
      2 { set y [expr {[$macro_box yMin] - $step}] }
      3 { set y [expr {[$macro_box yMax] + $step}] }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }

    # fill and decap cells make room around the buffer, and are placed again after it
    set reach [dbu 30.0]
    foreach filler [$block getInsts] {
      if {[lsearch -exact [concat $decap_cells $fill_cells] [[$filler getMaster] getName]] < 0} {
        continue
      }
      lassign [$filler getLocation] fx fy
      if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
        odb::dbInst_destroy $filler
      }
    }
    set units [[$block getTech] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $antenna_pin_buffer -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name antenna_pin_buffer_$index -net_name antenna_pin_net_$index]
    lappend buffers [$block findInst [get_full_name $buffer]]
    incr index
  }

  # The buffers and the cells within a few rows of them are legalized, every other cell held. The nets
  # of cells that moved are routed again.
  set reach [dbu 15.0]
  set held {}
  set near {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $buffers $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set close 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      if {abs($x - $bx) <= $reach && abs($y - $by) <= $reach} {
        set close 1
        break
      }
    }
    if {$close} {
      lappend near $inst [$inst getLocation]
    } else {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach {inst location} $near {
    if {[$inst getLocation] ne $location} {
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "route: $moved cells moved beside the antenna buffers"
  global_route -end_incremental

  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  check_placement
  detailed_route -output_drc $results_dir/5_route_drc.rpt -verbose 1

  write_def $results_dir/5_route_antenna.def
  set violations [open_antenna_check $results_dir/5_route_antenna.def $results_dir/5_route_open_antennas.rpt]
  puts "route: [llength $buffers] buffers placed, [llength $violations] pins over the antenna ratios after them"
}
file delete $results_dir/5_route_antenna.def
