source flow/settings.tcl
source flow/common.tcl

# the base finishes from the balanced clock tree, the timing ECO from its own routed stage
set routed_stage 5_balance
if {[info exists ::env(ROUTED_STAGE)]} {
  set routed_stage $::env(ROUTED_STAGE)
}
read_timed_stage $routed_stage

global_connect
check_placement

# the database and its DEF come before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $results_dir/final.v

# views for the GDS merge: the LEFs that the DEF was written with and the layouts behind them
set layouts [open $results_dir/final_views.txt w]
foreach lef [list $tech_lef $cell_lef $sram_lef] {
  puts $layouts "lef [file normalize $lef]"
}
puts $layouts "gds [file normalize $platform_dir/gds/sky130_fd_sc_hd.gds]"
puts $layouts "gds [file normalize $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds]"
puts $layouts "tech [file normalize $platform_dir/sky130hd.lyt]"
close $layouts

# checks of the routed layout
drt::check_drc -output_file $results_dir/final_drc.rpt
check_antennas -report_file $results_dir/final_antennas.rpt

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef
report_corners final
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
