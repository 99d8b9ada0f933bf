source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_file

# cell and macro area, flops counted at their scan equivalent
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_equivalent [$master getName]]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen core, with the die around it
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]
puts [format "floorplan: utilization %.1f%%, width over height %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

write_stage 2_1_floorplan
