include = ["signoff/bcd.limits.toml", "signoff/power_sources.toml"]
name = "bcd_eco"
design = "build/eco/design.json"

# 75 MHz revision: the routed base after one timing ECO round
[files]
synth = "build/syn/bcd.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]
reason = "the netlist's function, macro and pin placement, the power grid and the clock tree of the base are frozen, and the round may only size, buffer and move standard cells. This table holds the logic, the ports, their pins and pin order, the outline and the clock tree, and compares met5 and via4, which carry only the grid. The met1 rails, the met4 straps and the vias below via4 share their layers with signal wires that the round routes again, so the project's own frozen check (make checks) holds every macro's master, place and orientation and the supply nets' special wiring on every layer against the base's final DEF."

[[goal]]
figure = "period_ns"
max = 13.333

# The specification's ECO limit: at most 3% of the base's standard cells added, resized or moved.
# Removed cells count as changes too. The base's count is the ECO layout's placed cells less those
# added plus those removed. Fill, tap and decap cells are in neither count, and sign-off's frozen
# check counts no antenna diode as added, so the round's own count leaves them out too.
[[goal]]
figure = "eco_change_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["tb/sram_model.v"]

# the constraints read the new period from CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/bcd.sdc"]
vars = { CLK_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/bcd.sdc"]
vars = { CLK_PERIOD = "13.333" }

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets at ss; each is driven by a strong buffer beside the macro and held to the SDC's design limit"

# inputs that the design reads by definition of its bus
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the two low address bits are not decoded; the bridge starts an access on apb_psel in its idle state and completes it whatever apb_penable is, which keeps an access in the first cycle after presetn from being missed"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_q", "u_bridge.ack_q", "u_bridge.up_q", "u_bridge.reset_seen_q"]
reason = "four-phase request and acknowledge of the APB bridge, and the two flags that pass rst_n between its sides, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_write_q", "u_bridge.hold_addr_q", "u_bridge.hold_wdata_q", "u_bridge.ret_error_q", "u_bridge.ret_rdata_q"]
reason = "access and returned data are held steady while the synchronized request or acknowledge enables their capture"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes the resets straight from their ports past the synchronizers, as the tester holds them"

# scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"
