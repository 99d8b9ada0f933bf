run,commit,stage reached,clk period ns,WNS ns,TNS ns,hold ns,overflow,DRC,cells,area um2,note
r001-lanes8,7ba72a6,synthesis,13.888,-3.31,,,,,71258,3118856,LANES 8; slack by ideal clocks and fan-out wires before repair
r001-lanes7,7ba72a6,synthesis,13.888,-7.56,-18784,,,,72608,3118288,LANES 7; the uneven term schedule adds crossbar muxes
r001-lanes6,7ba72a6,synthesis,13.888,-3.70,-2151,,,,66274,3065630,LANES 6; chosen
r002-place,87c880e,placement,13.888,0.52,0.00,,6461,,74438,3498997,LANES 8; inner channels 94.06 um; peak 122% where two port 0 faces meet; design slew limit 0.5 ns; area counts cells and taps and macros; slack by ideal clocks and estimated wires
r003-sized-old-netlist,,placement,13.888,,,,999,,74438,,channels sized from their nets on the r002 netlist; scripts not committed; log not kept
r003-sized,,placement,13.888,,,,305,,66274,,LANES 6 netlist with sized channels before the east strip and face fences and keep-out halo; scripts not committed; log not kept
r003-route,d4c0b7f,GDS,13.888,0.506,0.00,0.113,83,0,66274,3313282,overflow at placement (412 at the route stage); slack by the flow's nominal extraction with typical-only SRAM views; hold is the fast corner's; area counts cells and taps and macros; sign-off not yet recorded
r004-signoff,0157ab5,sign-off,13.888,2.226,0.00,0.082,0,0,64244,946735,whole sign-off by the command: SIGNOFF FAIL with 23 checks passed; slack and hold are the command's (ss setup; ff hold); area is cell area alone; utilization 47.3%
r005-eco,0e20c74,GDS,13.333,1.238,0.00,0.101,0,0,64244,,timing ECO round on the r004 base changed no cell; slack by the router's extraction; sign-off of the ECO database not landed
r006-signoff,49bf1d6,sign-off,13.888,1.882,0.00,0.087,0,0,64244,959572,whole sign-off of the base by the command: SIGNOFF PASS with 29 checks; slack and hold are the command's (ss setup; ff hold); area is cell area alone; utilization 47.5%
r006-eco-signoff,49bf1d6,sign-off,13.333,1.329,0.00,0.087,0,0,64244,959590,whole sign-off of the 75 MHz ECO revision by the command: SIGNOFF PASS with 30 checks; the round changed no cell and its antenna step rewired 680 nets
r007-clock-tree,af1bcd9,GDS,13.888,,,,,,64244,,clock-tree attempts on the frozen netlist; clk arrival spread at ss 0.202 ns nominal and 0.271 ns with maximum RC (r006 0.481 and 0.493); attempts and figures in run record r007
r008-review-cases,9f5a374,bench,13.888,,,,,,64938,,S3 noise-corrected SF1 test: model 1 of 100 QPSK pairs flagged (80 before) and 72 of 100 SF1 bursts; bench sf1 0 of 12 and 9 of 12; symbol_21 fails (S4 open); dynamic range 26.4 dB
r009-signoff,67dbd70,sign-off,13.888,1.599,0.00,0.112,0,0,64938,962244,whole sign-off of the base from a clean checkout by make signoff: SIGNOFF PASS with 29 checks; slack and hold are the command's (ss setup; ff hold); area is cell area alone; utilization 47.5%; clk spread 0.304 ns by the targets check (open)
r009-eco-signoff,67dbd70,sign-off,13.333,1.045,0.00,0.112,0,0,64938,962324,whole sign-off of the 75 MHz revision: SIGNOFF FAIL with 29 checks passed and frozen failed (the round's legalization moved one clock-tree leaf buffer); the round resized 9 cells and moved 35; fixed in 8b561c6
r010-release,8ab335f,sign-off,13.888,1.599,0.00,0.112,0,0,64938,962244,release run from a clean checkout by make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS with 30 checks (record compared); base identical to r009
r010-eco-release,8ab335f,sign-off,13.333,1.045,0.00,0.112,0,0,64938,962324,release run of the 75 MHz revision: SIGNOFF PASS with 31 checks; frozen clean; 9 resized and 41 moved (0.066%)
r011-base-signoff,73e9655,sign-off,13.888,1.998,0.00,0.068,0,0,65538,966285,record run from a clean checkout by make signoff SIGNOFF_FLAGS=--record on the S4 netlist: base SIGNOFF PASS with 29 checks; the ECO revision's sign-off had not ended at landing
r012-base-signoff,62a52b3,sign-off,13.888,1.998,0.00,0.068,0,0,65538,966285,record run from a clean checkout by make signoff SIGNOFF_FLAGS=--record: base SIGNOFF PASS with 29 checks; layout byte for byte that of r011
r012-eco-signoff,62a52b3,sign-off,13.333,1.444,0.00,0.068,0,0,65538,966296,"record run of the 75 MHz revision: SIGNOFF PASS with 30 checks; frozen 8 of 8; no failing path, 0 added, 0 resized, 0 moved; the round's antenna repair rerouted 694 nets and added 4 diodes"
r013-release,3efe729,sign-off,13.888,1.998,0.00,0.068,0,0,65538,966285,release run from a clean checkout by make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS with 30 checks (record compared with r012); layout identical to r012
r013-eco-release,3efe729,sign-off,13.333,1.444,0.00,0.068,0,0,65538,966296,"release run of the 75 MHz revision: SIGNOFF PASS with 31 checks; frozen 8 of 8; 0 added, resized or moved; make checks 4 of 5 (clk spread)"
r014-channel-roots,b020b17,route,13.888,1.292,0.00,0.110,0,0,65538,977332,flow figures of the clk tree with a root per macro channel: clk spread 0.237 ns at ss with maximum RC by the targets check (0.368 before); failed attempts K M N P in the record
r014-base-record,b020b17,sign-off (partial),13.888,1.377,0.00,0.085,0,,65538,977332,signoff run --only placement routing power slack exceptions constrained sdc clocks goals --record in the working build; all passed but goals for want of the bench figure; clock_skew_ns 0.246
r014-eco-record,b020b17,sign-off (partial),13.333,0.822,0.00,0.085,0,,65538,977355,the same on the 75 MHz revision with frozen 8 of 8; 0 added resized or moved; antenna repair rerouted 647 nets and added 9 diodes
r015-release,8617e89,sign-off,13.888,1.377,0.00,0.085,0,0,65538,977332,release run from a clean checkout by make signoff SIGNOFF_FLAGS=--release: SIGNOFF PASS with 30 checks (record compared with the renewal of r014); layout that of r014; make checks 5 of 5 and make signoff exit 0
r015-eco-release,8617e89,sign-off,13.333,0.822,0.00,0.085,0,0,65538,977355,release run of the 75 MHz revision: SIGNOFF PASS with 31 checks; frozen 8 of 8; 0 added resized or moved; 647 nets rerouted and 9 diodes by the round's antenna repair
r016-release,8b3480b,sign-off,13.888,1.377,0.00,0.085,0,0,65538,977332,release run from a clean checkout by make signoff SIGNOFF_FLAGS=--release with the router's commands behind hooks: SIGNOFF PASS with 30 checks; final DEF byte for byte that of r015; make checks 5 of 5 and make signoff exit 0
r016-eco-release,8b3480b,sign-off,13.333,0.822,0.00,0.085,0,0,65538,977355,release run of the 75 MHz revision: SIGNOFF PASS with 31 checks; frozen 8 of 8; 0 added resized or moved; 647 nets rerouted and 9 diodes by the round's antenna repair; final DEF that of r015
r016-leaves,fed9314,route,13.888,,,,,,65538,,probe not kept: leaf buffers under each channel root; clk spread 0.338 0.318 0.373 ns on the flow's draw and seeds 2 and 3 (targets check) against 0.237 0.430 0.347 with the committed tree
r017-sweeps,27c9de5,model,,,,,,,,,make sweep-variants: six two-sweep schedules resolve at most 13 of 30 symbol_21 slots at delay 8 and chip noise 0.3 (specified 11) and five sweeps a round 30; no schedule changed
r018-sizing,fcc71b7,route,13.888,,,,,,65538,,probe not kept: greedy sizing of clock buffers on the routed tree; clk spread 0.223 0.355 0.309 ns on the flow's draw and seeds 2 and 3 against 0.237 0.430 0.347 routed
r019-handoff,df9a887,hand-off,13.888,,,,,,65538,,hand-off SPEFs by OpenROAD extraction with the kit's via resistances and timing models on them: mean clk arrival 4.317 2.406 1.622 ns at ss tt ff equal to sign-off's (4.156 2.284 1.539 before); targets check clk spread 0.246 ns (0.237 before)
r020-release,638aeca,sign-off,13.888,1.377,0.00,0.085,0,0,65538,977332,release run from a clean checkout on a machine that had not built the project by make signoff SIGNOFF_FLAGS=--release (release 1.2): SIGNOFF PASS with 30 checks; final DEF byte for byte that of r015; hand-off SPEFs by OpenROAD extraction; make checks 5 of 5 and make check-faults 5 of 5
r020-eco-release,638aeca,sign-off,13.333,0.822,0.00,0.085,0,0,65538,977355,release run of the 75 MHz revision: SIGNOFF PASS with 31 checks; frozen 8 of 8; 0 added resized or moved; 647 nets rerouted and 9 diodes by the round's antenna repair; final DEF that of r015
r021-bench,5d29e7a,bench,13.888,,,,,,,,make bench at LANES 6: 10 of 11 runs pass; symbol_21 fails on the slot of r011 and r017 (mask 0387 code 8 energy 33556 code 1 39.73% off); dynamic_range 26.4 dB with errors up to 2.30% below 24.5 dB
r022-model,6f15ddb,model,,,,,,,,,"make sweep-variants: the loop rule on code energies resolves 30 of 30 symbol_21 slots at delay 8 and chip noise 0.3 (11 with the rule before); make bench 11 of 11"
r022-base,6f15ddb,sign-off,13.888,1.529,0.00,0.090,308,0,66627,974659,"make signoff --record from a clean checkout: SIGNOFF PASS with 29 checks; global route 308 tracks over the adjusted capacity with free tracks on every edge; targets check fails on the clk spread 0.300 ns"
r022-base-release,6f15ddb,sign-off,13.888,1.529,0.00,0.090,308,0,66627,974659,"signoff run --release on the base of r022's build with its record rows committed: SIGNOFF PASS with 30 checks, record 16 of 16, figures equal to the record run"
r022-eco,6f15ddb,sign-off,13.333,0.974,0.00,0.090,,0,66627,974684,"ECO round changed no cell (+0.763 ns at ss before it); first sign-off killed for lack of memory beside a release run of the base; run again alone on the same build: SIGNOFF PASS with 30 checks, 668 nets rerouted by sign-off's count"
r023-clock-A,cc7e184,route,13.888,,,,,,66627,,"r022 placement, tree wires at most 600 um (-distance_between_buffers 600): 1,175 clock buffers, 0.6 ns more insertion; clk spread 0.351 ns at ss with maximum RC (targets check); not kept"
r023-clock-B,cc7e184,route,13.888,,,,,,66627,,"r022 placement, clock nets over 600 um buffered after the tree and the tree evened out again: builder's skew 820 ps; clk spread 0.980 ns; not kept"
r023-clock-C,cc7e184,route,13.888,,,,,,66627,,"r022 placement, clkbuf_16 and clkinv_16 only: builder's skew 225 ps over its bound; clk spread 0.298 ns; not kept"
r023-clock-D,cc7e184,route,13.888,,,,,,66627,,"r022 placement, builder's bound 0.10 ns: the same tree as r022; clk spread 0.300 ns; not kept"
r023-clock-E,cc7e184,route,13.888,,,,,,66627,,"r022 placement, no non-default rule on clock nets: route stage's round undone; clk spread 0.409 ns; not kept"
r023-eco-release,cc7e184,sign-off,13.333,0.974,0.00,0.090,,0,66627,974684,"signoff run --release on the ECO revision of r022's build with its record rows committed: SIGNOFF PASS with 31 checks, record 17 of 17"
r024-base-release,1bae319,sign-off,13.888,1.529,0.00,0.090,308,0,66627,974659,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS with 30 checks, record 16 of 16; netlist and final DEF byte for byte those of r022; make checks 4 of 5 (clk spread 0.300 ns); make check-faults 5 of 5"
r024-eco-release,1bae319,sign-off,13.333,0.974,0.00,0.090,,0,66627,974684,"the same make signoff: SIGNOFF PASS with 31 checks, record 17 of 17, frozen 8 of 8; eco_change_pct 0"
r025-base-record,383197f,sign-off,13.888,1.904,0.00,0.094,,0,66260,969843,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of the mended RTL with the antenna-pin stage: SIGNOFF PASS with 29 checks, record written; targets check clk spread 0.282 ns"
r025-eco-record,383197f,sign-off,13.333,1.349,0.00,0.094,,0,66260,969870,"the same make signoff: SIGNOFF PASS with 30 checks, record written, frozen 8 of 8; eco_change_pct 0"
r026-electrical,c13e468,sign-off,13.888,,,,,,66262,,"make signoff --record from a clean checkout, stopped after the base's electrical check failed: load_slew9414 at 383.4 fF against 353.4 and 27 diode pins at 1.702 ns of slew against 1.5 on a net of 1.3 mm round the macros; every other base check that ended passed (drc had not)"
r026-base-record,308017f,sign-off,13.888,1.830,0.00,0.095,,0,66262,973367,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of the RTL with the lost-slot count and the layout with a 20% electrical margin: SIGNOFF PASS with 29 checks, record written; targets check clk spread 0.358 ns"
r026-eco-record,308017f,sign-off,13.333,1.276,0.00,0.094,,0,66262,973372,"the same make signoff: SIGNOFF PASS with 30 checks, record written, frozen 8 of 8; eco_change_pct 0, 2 antenna diodes, 643 nets rerouted"
r027-margin-probe,308017f,final,13.888,,,,,,66262,,"r026's placed database through the clock tree, route and finish stages with the electrical margin set to 0: the builder's tree unchanged (3214.4 to 3317.2 ps), clk arrival spread 0.331 ns by the targets check, against 0.358 ns with the margin"
r027-balance-r026,8d07232,final,13.888,1.830,,0.083,,,66262,,"the clock balance stage on a copy of r026's routed database: clk spread 0.358 to 0.201 ns at ss with maximum RC, 6 clock cells resized, 21 nets routed again; setup and hold in the stage's own timing on sign-off's extraction (clk setup unchanged, fast hold 0.086 to 0.083 ns)"
r027-balance,397eda0,sign-off,13.888,1.871,,0.077,,,66743,,"working build of the new netlist with the clock balance stage: clk spread 0.246 to 0.196 ns with 8 cells resized; signoff --only parasitics,slack,clocks,electrical,antenna passed 5 of 5"
r027-base-record,397eda0,sign-off,13.888,1.871,0.00,0.077,,0,66743,975979,"make signoff SIGNOFF_FLAGS=--record from a clean checkout of the mended lost-slot count and the clock balance stage: SIGNOFF PASS with 29 checks, record written; make checks 6 of 6, targets check clk spread 0.196 ns"
r027-eco-record,397eda0,sign-off,13.333,1.316,0.00,0.077,,0,66743,975979,"the same make signoff: SIGNOFF PASS with 30 checks, record written, frozen 8 of 8; eco_change_pct 0, no cell changed, 2 nets rerouted by the round's antenna step"
r028-base-release,a951d6f,sign-off,13.888,1.871,0.00,0.077,,0,66743,975979,"make signoff SIGNOFF_FLAGS=--release from a clean checkout: SIGNOFF PASS with 30 checks, record 16 of 16; netlist and final DEF byte for byte those of r027; make checks 6 of 6; make signoff exit 0"
r028-eco-release,a951d6f,sign-off,13.333,1.316,0.00,0.077,,0,66743,975979,"the same make signoff: SIGNOFF PASS with 31 checks, record 17 of 17, frozen 8 of 8; eco_change_pct 0"
