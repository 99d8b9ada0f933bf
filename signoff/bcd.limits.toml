# Dalton-BCD detector, base stepping: the specification's targets

kind = "block"
kit = "sky130hd"

# planned size, as a ceiling of twice the estimate of 38,000 cells
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.888
uncertainty_ns = [0.05, 0.417]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets, by interface and mode
[[timing.port]]
name = ["chip_*", "chan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load at every port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# a worst-case slot within the 48,600 cycles of 675 us at 72 MHz
[[goal]]
figure = "bench_slot_cycles"
max = 48600

# outline fixed at RTL freeze: 45% starting utilization at 1.3:1 gives a die of
# 3,039.22 x 2,344.64 um (7,125,877 um2); the bound leaves 0.06% for rounding only
[[goal]]
figure = "die_area_um2"
max = 7130000
