source /opt/signoff/sdc.tcl

# mode and periods
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set clk_period 13.888
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
}
set pclk_period 40.0
if {$mode eq "shift"} {
    set clk_period 50.0
    set pclk_period 50.0
}

# share of a period in ns, rounded up to the picosecond
proc period_share {percent period} {
    expr {ceil($percent * $period * 10.0) / 1000.0}
}

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
# The 75 MHz revision keeps the setup uncertainty of the 72 MHz base, 3% of its 13.888 ns: the sign-off
# limits fix it at 0.417 ns for both, above 3% of 13.333 ns.
set clk_base_period 13.888
set_clock_uncertainty -setup [expr {max([period_share 3 $clk_period], [period_share 3 $clk_base_period])}] [get_clocks clk]
set_clock_uncertainty -setup [period_share 3 $pclk_period] [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so its own delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at ss. The flow reads a
# copy of the view without that limit, where those pins fall back to the view's default of 0.5 ns. Sign-off
# reads the pins as listed macro pins and holds them to this design limit, the cell library's own default.
set_max_transition 1.5 [current_design]

# drive and load at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# test pins
# sign-off holds them by mode, while synthesis and the flow leave them free so that repair also
# sees the shift paths
if {[info exists ::env(SIGNOFF_MODE)]} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # scan shift enables the scan muxes and opens the clock gates, functional mode closes both
    set_case_analysis $test_level [get_ports scan_en]
    # test mode drives the resets straight from their ports, as the tester holds them
    set_case_analysis $test_level [get_ports test_mode]
} else {
    # The flow times test mode off. Its only paths run through the reset bypass into every reset pin,
    # which shift mode times at 50 ns, and repair at the functional period buffered the whole reset tree.
    set_case_analysis 0 [get_ports test_mode]
}

# port budgets count from the mean clock arrival at the registers
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set stream_share 40
set result_share [expr {$mode eq "shift" ? 40 : 45}]
set apb_share [expr {$mode eq "shift" ? 40 : 50}]
set test_share 40

# clk: chip and channel streams
set stream_inputs [get_ports {chip_valid chip_last chip_slot[*] chip_data[*] chan_valid chan_last chan_slot[*] chan_data[*]}]
set stream_outputs [get_ports {chip_ready chan_ready}]
set_input_delay {*}$clk_outside -max [period_share $stream_share $clk_period] $stream_inputs
set_input_delay {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max [period_share $stream_share $clk_period] $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# clk: result stream
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_input_delay {*}$clk_outside -max [period_share $result_share $clk_period] [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max [period_share $result_share $clk_period] $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# clk: test pins and scan chains 0 to 18
set test_inputs [get_ports {scan_en test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend test_inputs [get_ports scan_in[$chain]]
    lappend scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay {*}$clk_outside -max [period_share $test_share $clk_period] $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max [period_share $test_share $clk_period] $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# pclk: apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max [period_share $apb_share $pclk_period] $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max [period_share $apb_share $pclk_period] $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# pclk: scan chain 19
set_input_delay {*}$pclk_outside -max [period_share $test_share $pclk_period] [get_ports scan_in[19]]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports scan_in[19]]
set_output_delay {*}$pclk_outside -max [period_share $test_share $pclk_period] [get_ports scan_out[19]]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports scan_out[19]]

# resets
# rst_n and presetn are asserted at any time and released through synchronizers, so their ports
# get a bound in place of an input delay, one period of clk, the faster of the two clocks
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period

# a reset has no hold relation to either clock, since the synchronizers retime its release
set_false_path -hold -from [get_ports {rst_n presetn}]

# crossings between clk and pclk
# The clocks are asynchronous, and every crossing from clk ends in a two-flop synchronizer or in a
# register that a synchronized handshake enables, so its delay is bounded by one clk period. Sign-off's
# crossing check proves each scheme (the crossings listed with the sign-off configuration), and the bench's
# apb_regs and reset_apb runs check the handshake at the ports.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period

# every crossing from pclk ends in the same way, and gets the same bound of one clk period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period

# data crossing into pclk is held steady while the synchronized handshake samples it, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# data crossing into clk is held steady in the same way, so hold is not checked either
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
