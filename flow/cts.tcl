source flow/settings.tcl
source flow/common.tcl

read_timed_stage 3_place 0
set_placement_padding -masters $scan_tie_cell -left 1 -right 1
set block [ord::get_db_block]
estimate_parasitics -placement
report_corners cts

# The memory clock pins are sinks of the register tree from the start. Their view has no internal clock
# delay, so each is balanced at its pin like a register.
set_cts_config -buf_list $clock_cells
clock_tree_synthesis -max_skew $clock_tree_bound
repair_clock_tree -max_skew $clock_tree_bound

# port budgets follow the tree's mean arrival, so the constraints are read again behind it
set clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 3
report_corners cts

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_corners cts
report_clock_skew -digits 3
report_design_area
report_cell_usage

write_stage 4_cts
