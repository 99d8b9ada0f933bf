include = ["signoff/bcd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/syn/bcd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# the kit's SRAM, with run-time copies of its views (no 0.04 ns pin limit, gate areas on its inputs)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
model = ["tb/sram_model.v"]

[[mode]]
name = "func"
sdc = ["constraints/bcd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcd.sdc"]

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
