r025: slot pairing, the APB bridge after rst_n and a_loop_5 mended, and both revisions again
=========================================================================================

Four rules of the requirements and the interface specification failed on the RTL of commit
5362411, and the freeze check of the ECO revision held neither the macro places nor the grid below
met5. This run mends the RTL, adds a directed bench run for each fault, adds the own ``frozen``
check, lays both revisions out again from synthesis and signs them off from a clean checkout.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault on commit 5362411
     - cause
     - mend (commit 1b375ed)
   * - One missing chip ``last`` paired every later slot with the channel estimate of the timeslot
       four before it.
     - The discard after a missing ``last`` runs through the next slot, so the chip stream ends two
       slots ahead, and tag distance 2 discarded the chip slot, the newer one.
     - A missing ``last`` marks its stream until its next paired slot. At distance 2 the slot of
       the other stream is then discarded.
   * - A slot that had already ended early kept its tag at the head of its queue and discarded the
       other stream's later slots (inputs A to D).
     - The stream handled a ``last`` only while running, so a slot whose misplaced ``last`` was
       queued among its first beats still took part in the comparison.
     - Such a slot is a framing error as soon as its ``last`` is queued, and is never compared.
   * - An APB access after ``rst_n`` hung for good with ``clk`` slower than about 16 MHz or
       starting late.
     - The ``clk`` side reached its drain after the new request was raised and waited for it to
       fall, while the request waited for an acknowledge.
     - The ``pclk`` side sets a reset-seen flag where it clears the request. The ``clk`` side
       leaves its drain once it has seen that flag and the request low, and raises a ready flag,
       which clears it. No request is raised while the flag stands.
   * - The ``presetn`` domain's registers read the request and the acknowledge synchronizer, which
       ``rst_n`` cleared asynchronously.
     - Reset-domain crossing inside the bridge.
     - The request, the flags and the ``pclk`` side's synchronizers have no reset. The request is
       cleared from the synchronized ``rst_n``.
   * - ``a_loop_5`` fired after a legal ``rst_n`` pulse in a slot's rounds.
     - It asked for ``rst_n`` high five cycles back and at the check, not in between.
     - It asks for ``rst_n`` high in all six cycles. No other assertion of the design uses ``$past``.

Without asynchronous clears, a write that ``rst_n`` cuts in its last two ``pclk`` cycles before
``apb_pready`` can end normally, because the acknowledge already stands in the synchronizer when
the reset shows there. The register is cleared by the reset all the same. The interface
specification (Resets) states it, and ``reset_apb`` accepts it in those two cycles only: on this
RTL the pulses in cycles 4 and 5 of a 7-cycle write ended normally, and cycles 1 to 3 with an
error. A trial that took the acknowledge one cycle later and then checked the synchronized reset
moved the window by a cycle and made every access a cycle longer, so it was not kept.

The first version of the bridge mend had only the ready flag. ``reset_apb`` then read a cut write
of 0x55 after the reset: the ready flag stood stale in its synchronizer for two ``pclk`` edges
after the reset, a request was raised on it, and the ``clk`` side left its drain before that
request reached it and then served it. The reset-seen flag closes that window, and the planted
fault ``drain_unseen`` puts the old drain back.

Tests
-----

Each new run fails on the RTL of commit 5362411 and passes on commit 1b375ed (``make bench`` with
the bench of commit e195c8e, both RTL versions)::

    pair_missing_last        FAIL  frame of slot 4 (timeslot 3): 6 of 17 words differ
    pair_early_last_stray    FAIL  frame of slot 2 (timeslot 1): 6 of 17 words differ
    pair_early_last_one_beat FAIL  3 frames and 0/385 beats still outstanding after 200000 cycles
    pair_early_last_two_beat FAIL  3 frames and 0/384 beats still outstanding after 200000 cycles
    pair_early_last_reset    FAIL  frame of slot 1 (timeslot 0): 5 of 17 words differ
    apb_slow_clock           FAIL  APB read of 000 first sampled at pclk edge 5 after rst_n rose: no apb_pready within 4192 ns
    apb_late_clock           FAIL  APB read of 000 first sampled at pclk edge 4 after rst_n rose: no apb_pready within 1284 ns
    reset_in_rounds          FAIL  %Error: bcd_engine.sv:393: Assertion failed in bcd_tb.dut.u_engine.a_loop_5

On the mended RTL ``make bench`` passed 19 of 19. The pairing runs compare every frame with the
model run on its own timeslot's chips and channel estimate, after checking that crossing any two
timeslots gives another frame. The sign-off bench holds at most 12 runs, so it takes the five
pairing runs as ``pairing`` and the two clock runs as ``apb_clocks``, each in turn with a
``rst_n`` pulse between them, beside ``reset_in_rounds``. ``make bench-faults`` passed 16 of 16
with three new planted faults: ``distance_two`` (no turn at distance 2, caught by
``pair_missing_last``), ``short_head`` (a queued misplaced ``last`` still compared, caught by
``pair_early_last_stray``) and ``drain_unseen`` (caught by ``reset_apb``). The old fault
``stale_acknowledge`` changed the acknowledge synchronizer's reset, which it no longer has, and was
removed.

Not covered by simulation: metastability at the reset crossing. In place of a test, the sign-off
crossing report and the netlist show the scheme (below).

Antennas
--------

The first sign-off of the new layout (commit 2d9a165, stopped after the base's checks) failed
``antenna`` on one net::

    fail nets: 1 nets break an antenna rule: net7731 on met4 at u_bank0.u_macro/din0[14] (ratio 760.93, at most 400.00)

The router's own check passed it: it computed a side-area ratio of 766 on met4 against an allowed
2956, crediting the driver's diffusion (0.891 um2), where OpenROAD's check, which sign-off runs,
allowed 400. The net runs from an inverter in the channel above macro row 1 to a data pin of
``u_bank0``, whose view gives 0.06 um2 of gate area. A diode beside the pin did not help, since
OpenROAD credited its diffusion no more than the driver's (ratio 2168 after the reroute). The
route stage now runs OpenROAD's check on the routed design and puts a ``buf_6`` (0.495 um2 of gate)
beside each pin it names, every other cell held, and routes the net again (commit d8cfa07). On this
layout it placed one buffer and left no violation, and the base's setup and hold slack in the flow
did not change (+1.765 and +0.106 ns).

Crossing scheme
---------------

Sign-off's crossing report of the base (``crossings/crossings.tsv``, run below), every entry but the
held access and read data, which are ``qualified`` as before::

    func  presetn                asynchronous  u_rst_pclk.stage1_q                 pclk  reset/rst_n
    func  presetn                asynchronous  u_rst_pclk.stage2_q                 pclk  reset/rst_n
    func  rst_n                  asynchronous  u_rst_c2p.stage1_q                  pclk  reset/rst_n
    func  rst_n                  asynchronous  u_rst_c2p.stage2_q                  pclk  reset/rst_n
    func  rst_n                  asynchronous  u_rst_clk.stage1_q                  clk   reset/rst_n
    func  rst_n                  asynchronous  u_rst_clk.stage2_q                  clk   reset/rst_n
    func  u_bridge.ack_q         clk           u_bridge.u_ack_sync.sync1_q         pclk  synchroniser
    func  u_bridge.req_q         pclk          u_bridge.u_req_sync.sync1_q         clk   synchroniser
    func  u_bridge.reset_seen_q  pclk          u_bridge.u_reset_seen_sync.sync1_q  clk   synchroniser
    func  u_bridge.up_q          clk           u_bridge.u_up_sync.sync1_q          pclk  synchroniser

The raw ``rst_n`` reaches only the three reset synchronizers. What the ``pclk`` one drives in the
final DEF (``scripts/reset_fanout.tcl``, through buffers, inverters and the test mux)::

    u_rst_c2p.stage2_q$_DFF_PN0_/Q drives u_rst_c2p.stage2_q:
      _2291_/A0 (sky130_fd_sc_hd__mux2_1)
        u_bridge._169_/A (sky130_fd_sc_hd__inv_1)
          u_bridge.u_clk_down_sync.sync1_q$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
      u_rst_pclk.stage1_q$_DFF_PN0_/SCD (sky130_fd_sc_hd__sdfrtp_1)

So the only register of the ``pclk`` domain that reads a signal which ``rst_n`` clears
asynchronously is the first stage of ``u_clk_down_sync``, besides a scan input that only the
``shift`` mode uses. Sign-off's crossings check does not judge reset-domain crossings, so this rests
on the report, the netlist and the RTL.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 383197f, with ``build/`` a
link to an empty folder, from 10:12, with no other sign-off run on the machine. An earlier start
from commit 2d16a8c was stopped after the base's checks had reported the antenna fault above. The
synthesized netlist and both layouts were built again from nothing, and the base's final DEF is
byte for byte the one of the working build on which the antenna stage was tried.

Sign-off of the base, its verdicts in order and the last lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  crossings    6 of 6 items passed, 138 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 1494 s
    PASS  lvs          10 of 10 items passed, 2290 s
    PASS  bench        16 of 16 items passed, 3403 s
    PASS  slack        45 of 45 items passed, 3477 s
    PASS  drc          3 of 3 items passed, 3755 s
    PASS  rtl          7 of 7 items passed, 3772 s
    PASS  coverage     3 of 3 items passed, 3789 s
    PASS  gatesim      24 of 24 items passed, 5265 s
    PASS  mutants      2 of 2 items passed, 5676 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_slot_cycles=44082 synth_cells=66260 ... power_mw=154.03 period_ns=13.888 setup_slack_ns=1.9042 hold_slack_ns=0.094369 ...
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: base, before (run r022) and after
   :header-rows: 1

   * - figure
     - r022
     - r025
   * - cells after synthesis (sign-off's count)
     - 66,627
     - 66,260
   * - setup slack at ss, ``func``
     - +1.529 ns
     - +1.904 ns
   * - hold slack at ff
     - +0.090 ns
     - +0.094 ns
   * - power of the workload at tt
     - 155.06 mW
     - 154.03 mW
   * - static IR drop, worse rail
     - 0.307%
     - 0.304%
   * - coverage, lines and branches
     - 98.9%, 98.0%
     - 99.0%, 98.2%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
   * - clk arrival spread (targets check)
     - 0.300 ns
     - 0.282 ns (4.109 to 4.391 ns)

Three mutants survive (sign-off's ``mutants`` notes)::

    survivor 4 (all): rtl/bcd_builder.sv:490: 'state_q == SETTLE && count_q == 7'd15 && half_q' stuck at 1 ...
    survivor 15 (all): rtl/bcd_input_stream.sv:151: bit 0 of a constant inverted in 'if (drop) begin', in the logic of u_input.u_chan.skipped_next
    survivor 110 (control): rtl/bcd_input_stream.sv:193: '!head_short' stuck at 1, in the logic of u_input.u_chip.at_head

Survivor 4 is the settle condition that the bound checker ``a_candidates_once`` catches in the own
bench (run r024). Survivors 15 and 110 are in the new pairing logic. Survivor 15 changes the
channel stream's mark in its ``HEAD`` state, which only matters at tag distance 2 with the chip
stream marked as well. Survivor 110 lets a chip slot with a queued misplaced ``last`` offer its tag
in the cycle in which it is dropped. No sign-off bench run reaches either difference, and no better
test was written in this run.

The targets check on the same layout (``make own-targets`` on the working build, whose final DEF
has the same SHA-256) failed on the clk spread only::

    PASS start_utilization      45.36%, 66261 cells of 889705 um2, macros 2276308 um2, core 6979249 um2
    FAIL clk_skew               0.282 ns over 15737 registers and 16 memory pins             0.25 ns
    PASS pclk_skew              0.007 ns over 91 registers and 0 memory pins                 0.25 ns

The ECO revision's sign-off in the same run::

    PASS  frozen       8 of 8 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 1486 s
    PASS  mutants      2 of 2 items passed, 5588 s
    PASS  drc          3 of 3 items passed, 6442 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=159.08 period_ns=13.333 setup_slack_ns=1.3492 hold_slack_ns=0.093678 ... eco_change_pct=0
    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its mutation check reported the same three survivors. ``make checks`` of the run had not ended when
this record was written.

The ECO round changed no cell (``eco: 0 added, 0 resized, 0 moved of 76900 standard cells, 0 nets
rerouted``), and OpenROAD's antenna check found no pin over the ratios on its routes. On the
working build, whose final DEFs of both revisions have the SHA-256 of this run's, the own checks
gave::

    pass  scan-shift  20 passed, 0 failed
    pass  frozen      26 passed, 0 failed
    FAIL  targets     6 passed, 1 failed

CI (``.ci/run``, empty HOME) passed 5 of 5 at commit 2d16a8c in 58 minutes 35 seconds, beside the
first, stopped start of this run. Sign-off's mutation check on the base took about 95 minutes in
this run, against 27 in run r024, which the three new bench runs account for by a reading of the
timings, not by a measurement of each.
