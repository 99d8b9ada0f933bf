source flow/settings.tcl
source flow/via_resistance.tcl

set corner $::env(EXTRACT_CORNER)
set corner_rc [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $corner_rc $corner]} {
  error "extract: no extraction rules for corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_FILE)

puts "extract: via resistances in milliohms [set_via_resistance]"
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rc $corner].calibre
write_spef $::env(SPEF_FILE)
