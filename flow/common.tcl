proc read_libraries {} {
  read_liberty $::cell_lib
  read_liberty $::sram_lib
}

proc read_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# both corners, for the clock tree and the stages behind it
# The memory has a typical view only, which serves both. Estimates follow the extraction rules from
# the tree on, because with the platform's plain wire values the far branches came out early.
proc read_timed_stage {name {tree_built 1}} {
  define_corners slow fast
  read_liberty -corner slow $::cell_lib
  read_liberty -corner slow $::sram_lib
  read_liberty -corner fast $::cell_lib_fast
  read_liberty -corner fast $::sram_lib
  read_db $::results_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  if {[has_hook estimate_with_rules]} {
    estimate_with_rules $::rcx_rules
  }
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach {delay name} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts "$label: $corner $name worst slack $slack"
    }
  }
  report_tns -max
  report_tns -min
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# scan equivalent of a flop master: dfxtp_2 -> sdfxtp_2, edfxtp_1 -> sedfxtp_1
proc scan_equivalent {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> base drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach candidate [list sky130_fd_sc_hd__s${base}_$drive sky130_fd_sc_hd__s${base}_1] {
    set master [$db findMaster $candidate]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

# macro of a memory wrapper, found by master and hierarchical name
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master && [regexp "^$wrapper\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "no $::sram_master instance under $wrapper"
}

# nets from the memories' data outputs to their read registers
proc read_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

# Steps that the router runs its own way are procs of the tools' hook file (FLOW_HOOKS). Without it
# the stock commands run.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc has_hook {name} {
  return [llength [info procs ::$name]]
}
