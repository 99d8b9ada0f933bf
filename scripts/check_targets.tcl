source flow/settings.tcl
source flow/via_resistance.tcl

set start_def $results_dir/2_6_scan.def
if {[info exists ::env(START_DEF)]} {
  set start_def $::env(START_DEF)
}
set def_file $results_dir/final.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}

set spef_file [file rootname $def_file]_max.spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}

set passed 0
set failed 0
proc item {verdict name value limit} {
  puts [format "%-4s %-22s %-60s %s" $verdict $name $value $limit]
  if {$verdict eq "PASS"} {
    incr ::passed
  } elseif {$verdict eq "FAIL"} {
    incr ::failed
  }
}

proc check {passed name value limit} {
  item [expr {$passed ? "PASS" : "FAIL"}] $name $value $limit
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1}]
}

proc bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# segments and vias of a routed wire as {layers box}, a segment widened by half its layer's width
set wire_decoder [odb::dbWireDecoder]
proc wire_shapes {wire} {
  set shapes {}
  set decoder $::wire_decoder
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      lassign $previous px py
      lappend shapes [list [$layer getName] \
        [list [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]]
      set previous [list $x $y]
    } elseif {($opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA) && $previous ne ""} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $previous x y
      lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] [list $x $y $x $y]]
    }
  }
  return $shapes
}

if {[catch {
  # starting utilization: synthesized cells after the scan swap, before repair and the tree, with the macros
  set start_db [odb::dbDatabase_create]
  foreach lef [list $tech_lef $cell_lef $sram_lef] {
    odb::read_lef $start_db $lef
  }
  odb::read_def [$start_db getTech] $start_def
  set start [[$start_db getChip] getBlock]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {[microns $start [$master getWidth]] * [microns $start [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$start getCoreArea]
  set core_area [expr {[microns $start [$core dx]] * [microns $start [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  check [expr {abs($utilization - 45.0) <= 0.5}] start_utilization \
    [format "%.2f%%, %d cells of %.0f um2, macros %.0f um2, core %.0f um2" $utilization $cells $cell_area $macro_area $core_area] \
    "45 +-0.5"
  odb::dbDatabase_destroy $start_db

  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_liberty $cell_lib
  read_liberty $sram_lib
  read_def $def_file
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # keep-out: a square on the middle of the east edge of the die
  set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]
  set size [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2 / $grid * $grid}]
  set x1 [expr {[$die xMax] - $size}]
  set y1 [expr {$middle - $size / 2}]
  set x2 [$die xMax]
  set y2 [expr {$middle + $size / 2}]
  item INFO keepout [format "(%.2f %.2f) to (%.2f %.2f) um" [microns $block $x1] [microns $block $y1] \
    [microns $block $x2] [microns $block $y2]] ""

  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [bounds [$inst getBBox]] $x1 $y1 $x2 $y2]} {
      lappend inside [$inst getName]
    }
  }
  check [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] [lrange $inside 0 2]" 0

  # met1 to met4 in the keep-out: signal wires, vias and pins, and supply wires
  set low_layers {met1 met2 met3 met4}
  set signal_shapes {}
  set supply_shapes {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend shapes [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] [bounds $box]]
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [bounds $box]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend shapes {*}[wire_shapes $wire]
    }
    foreach shape $shapes {
      lassign $shape layers box
      if {[overlaps $box $x1 $y1 $x2 $y2]} {
        foreach layer $layers {
          if {$layer in $low_layers} {
            lappend [expr {$supply ? "supply_shapes" : "signal_shapes"}] "[$net getName] $layer"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $low_layers && [overlaps [bounds $box] $x1 $y1 $x2 $y2]} {
          lappend signal_shapes "pin [$bterm getName]"
        }
      }
    }
  }
  check [expr {[llength $signal_shapes] == 0}] keepout_signal_wires \
    "[llength $signal_shapes] on met1 to met4 [lrange [lsort -unique $signal_shapes] 0 2]" 0
  check [expr {[llength $supply_shapes] == 0}] keepout_supply_wires \
    "[llength $supply_shapes] on met1 to met4 [lrange [lsort -unique $supply_shapes] 0 2]" 0

  # power grid: straps on met4 and met5, rails on met1, and the landing pads of via stacks
  set grid_shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict incr grid_shapes "[[$box getTechLayer] getName] [string tolower [$box getWireShapeType]]"
        }
      }
    }
  }
  set stray {}
  dict for {key count} $grid_shapes {
    if {$key ni {"met4 stripe" "met5 stripe" "met1 followpin"} && [lindex $key 1] ne "drcfill"} {
      lappend stray "$key $count"
    }
  }
  set counts [lmap key [lsort [dict keys $grid_shapes]] {format "%s %d" $key [dict get $grid_shapes $key]}]
  check [expr {[dict exists $grid_shapes "met4 stripe"] && [dict exists $grid_shapes "met5 stripe"] && ![llength $stray]}] \
    power_grid_layers [join $counts ", "] "met4 and met5"

  # clock trees at the slow corner with maximum RC and the kit's via resistances, as sign-off extracts
  # them, without the on-chip variation
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_via_resistance
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  write_spef $spef_file
  read_spef $spef_file
  unset_timing_derate
  # the specification's spread over every register and memory clock pin of a clock
  set skew_limit 0.25
  foreach clock {clk pclk} {
    set latencies {}
    set macro_latencies {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[get_property [$pin instance] ref_name] eq $sram_master} {
        lappend macro_latencies $arrival
      } else {
        lappend latencies $arrival
      }
    }
    if {![llength $latencies]} {
      check 0 ${clock}_skew "no registers" ""
      continue
    }
    set sinks [lsort -real [concat $latencies $macro_latencies]]
    set low [lindex $sinks 0]
    set high [lindex $sinks end]
    check [expr {$high - $low <= $skew_limit}] ${clock}_skew \
      [format "%.3f ns over %d registers and %d memory pins" [expr {$high - $low}] [llength $latencies] \
        [llength $macro_latencies]] "$skew_limit ns"
    set latencies [lsort -real $latencies]
    set low [lindex $latencies 0]
    set high [lindex $latencies end]
    item INFO ${clock}_insertion [format "%.3f to %.3f ns" $low $high] "none stated"
    if {[llength $macro_latencies]} {
      set macro_latencies [lsort -real $macro_latencies]
      item INFO ${clock}_sram_insertion [format "%.3f to %.3f ns, %d SRAM clock pins" \
        [lindex $macro_latencies 0] [lindex $macro_latencies end] [llength $macro_latencies]] "none stated"
    }
  }
} message]} {
  puts "FAIL check could not run: $message"
  puts $::errorInfo
  incr failed
}

puts "check_targets: $start_def, $def_file"
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
