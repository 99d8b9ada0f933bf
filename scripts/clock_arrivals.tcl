source flow/settings.tcl
source flow/common.tcl

set def_file $::env(DEF_FILE)
set out_file $::env(OUT_FILE)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $def_file
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# estimates from extraction rules need the router's hook
if {[info exists ::env(RULES_FILE)]} {
  if {![has_hook estimate_with_rules]} {
    error "clock_arrivals: RULES_FILE needs the router's hook file in FLOW_HOOKS"
  }
  estimate_with_rules $::env(RULES_FILE)
}
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}
unset_timing_derate

# each sink's arrival, the buffers above it, and the net two levels below the port
set block [ord::get_db_block]
set channel [open $out_file w]
puts $channel "clock,pin,master,x,y,arrival,levels,leaf,branch,trunk"
foreach clock {clk pclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set chain {}
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      lappend chain [$net getName]
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set levels [expr {[llength $chain] - 1}]
    set top [lreverse $chain]
    puts $channel [format "%s,%s,%s,%.1f,%.1f,%.4f,%d,%s,%s,%s" $clock [get_full_name $pin] \
      [get_property [$pin instance] ref_name] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival $levels \
      [lindex $chain 0] [lindex $top 2] [lindex $top 1]]
  }
}
close $channel
