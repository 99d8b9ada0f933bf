source flow/settings.tcl
source flow/common.tcl

read_stage 2_4_pins

# taps, with the rows inside a macro halo removed
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: met1 rails, met4 straps, met5 straps that end in pins at the west and east edges
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# memories: their met4 supply stripes meet the met5 straps
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

write_stage 2_5_pdn
