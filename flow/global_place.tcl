source flow/settings.tcl
source flow/common.tcl

read_stage 2_6_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# The read registers are moved beside their macro pins after this step, so their nets are kept
# as single wires here, where repair would buffer them for the registers' passing places.
foreach net [read_nets] {
  $net setDoNotTouch 1
}

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack
report_tns

write_stage 3_1_global_place
