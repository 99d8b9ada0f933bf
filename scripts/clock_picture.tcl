source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_FILE)

# clock wires alone, over the macros
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# the channel roots' subtrees stand out from the rest of the tree
select -type Net -name "clknet_*channel_*" -highlight 0

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -width 1600 $::env(OUT_FILE)
