source flow/settings.tcl
source flow/common.tcl

# The tree builder balances clk on estimated wires, and routing at maximum RC makes some subtrees later
# than others: on the layout of run r026 the channel subtrees of the macro columns, whose long wires
# run through crowded channels, grew 0.03 to 0.11 ns more on average than the rest of the tree from
# the global routes' estimate with the maximum RC rules (0.20 ns of spread) to the routed extraction
# (0.36 ns), run r027. This stage reads the arrivals off the routed tree, extracted as sign-off
# extracts it, and resizes clock buffers and inverters on the paths to the earliest and latest sinks
# until the spread is within the goal or stops narrowing. The resized cells are legalized and their
# nets routed again, as in the timing ECO.

read_timed_stage 5_route
set block [ord::get_db_block]

# OpenROAD's extraction of the routed DEF with the kit's via resistances, as sign-off's: maximum RC
# for the slow corner, minimum for the fast one
proc extract_routed {label} {
  global results_dir
  write_def $results_dir/${label}.def
  foreach {corner lib_corner} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    set spef $results_dir/${label}_$corner.spef
    exec env EXTRACT_CORNER=$lib_corner DEF_FILE=$results_dir/${label}.def SPEF_FILE=$spef \
      openroad -threads 4 -no_splash -exit flow/extract.tcl > $spef.log 2>@1
    read_spef -corner $corner $spef
  }
}

# the specification's spread: every register and memory clock pin of clk at ss with maximum RC, without
# the constraints' late derate, which scales every arrival alike
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
set late_derate 1.05
proc arrivals {} {
  set rows {}
  foreach pin $::clock_pins {
    lappend rows [list [expr {[get_property $pin arrival_max_rise] / $::late_derate}] $pin]
  }
  return [lsort -real -index 0 $rows]
}
proc spread {} {
  set rows [arrivals]
  return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
}
proc report_spread {label} {
  set rows [arrivals]
  puts [format "clock_balance: %s spread %.3f ns, %.3f to %.3f ns" $label \
    [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] [lindex $rows 0 0] [lindex $rows end 0]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock cells of the flow's list and the smaller drives of their families
proc sizes_of {master} {
  if {[regexp {^(sky130_fd_sc_hd__clk(buf|inv)_)[0-9]+$} $master -> stem]} {
    return [lmap size $::balance_drives {string cat $stem $size}]
  }
  return {}
}

# every resizable clock cell on the paths from the clock port to the earliest and latest sinks; the
# channel roots are held
proc candidates {} {
  set rows [arrivals]
  set count $::balance_ends
  set picked [dict create]
  foreach row [concat [lrange $rows 0 [expr {$count - 1}]] [lrange $rows end-[expr {$count - 1}] end]] {
    set pin [lindex $row 1]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [driver_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    while {$driver ne ""} {
      if {[llength [sizes_of [[$driver getMaster] getName]]] && ![$driver isDoNotTouch]} {
        dict set picked [$driver getName] 1
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [driver_of [$input getNet]]
    }
  }
  return [dict keys $picked]
}

extract_routed 5_route_balance
report_spread routed
report_corners routed

# greedy: each step keeps the one size change that narrows the spread most
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set best [spread]
set resized {}
for {set step 0} {$step < $balance_steps && $best > $balance_goal} {incr step} {
  set choice ""
  foreach name [candidates] {
    set old [[[$block findInst $name] getMaster] getName]
    foreach master [sizes_of $old] {
      if {$master eq $old} {
        continue
      }
      replace_cell $name $master
      set trial [spread]
      if {$trial < $best - 0.001} {
        set best $trial
        set choice [list $name $old $master]
      }
      replace_cell $name $old
    }
  }
  if {$choice eq ""} {
    break
  }
  lassign $choice name old master
  replace_cell $name $master
  lappend resized $name
  puts [format "clock_balance: %s %s to %s, spread %.3f ns" $name $old $master $best]
}
report_spread sized

# A cell that shrank keeps its site. A cell that grew is legalized with the cells that do not drive a
# clock within a few microns of it, decoupling cells there removed and every other cell held: with the neighbours of a few rows free, the
# legalizer moved a shrunk leaf inverter 1.5 mm away on the routed layout, and with only the cells
# under its new outline free, a grown inverter found no site. Any cell that moves far stops the stage.
set changed [lsort -unique $resized]
if {[llength $changed] > 0} {
  remove_fillers
  global_route -start_incremental
  set free {}
  set spare {}
  foreach name $changed {
    set inst [$block findInst $name]
    lassign [dict get $before $name] old_master
    if {[[$inst getMaster] getWidth] <= [[[ord::get_db] findMaster $old_master] getWidth]} {
      continue
    }
    lappend free $inst
    set box [$inst getBBox]
    set reach [dbu $balance_window]
    set x1 [expr {[$box xMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other getPlacementStatus] ne "PLACED" || [$other_box xMin] >= $x2 ||
          [$other_box xMax] <= $x1 || [$other_box yMin] >= $y2 || [$other_box yMax] <= $y1} {
        continue
      }
      if {[[$other getMaster] getName] in $decap_cells} {
        lappend spare $other
        continue
      }
      set drives_clock 0
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      }
      if {!$drives_clock} {
        lappend free $other
      }
    }
  }
  # decoupling cells near a grown cell make room, and the fill after legalizing takes their sites again
  foreach inst [lsort -unique $spare] {
    set free [lsearch -all -inline -not -exact $free $inst]
    odb::dbInst_destroy $inst
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $free $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $free {
    lassign [dict get $before [$inst getName]] master location
    lassign $location x0 y0
    lassign [$inst getLocation] x y
    set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
    if {$moved > $balance_move_limit} {
      error [format "clock_balance: %s moved %.1f um in legalizing, more than %.1f um" [$inst getName] $moved $balance_move_limit]
    }
  }

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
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
  puts "clock_balance: [llength $changed] clock cells resized, [dict size $touched] nets routed again"

  repair_antennas $diode_cell -ratio_margin $antenna_ratio_margin
  filler_placement [concat $decap_cells $fill_cells]
  global_connect
  check_placement
  detailed_route -output_drc $results_dir/5_balance_drc.rpt -verbose 1
  check_antennas -report_file $results_dir/5_balance_antennas.rpt
  source flow/antenna_pins.tcl

  extract_routed 5_balance
  report_spread "routed again"
}
report_corners balance

write_stage 5_balance
