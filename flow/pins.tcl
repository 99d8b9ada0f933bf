source flow/settings.tcl
source flow/common.tcl

read_stage 2_3_keepout
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

# input streams on the west edge, below the macro column, where the input stage sits
set column_bottom [$die yMax]
set column_east 0
foreach row $macro_rows {
  set west_box [[find_macro [lindex $row 0]] getBBox]
  set bank_box [[find_macro [lindex $row 1]] getBBox]
  set column_bottom [expr {min($column_bottom, [$west_box yMin])}]
  set column_east [expr {max($column_east, [$bank_box xMax])}]
}
set west_top [expr {[microns $column_bottom] - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:[microns [$core yMin]]-$west_top

# results and APB on the north edge, east of the macro columns
set north_from [expr {[microns $column_east] + $edge_channel}]
set_io_pin_constraint -pin_names [port_names $north_ports] -region top:$north_from-[microns [$core xMax]]

# clk on the north edge above its registers
set x [expr {0.23 + round(($clock_pin_x - 0.23) / 0.46) * 0.46}]
place_pin -pin_name clk -layer $pin_ver_layer -location [list $x [microns [$die yMax]]] -force_to_die_boundary

# scan pairs spread evenly along the south edge in chain order, so each chain starts and ends below its stripe
set pitch [expr {[microns [$core dx]] / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set x [expr {[microns [$core xMin]] + ($i + 0.5) * $pitch}]
  set x [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}]
  place_pin -pin_name scan_in\[$i\] -layer $pin_ver_layer -location [list [expr {$x - 0.92}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$i\] -layer $pin_ver_layer -location [list [expr {$x + 0.92}] 0] -force_to_die_boundary
}
set_io_pin_constraint -pin_names [port_names {scan_en test_mode}] -region bottom:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20 -exclude right:*

write_stage 2_4_pins
