source flow/settings.tcl
source flow/common.tcl

set handoff_dir build/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
file mkdir $handoff_dir

# the sign-off corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# worst clock-to-output of a timing model at its lightest load and sharpest clock, with its pin
proc clock_to_output {liberty {only ""}} {
  set channel [open $liberty]
  set worst {}
  set pin ""
  set clocked 0
  set table ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set clocked 0
    } elseif {[regexp {timing_type\s*:\s*"?(rising|falling)_edge\M} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*([a-z_]+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set table $group
    } elseif {$clocked && $table in {cell_rise cell_fall} && $only in [list "" $pin] && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> delay]} {
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $pin]
      }
      set table ""
    }
  }
  close $channel
  if {$worst eq ""} {
    error "no clock-to-output arc in $liberty"
  }
  return $worst
}

# period of a clock as written by write_sdc
proc sdc_clock_period {sdc clock} {
  set channel [open $sdc]
  set period ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^create_clock\M} $line] && [regexp -- "-name $clock\\M" $line] && [regexp -- {-period\s+([0-9.]+)} $line -> value]} {
      set period $value
    }
  }
  close $channel
  return $period
}

# area of the abstract's obstructions over the keep-out square, by layer, with the square placed
# from its size as the keep-out stage places it, against the middle of the east edge
proc keepout_obstructions {lef size grid} {
  set channel [open $lef]
  set inside 0
  set layer ""
  set area {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
      set x1 [expr {$width - $size}]
      set middle [expr {floor($height / 2 / $grid + 1e-6) * $grid}]
      set y1 [expr {$middle - $size / 2}]
      set y2 [expr {$middle + $size / 2}]
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {!$inside || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {![dict exists $area $layer]} {
        dict set area $layer 0.0
      }
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> left bottom right top]} {
      set overlap [expr {max(0.0, min($right, $width) - max($left, $x1)) * max(0.0, min($top, $y2) - max($bottom, $y1))}]
      dict set area $layer [expr {[dict get $area $layer] + $overlap}]
    } elseif {[regexp {^\s*END\M} $line]} {
      set inside 0
    } else {
      error "obstruction line that the check cannot read: [string trim $line]"
    }
  }
  close $channel
  if {![info exists x1]} {
    error "no SIZE in $lef"
  }
  return $area
}

set view $::env(HANDOFF_VIEW)

if {$view eq "abstract"} {
  read_libraries
  read_db $results_dir/final.odb

  # abstract
  # the keep-out's routing blockages are dropped first, or they would become obstructions over the
  # square where the SoC places and wires its eFuse bank
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in $keepout_layers} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $handoff_dir/$design.lef

  # netlists
  # antenna diodes stay in, because the parasitics name their pins
  write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $handoff_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $handoff_dir/${design}_power.v

} elseif {$view in {func shift}} {
  # each mode's constraints in a session of their own, as sign-off reads them on the built tree
  read_libraries
  read_db $results_dir/final.odb
  read_spef $results_dir/final.spef
  set clock_tree_built 1
  set ::env(SIGNOFF_MODE) $view
  read_sdc $sdc_file
  write_sdc $handoff_dir/${design}_$view.sdc

} elseif {$view in $corners} {
  set corner $view
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  read_liberty $sram_lib
  read_db $results_dir/final.odb

  # the model is timed in the functional mode, and its SDC has no port drive or load, so that the
  # ports keep their own tables and no cell of another corner's library is named
  set clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $handoff_dir/${design}_model.sdc
  set_propagated_clock [all_clocks]

  # The corner's parasitics come from the open extraction of the routed DEF (flow/extract.tcl), as
  # sign-off's do. The router's own extraction of the same rules put the clk arrivals up to 0.16 ns
  # earlier (run r019).
  read_spef $handoff_dir/${design}_$corner.spef

  # timing model
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

} elseif {$view eq "check"} {
  set views [list $design.gds $design.lef $design.v ${design}_power.v ${design}_func.sdc ${design}_shift.sdc]
  foreach corner $corners {
    lappend views ${design}_$corner.lib ${design}_$corner.spef
  }
  set gaps 0
  foreach file $views {
    if {![file exists $handoff_dir/$file]} {
      puts "handoff: missing $file"
      incr gaps
    } elseif {[file size $handoff_dir/$file] == 0} {
      puts "handoff: empty $file"
      incr gaps
    }
  }
  if {$gaps} {
    error "$gaps of [llength $views] views missing or empty in $handoff_dir"
  }
  set failures {}

  # clk period of each mode's constraints
  set clk_period 13.888
  if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
  }
  foreach {mode expected} [list func $clk_period shift 50.0] {
    set period [sdc_clock_period $handoff_dir/${design}_$mode.sdc clk]
    puts [format "handoff: %s clk period %s ns" $mode $period]
    if {$period eq "" || abs($period - $expected) > 0.0005} {
      lappend failures "$mode clk period $period, not $expected"
    }
  }

  # The abstract must leave the keep-out open below met5. met5 carries the grid's straps across it,
  # so its obstruction there is expected and only reported.
  set keepout [keepout_obstructions $handoff_dir/$design.lef $keepout_size $manufacturing_grid]
  set open_layers {}
  dict for {layer area} $keepout {
    set share [expr {100.0 * $area / ($keepout_size * $keepout_size)}]
    if {$layer eq "met5"} {
      puts [format "handoff: keep-out covered %.1f%% on met5, where the straps cross it" $share]
    } elseif {$area > 0} {
      puts [format "handoff: keep-out obstructed on %s over %.1f um2 (%.2f%%)" $layer $area $share]
      lappend failures "keep-out obstructed on $layer"
    } else {
      lappend open_layers $layer
    }
  }
  puts "handoff: keep-out open on [join $open_layers {, }]"

  # the fast model must launch its outputs earlier than the slow one
  foreach corner $corners {
    set liberty $handoff_dir/${design}_$corner.lib
    lassign [clock_to_output $liberty] delay($corner) pin
    set result [lindex [clock_to_output $liberty res_valid] 0]
    puts [format "handoff: %s clock-to-output %.3f ns at %s, %.3f ns at res_valid" $corner $delay($corner) $pin $result]
  }
  if {$delay(ff_n40C_1v95) >= $delay(ss_100C_1v60)} {
    lappend failures "the fast model's clock-to-output is not shorter than the slow one's"
  }

  if {[llength $failures]} {
    error "hand-off check failed: [join $failures {, }]"
  }
  puts "handoff: [llength $views] views in $handoff_dir"

} else {
  error "unknown hand-off view $view"
}
