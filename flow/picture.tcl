source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set stage place
set def_file $results_dir/3_place.def
if {[info exists ::env(PICTURE_STAGE)] && $::env(PICTURE_STAGE) eq "final"} {
  set stage final
  set def_file $results_dir/final.def
}
read_def $def_file

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true

# the whole die, since without an area no image is written
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]] -width 1600 $results_dir/$stage.png
