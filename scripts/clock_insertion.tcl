source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set label $::env(CLOCK_LABEL)

# one corner alone, as in the hand-off views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_def $def_file
read_spef $spef_file

set clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Insertion delays are given without the constraints' 5% derate, as the tree builds them: the derate
# is margin for on-chip variation, and the SoC applies its own.
unset_timing_derate
report_worst_slack -max -digits 3

# latest arrival of the rising clock edge at a clock pin, from the edge at the clock port
proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc summary {label clock sinks pins} {
  if {![llength $pins]} {
    error "$clock has no $sinks clock pins"
  }
  set arrivals [lmap pin $pins { rise_arrival $pin }]
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_insertion: %s %s %s %s %d pins min %.3f max %.3f mean %.3f" \
    $label $::corner $clock $sinks [llength $pins] [lindex $sorted 0] [lindex $sorted end] $mean]
}

foreach clock {clk pclk} {
  set registers {}
  set memories {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set master [get_property [$pin instance] ref_name]
    if {$master eq $sram_master} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }

  # the memories' clock pins, should their view not mark them as register clocks
  if {$clock eq "clk"} {
    set memories {}
    foreach inst [get_cells -hierarchical -filter "ref_name == $sram_master"] {
      foreach name {clk0 clk1} {
        lappend memories [get_pins -of_objects $inst -filter "name == $name"]
      }
    }
  }

  summary $label $clock registers $registers
  if {[llength $memories]} {
    summary $label $clock memories $memories
  }
}

# the registers that the port budgets of the hand-off constraints count from
if {[info exists ::env(REFERENCE_SDC)]} {
  set channel [open $::env(REFERENCE_SDC)]
  set references {}
  while {[gets $channel line] >= 0} {
    if {[regexp -- {-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $pin $clock
    }
  }
  close $channel
  if {![dict size $references]} {
    error "no reference pin in $::env(REFERENCE_SDC)"
  }
  dict for {pin clock} $references {
    puts [format "clock_insertion: %s %s %s reference %s %.3f" $label $corner $clock $pin [rise_arrival [get_pins $pin]]]
  }
}
