source flow/settings.tcl
source flow/common.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(DB_FILE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
unset_timing_derate
set block [ord::get_db_block]
set steps 60
if {[info exists ::env(STEPS)]} {
  set steps $::env(STEPS)
}

# the targets check's spread: every register and memory clock pin of clk, at ss with the SPEF's RC
set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
proc arrivals {} {
  set rows {}
  foreach pin $::clock_pins {
    lappend rows [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $rows]
}
proc spread {} {
  set rows [arrivals]
  return [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
}

proc sizes_of {master} {
  if {[regexp {^(sky130_fd_sc_hd__clk(buf|inv)_)[0-9]+$} $master -> stem]} {
    return [lmap size {1 2 4 8 16} {string cat $stem $size}]
  }
  return {}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sink_net {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
}

# clock buffers and inverters up to three levels above the 40 earliest and 40 latest sinks
proc candidates {} {
  set rows [arrivals]
  set picked [dict create]
  foreach row [concat [lrange $rows 0 39] [lrange $rows end-39 end]] {
    set driver [driver_of [sink_net [lindex $row 1]]]
    for {set level 0} {$level < 3 && $driver ne ""} {incr level} {
      if {[llength [sizes_of [[$driver getMaster] getName]]]} {
        dict set picked [$driver getName] 1
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set driver [driver_of [$input getNet]]
    }
  }
  return [dict keys $picked]
}

proc ends {label} {
  set rows [arrivals]
  puts [format "%s: spread %.3f ns, %.3f to %.3f ns" $label [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] \
    [lindex $rows 0 0] [lindex $rows end 0]]
  foreach {side row} [list earliest [lindex $rows 0] latest [lindex $rows end]] {
    set driver [driver_of [sink_net [lindex $row 1]]]
    puts [format "  %s sink %s behind %s (%s)" $side [get_full_name [lindex $row 1]] [$driver getName] \
      [[$driver getMaster] getName]]
  }
}

# Greedy sizing on the routed wires: each step keeps the one size change that narrows the spread most.
# The wires stay as routed, so pin moves and new routes are not seen.
ends before
set best [spread]
for {set step 0} {$step < $steps} {incr step} {
  set choice ""
  foreach name [candidates] {
    set old [[[$block findInst $name] getMaster] getName]
    foreach master [sizes_of $old] {
      if {$master eq $old} {
        continue
      }
      replace_cell $name $master
      set trial [spread]
      if {$trial < $best - 0.0005} {
        set best $trial
        set choice [list $name $old $master]
      }
      replace_cell $name $old
    }
  }
  if {$choice eq ""} {
    puts "step $step: no size change narrows the spread"
    break
  }
  lassign $choice name old master
  replace_cell $name $master
  puts [format "step %d: %s %s to %s, spread %.3f ns" $step $name $old $master $best]
}
ends after
