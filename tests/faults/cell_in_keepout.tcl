source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] - int([$block getDbUnitsPerMicron] * $keepout_size / 2)}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_2"} {
    $inst setLocation [expr {$x / 460 * 460}] [expr {$y / 2720 * 2720}]
    break
  }
}
write_def $::env(FAULT_DEF)
