set out [lindex $argv 0]
set hierarchy [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8

set_thread_count 8

# libraries: the slow corner first, since it sets the units, then the run-time SRAM view
read_liberty $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/${sram}_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/views/$sram.lef

# the platform's own list of cells that are not to be used, read where the platform keeps it
set channel [open $platform/config.mk r]
set config [string map [list "\\\n" " "] [read $channel]]
close $channel
if {![regexp {(?n)^export DONT_USE_CELLS\s*\+?=(.*)$} $config -> dont_use] || [llength $dont_use] == 0} {
    error "no DONT_USE_CELLS in $platform/config.mk"
}
set_dont_use $dont_use

# registers as written, so that they pair by name with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$hierarchy ne "flat"} {
    set_keep_hierarchy {*}$hierarchy
}

read_rtl -top bcd {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/bcd.sdc

# a late derate above the layout's, as margin for what placement adds
set_timing_derate -late 1.10

# instantiated clock gates stay, also those that are always on
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates] == 0} {
    error "no clock gate found in the RTL"
}
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# the estimate broadcast register has one copy beside each pair of lanes
set replicas [get_cells -quiet {u_engine.u_reduce.est_word* u_engine/u_reduce/est_word*}]
if {[llength $replicas] == 0} {
    error "no estimate broadcast replicas found"
}
set_dont_touch $replicas
puts "broadcast replica registers kept: [llength $replicas]"

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/bcd.v
