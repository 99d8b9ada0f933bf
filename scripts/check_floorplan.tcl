source flow/settings.tcl

set def_file $results_dir/3_place.def
if {[info exists ::env(DEF_FILE)]} {
  set def_file $::env(DEF_FILE)
}

set failures 0
proc check {name passed detail} {
  puts [format "%-5s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# layer and place of each point and via along a routed wire
set wire_decoder [odb::dbWireDecoder]
proc wire_points {wire} {
  set points {}
  set decoder $::wire_decoder
  $decoder begin $wire
  set x 0
  set y 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points [list [$decoder getLayer] $x $y]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend points [list [$via getBottomLayer] $x $y] [list [$via getTopLayer] $x $y]
    }
  }
  return $points
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# the one input that a buffer, inverter or clock gate passes on
proc through_pin {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port or register output behind a pin, through buffers, inverters and clock gates
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set from [driver $net]
    if {$from eq "" || [string match *dbBTerm* $from]} {
      return $from
    }
    set inst [$from getInst]
    if {[$inst findITerm SCD] ne "NULL" || [$inst findITerm D] ne "NULL"} {
      return $from
    }
    set iterm [through_pin $inst]
    if {$iterm eq ""} {
      return $from
    }
  }
  return ""
}

proc source_name {object} {
  if {$object eq ""} {
    return ""
  }
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return [[$object getInst] getName]
}

if {[catch {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_def $def_file
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set grid [expr {round($manufacturing_grid * [$block getDbUnitsPerMicron])}]

  # settings held to the targets
  check settings_utilization [expr {$core_utilization == 45.0 && $core_width_over_height == 1.3}] \
    "utilization $core_utilization%, width over height $core_width_over_height"
  check settings_layers [expr {$signal_layers eq "met1-met4" && $keepout_layers eq {met1 met2 met3 met4}}] \
    "signals $signal_layers, keep-out $keepout_layers"
  check settings_scan [expr {$scan_chains == 20 && $scan_chain_max <= 1000 && $scan_chain_pclk == 19}] \
    "$scan_chains chains of at most $scan_chain_max, pclk on chain $scan_chain_pclk"

  # outline and utilization
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
  check outline_ratio [expr {abs($core_width / $core_height - 1.3) < 0.01}] \
    [format "core %.2f x %.2f um, width over height %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
  check utilization [expr {$utilization >= 45.0 && $utilization <= 55.0}] \
    [format "%.1f%% of the core (45 to 55 after scan, taps and repair)" $utilization]

  # macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  check macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orientation [$inst getOrient]
    check "orientation" [expr {$orientation in {R0 MX}}] "$name $orientation"
    check "macro_grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst isFixed]}] \
      "$name at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getPlacementStatus]"
    set top_offset [expr {fmod([microns [$box yMax]], $gcell_pitch)}]
    check "macro_top_edge" [expr {$top_offset >= 0.8 && $top_offset <= 1.5}] [format "%s top %.3f um above a %.1f um line" $name $top_offset $gcell_pitch]
    set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
      [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
    set nearest [microns [tcl::mathfunc::min {*}$edges]]
    check "macro_to_core_edge" [expr {$nearest >= $edge_channel}] [format "%s %.2f um from the core edge" $name $nearest]
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set other_box [$other getBBox]
      set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
      set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
      if {$gap_x < 0 && $gap_y < 0} {
        check "macro_channel" 0 "$name overlaps [$other getName]"
      } elseif {($gap_x < 0 || $gap_y < 0) && max($gap_x, $gap_y) < [$box getDY]} {
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        check "macro_channel" [expr {$gap >= $channel_min && $gap <= $channel_max}] \
          [format "%s to %s %.2f um" $name [$other getName] $gap]
      }
    }
  }

  # keep-out on the middle of the east edge
  set size [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
  set middle [expr {([$die yMin] + [$die yMax]) / 2 / $grid * $grid}]
  set x1 [expr {[$die xMax] - $size}]
  set x2 [$die xMax]
  set y1 [expr {$middle - $size / 2}]
  set y2 [expr {$middle + $size / 2}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend inside [$inst getName]
    }
  }
  check keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 4]"
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      incr rows
    }
  }
  check keepout_rows [expr {$rows == 0}] "$rows rows inside"
  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= [$core xMax] && [$box yMax] >= $y2} {
      set hard 1
    }
  }
  check keepout_blockage $hard "hard placement blockage over the core part"
  set shapes [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![overlaps $box $x1 $y1 $x2 $y2]} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          dict incr shapes $layer
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach point [wire_points $wire] {
        lassign $point layer x y
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          dict incr shapes [$layer getName]
        }
      }
    }
  }
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        set covered 1
      }
    }
    set count [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
    check "keepout_$layer" [expr {$covered && $count == 0}] "obstruction [expr {$covered ? "present" : "missing"}], $count shapes inside"
  }

  # pin sides by interface, signal pins on met2 and met3
  foreach {edge patterns} [list west $west_ports north [concat $north_ports $clock_ports] south $south_ports] {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[lsearch -glob -inline [lmap p $patterns {string match $p $name}] 1] eq ""} {
        continue
      }
      incr count
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
            [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
          set layer [[$box getTechLayer] getName]
          if {$side ne $edge || $layer ni [list $pin_hor_layer $pin_ver_layer]} {
            lappend wrong "$name $side $layer"
          }
        }
      }
      if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
      }
    }
    check "pins_$edge" [expr {$count > 0 && [llength $wrong] == 0}] "$count ports [lrange $wrong 0 3]"
  }

  # signal routing below met5
  set high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach point [wire_points $wire] {
        if {[[lindex $point 0] getRoutingLevel] > [[$tech findLayer met4] getRoutingLevel]} {
          incr high
        }
      }
    }
  }
  check routing_layers [expr {$high == 0}] "$high signal shapes above met4"

  # scan chains traced from each scan output back to its input
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
      if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
      } else {
        lappend plain [$inst getName]
      }
    }
  }
  check scan_replaced [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] plain [lrange $plain 0 3]"
  set on_chain 0
  for {set i 0} {$i < $scan_chains} {incr i} {
    set chain {}
    set clocks {}
    set port [$block findBTerm scan_out\[$i\]]
    set from [driver [$port getNet]]
    if {$from ne "" && ![string match *dbBTerm* $from]} {
      set iterm [through_pin [$from getInst]]
      set from [expr {$iterm eq "" ? $from : [source_of $iterm]}]
    }
    while {$from ne "" && ![string match *dbBTerm* $from] && [llength $chain] <= $scan_chain_max + 1} {
      set flop [$from getInst]
      set chain [linsert $chain 0 $flop]
      lappend clocks [source_name [source_of [$flop findITerm CLK]]]
      set from [source_of [$flop findITerm SCD]]
    }
    set start [source_name $from]
    set clocks [lsort -unique $clocks]
    set wanted [expr {$i == $scan_chain_pclk ? "pclk" : "clk"}]
    set last [expr {[llength $chain] ? [[lindex $chain end] getName] : ""}]
    set ends_on_first_stage 0
    foreach stage $sync_first_stages {
      if {[regexp "\[./\]$stage\(\\\[|\\\$|\$\)" $last]} {
        set ends_on_first_stage 1
      }
    }
    check "scan_chain_$i" [expr {$start eq "scan_in\[$i\]" && [llength $chain] > 0 && [llength $chain] <= $scan_chain_max \
      && $clocks eq $wanted && !$ends_on_first_stage}] \
      "[llength $chain] flops from $start, clocks $clocks, last [string map {\\ ""} $last]"
    incr on_chain [llength $chain]
  }
  check scan_coverage [expr {$on_chain == [llength $flops]}] "$on_chain of [llength $flops] scan flops on chains"
} message]} {
  puts "FAIL  check could not run: $message"
  puts $::errorInfo
  exit 1
}

puts "check_floorplan: $failures failures in $def_file"
exit [expr {$failures > 0}]
