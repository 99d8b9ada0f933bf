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

# scan twin of a flop master: dfxtp_2 -> sdfxtp_2, edfxtp_1 -> sedfxtp_1
proc scan_twin {master_name} {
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
