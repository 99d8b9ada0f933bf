source flow/settings.tcl
source flow/common.tcl

set def_file $::env(DEF_FILE)
set out_file $::env(OUT_FILE)
set sinks_file $::env(SINKS_FILE)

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

# wires from a SPEF, from an extraction with the given rules, or as the tree builder estimates them
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(EXTRACT_RULES)]} {
  # the timer reads extracted wires back from the SPEF file, as the targets check does
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(OUT_SPEF)
  read_spef $::env(OUT_SPEF)
} elseif {[info exists ::env(RULES_FILE)] && [has_hook estimate_with_rules]} {
  estimate_with_rules $::env(RULES_FILE)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
} elseif {[info exists ::env(GLOBAL_ROUTE)] && [has_hook estimate_with_rules]} {
  # the route stage's global routes, with the builder's round on them as that stage runs it
  estimate_with_rules $rcx_rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  if {[has_hook even_out_clock_tree]} {
    even_out_clock_tree
  }
  estimate_parasitics -global_routing
} else {
  error "clock_stages: give SPEF_FILE, EXTRACT_RULES, or RULES_FILE or GLOBAL_ROUTE with the router's hook file in FLOW_HOOKS"
}
unset_timing_derate

# The edge that leaves the clock pin rising is the earlier of a pin's two arrivals, since the
# other one follows the falling edge half a period later.
proc edge_arrival {pin} {
  return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# each cell of the clock networks, with the cell that drives its input
set channel [open $out_file w]
puts $channel "cell,master,x,y,input_arrival,output_arrival,input_slew,fanout,driver,output_net"
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {clkbuf_(8|16)$|clkinv_(8|16)$|dlclkp_[0-9]+$} $master]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL" || $output eq "" || [$output getNet] eq "NULL"} {
    continue
  }
  set input_pin [get_pins [$input getName /]]
  set output_pin [get_pins [$output getName /]]
  set input_arrival [edge_arrival $input_pin]
  if {$input_arrival > 1e9} {
    continue
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set net [$output getNet]
  lassign [$inst getLocation] x y
  puts $channel [format "%s,%s,%.1f,%.1f,%.4f,%.4f,%.4f,%d,%s,%s" [$inst getName] $master \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $input_arrival [edge_arrival $output_pin] \
    [get_property $input_pin slew_max_rise] [expr {[llength [$net getITerms]] - 1}] $driver [$net getName]]
}
close $channel

# each register and memory clock pin of clk, with the net that reaches it
set channel [open $sinks_file w]
puts $channel "pin,x,y,arrival,net"
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  lassign [$inst getLocation] x y
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  puts $channel [format "%s,%.1f,%.1f,%.4f,%s" [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
    [get_property $pin arrival_max_rise] [$net getName]]
}
close $channel

if {[info exists ::env(REPORT_NETS)]} {
  foreach net $::env(REPORT_NETS) {
    report_net -digits 4 $net
  }
}
