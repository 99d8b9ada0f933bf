# design and kit
set design bcd
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib_fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set site unithd
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# the run-time copy of the memory views drops the address pins' 0.04 ns slew limit
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef [lindex [glob -nocomplain build/views/$sram_master*.lef] 0]
if {$sram_lef eq ""} {
  set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
}
set sram_lib [lindex [glob -nocomplain build/views/$sram_master*.lib] 0]
if {$sram_lib eq ""} {
  set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
}

# inputs and results
set netlist build/syn/bcd.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set sdc_file constraints/bcd.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}
set results_dir build/pnr
if {[info exists ::env(RESULTS_DIR)]} {
  set results_dir $::env(RESULTS_DIR)
}

# floorplan
# The outline was frozen with the RTL: 45% starting utilization at 1.3:1 on the netlist of that time gave
# this core on the row and site grid. Later netlists keep it, and the floorplan only reports their
# utilization.
set core_width 3011.62
set core_height 2317.44
set core_utilization 45.0
set core_width_over_height 1.3
set margin_x 13.8
set margin_y 13.6
set row_height 2.72
set site_width 0.46
set manufacturing_grid 0.005

# macros, south to north: west column, bank column, orientation of the row
# Rows start in MX so that the port 0 faces (din0, dout0, wmask0) of rows 0 and 1, and of rows 2 and 3,
# meet in the channel between them, and the north channel carries only port 1.
set macro_rows {
  {u_rx0  u_bank0 MX}
  {u_rx1  u_bank1 R0}
  {u_est0 u_bank2 MX}
  {u_est1 u_bank3 R0}
}
set edge_channel 30.0
set channel_min 60.0
set channel_max 200.0

# channel width from the signals that run along it on met3, at 0.8 of its tracks
set input_stage u_input
set channel_signals_per_um [expr {0.8 / 0.68}]
set gcell_pitch 6.9
set macro_top_offset 1.0
set macro_halo 5.0
set face_rows 3
set pin_buffer sky130_fd_sc_hd__buf_12
set data_pin_buffer sky130_fd_sc_hd__buf_4

# keep-out for the eFuse bank
set keepout_size 200.0
set keepout_layers {met1 met2 met3 met4}

# pins
set pin_hor_layer met3
set pin_ver_layer met2
set west_ports {chip_* chan_* rst_n}
set north_ports {res_* apb_* pclk presetn}
set south_ports {scan_* test_mode}
# clk enters on the north edge straight above the centroid of its registers (2,034 um, 1,341 um in
# run r006), so that the trunk from the pin to the middle of the tree is short
set clock_ports {clk}
set clock_pin_x 2034.0

# power grid
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6
set sram_power_mw 4.0

# scan
set scan_chains 20
set scan_chain_pclk 19
set scan_chain_max 1000
set scan_tie_cell sky130_fd_sc_hd__conb_1
set scan_out_buffer sky130_fd_sc_hd__buf_2
set sync_first_stages {sync1_q stage1_q}

# placement
# At 0.5 the logic packed against the macro column left single tracks short in a few dense spots
# while the south east of the core stayed empty, and 0.45 spreads it into that room.
set place_density 0.45
set signal_layers met1-met4
set clock_layers met3-met4
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# clock tree and timing repair
# The builder is bounded well inside the specification's 0.25 ns, because the routed tree came out up
# to 0.1 ns wider than its estimate. Weak buffers driving long wires made branches follow the wires'
# RC corner, so the tree takes strong clock cells only.
set clock_tree_bound 0.15
set channel_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set hold_margin 0.12
set setup_margin 0.05
set electrical_margin 20

# balance of the routed clk tree: clock cells on the paths to this many earliest and latest sinks are
# resized among these drives, one change a step, until the spread is within the goal or stops narrowing.
# Drive 4 serves here, where each change is timed on its routed wires. A grown cell's neighbours within
# the window make room, and a cell that the legalizer moves further than the limit stops the stage.
set balance_ends 40
set balance_drives {4 8 16}
set balance_steps 30
set balance_goal 0.18
set balance_window 6.0
set balance_move_limit 20.0

# routing
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules
