source flow/settings.tcl
source flow/common.tcl

read_stage 3_2_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_dbu [dbu $row_height]
set site_dbu [dbu $site_width]

# row orientation by height
set row_orientation [dict create]
foreach row [$block getRows] {
  dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
}

# read registers in the first free row beside their data pin
set read_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z]+[0-9])[./]rdata([01])_q\\?\[([0-9]+)\\?\]} [$inst getName] -> wrapper port bit]} {
    dict set read_flops $wrapper $port $bit $inst
  }
}
set placed 0
foreach row $macro_rows {
  foreach wrapper [lrange $row 0 1] {
    set macro [find_macro $wrapper]
    set macro_box [$macro getBBox]
    dict for {port bits} [dict get $read_flops $wrapper] {
      dict for {bit flop} $bits {
        set pin [[$macro findITerm "dout$port\[$bit\]"] getBBox]
        if {[$pin yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin yMax]} {
          set y [expr {[$core yMin] + (([$macro_box yMin] - [dbu $macro_halo] - [$core yMin]) / $row_dbu - 1) * $row_dbu}]
        } else {
          set y [expr {[$core yMin] + (([$macro_box yMax] + [dbu $macro_halo] - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
        }
        set x [expr {([$pin xMin] + [$pin xMax] - [[$flop getMaster] getWidth]) / 2}]
        set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_dbu) * $site_dbu}]
        $flop setOrient [dict get $row_orientation $y]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr placed
      }
    }
  }
}
puts "place: $placed read registers beside their macro pins"

# a strong buffer beside each address and mask pin, in the second row off a data face or beside a side face
proc row_at {y} {
  return [expr {[$::core yMin] + ([dbu $y] - [$::core yMin]) / $::row_dbu * $::row_dbu}]
}
set buffer_master [[ord::get_db] findMaster $pin_buffer]
set data_master [[ord::get_db] findMaster $data_pin_buffer]
proc macro_inputs {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && [$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The mask pins of all memories share one tie net across the die, so each memory gets a tie cell
# of its own beside its pins.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $::scan_tie_cell]} {
      return $iterm
    }
  }
  return ""
}
proc macro_tie {wrapper tie x y} {
  set block [ord::get_db_block]
  set name ${wrapper}_mask_tie
  set net [$block findNet ${name}_net]
  if {$net ne "NULL"} {
    return $net
  }
  set cell [odb::dbInst_create $block [[$tie getInst] getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$cell findITerm [[$tie getMTerm] getName]] connect $net
  $cell setOrient [dict get $::row_orientation $y]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $net
}
set buffered 0
set shared_ties {}
foreach row $macro_rows {
  foreach wrapper [lrange $row 0 1] {
    set macro [find_macro $wrapper]
    set macro_box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![regexp {^(addr[01]|wmask0|din0)\[([0-9]+)\]$} $pin_name -> bus bit] || $net eq "NULL"} {
        continue
      }
      # A data input gets its own buffer only where its net also reaches another memory: the router
      # otherwise runs from one memory's pin to the other's on met4, and that wire sees no diffusion.
      if {$bus eq "din0" && [macro_inputs $net] < 2} {
        continue
      }
      set master [expr {$bus eq "din0" ? $data_master : $buffer_master}]
      set pin [$iterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set width [$master getWidth]
      if {$pin_y - [$macro_box yMin] < [dbu 2.0]} {
        set y [expr {[row_at [microns [expr {[$macro_box yMin] - [dbu $macro_halo]}]]] - 2 * $row_dbu}]
        set x [expr {$pin_x - $width / 2}]
      } elseif {[$macro_box yMax] - $pin_y < [dbu 2.0]} {
        set y [expr {[row_at [microns [expr {[$macro_box yMax] + [dbu $macro_halo]}]]] + 2 * $row_dbu}]
        set x [expr {$pin_x - $width / 2}]
      } elseif {$pin_x - [$macro_box xMin] < [dbu 2.0]} {
        set y [row_at [microns $pin_y]]
        set x [expr {[$macro_box xMin] - [dbu $macro_halo] - $width}]
      } else {
        set y [row_at [microns $pin_y]]
        set x [expr {[$macro_box xMax] + [dbu $macro_halo]}]
      }
      set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_dbu) * $site_dbu}]
      set tie [tie_driver $net]
      if {$tie ne ""} {
        set net [macro_tie $wrapper $tie $x $y]
        lappend shared_ties $tie
      }
      set buffer [odb::dbInst_create $block $master ${wrapper}_drive_${bus}_$bit]
      set driven [odb::dbNet_create $block ${wrapper}_drive_${bus}_${bit}_net]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      $iterm connect $driven
      $buffer setOrient [dict get $row_orientation $y]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      $driven setDoNotTouch 1
      incr buffered
    }
  }
}
foreach tie [lsort -unique $shared_ties] {
  set net [$tie getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }
}
global_connect
puts "place: $buffered address, mask and shared data pins driven by buffers of their own"
foreach net [read_nets] {
  $net setDoNotTouch 0
}

# The rows along each data face are fenced for the read registers and the pin buffers alone, so that
# repair buffers and logic stand outside the channels and each signal runs along a channel once.
set fenced 0
foreach row $macro_rows {
  foreach wrapper [lrange $row 0 1] {
    set macro_box [[find_macro $wrapper] getBBox]
    set below [expr {[$core yMin] + ([$macro_box yMin] - [dbu $macro_halo] - [$core yMin]) / $row_dbu * $row_dbu}]
    set above [expr {[$core yMin] + ([$macro_box yMax] + [dbu $macro_halo] - [$core yMin] + $row_dbu - 1) / $row_dbu * $row_dbu}]
    foreach {face y1 y2} [list south [expr {$below - $face_rows * $row_dbu}] $below north $above [expr {$above + $face_rows * $row_dbu}]] {
      set region [odb::dbRegion_create $block ${wrapper}_${face}_face]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [$macro_box xMin] $y1 [$macro_box xMax] $y2
      set group [odb::dbGroup_create $region ${wrapper}_${face}_face]
      foreach inst [$block getInsts] {
        if {![regexp "^$wrapper\(\[./\]rdata\[01\]_q|_drive_|_mask_tie\)" [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$y >= $y1 && $y < $y2 && $x >= [$macro_box xMin] && $x < [$macro_box xMax]} {
          $group addInst $inst
          incr fenced
        }
      }
    }
  }
}
puts "place: $fenced cells fenced along the data faces"

# port buffers and electrical repair, then legal places
# Each load of a tie cell gets a tie cell of its own beside it. One conb_1 had tied the first stages
# of three reset synchronizers and two sum registers 2.3 mm apart, with 2.28 ns of slew at ss.
repair_tie_fanout -separation 1.0 $scan_tie_cell/HI
repair_tie_fanout -separation 1.0 $scan_tie_cell/LO
# test_mode is held at 0 in the flow's constraints, so neither buffer_ports nor repair touches its
# net. Unbuffered, its 2.3 mm wire to the reset bypass muxes reached 3.25 ns of slew at ss.
set test_pin [lindex [[$block findBTerm test_mode] getBPins] 0]
set test_box [lindex [$test_pin getBoxes] 0]
set test_buffer [insert_buffer -buffer_cell $pin_buffer -net test_mode -buffer_name test_mode_buffer \
  -net_name test_mode_buffered -location [list [microns [$test_box xMin]] [microns [expr {[$core yMin] + 4 * $row_dbu}]]]]
puts "place: test_mode buffered by [get_full_name $test_buffer]"
buffer_ports
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement
report_design_area

write_stage 3_place
write_verilog $results_dir/3_place.v

# timing at the slow corner, on estimated wires
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
puts "place: ten worst paths"
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] 0 9] {
  puts [format "  %8.3f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $results_dir/3_place_timing.rpt

# static drop with every memory at its stated power, fed at the met5 pins on the west and east edges
set sources [open $results_dir/power_sources.csv w]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $sources [format "%s,met5,%.3f,%.3f" $net_name [microns [expr {[$core xMin] + [dbu 1.0]}]] $y]
        puts $sources [format "%s,met5,%.3f,%.3f" $net_name [microns [expr {[$core xMax] - [dbu 1.0]}]] $y]
      }
    }
  }
}
close $sources
foreach row $macro_rows {
  foreach wrapper [lrange $row 0 1] {
    set_pdnsim_inst_power -inst [[find_macro $wrapper] getName] -power [expr {$sram_power_mw / 1000.0}]
  }
}
foreach net_name {VDD VSS} {
  set vsrc [open $results_dir/$net_name.vsrc w]
  set supply [expr {$net_name eq "VDD" ? 1.6 : 0.0}]
  foreach line [split [string trim [exec cat $results_dir/power_sources.csv]] \n] {
    lassign [split $line ,] net layer x y
    if {$net eq $net_name} {
      puts $vsrc "$x, $y, $strap5_width, $supply"
    }
  }
  close $vsrc
  analyze_power_grid -net $net_name -vsrc $results_dir/$net_name.vsrc
}

# congestion from a global route that may overflow
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $results_dir/3_place_congestion.rpt
