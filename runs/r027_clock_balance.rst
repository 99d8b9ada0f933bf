r027: the count of lost slots made whole, a clock balance stage, and both revisions again
=========================================================================================

On the RTL of run r026 (commit 308017f) two inputs within the interface's limits still paired every
later frame with the wrong timeslot, and the clk arrival spread of its layout was 0.358 ns against
the specification's 0.25 ns. This run mends the count, adds directed runs for it, finds where the
spread comes from, adds a stage that balances the routed clock tree, lays both revisions out again
from synthesis and signs them off from a clean checkout.

Pairing
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - input
     - cause
     - mend (commit b240fb1)
   * - The chip stream takes timeslots 1 to 4 as one-beat slots and leaves out timeslot 5 before
       the channel stream sends its timeslot 1 as a one-beat slot (and the mirror image). Chip
       timeslot 6 paired with channel timeslot 2, and every later chip timeslot n + 4 with channel
       timeslot n.
     - The difference of the counts was limited to -3..+3 in every cycle as the events were added:
       the fourth chip drop was lost at -3, and the channel's one-beat slot brought it to -2 where
       the interface's n is -3.
     - The difference is kept in six bits, holding at +-31, and is limited to -3..+3 only where it
       selects the table's row.
   * - The chip stream leaves out timeslot 17, sends 18 with no ``last`` on beat 351 and goes
       straight on with 19, then a one-beat slot 20. Chip 18 was discarded by tag, its discard ran
       on through chip 19 uncounted, and chip 23 paired with channel 19.
     - A slot discarded by tag stayed in the discard state without its beat address, so nothing saw
       that its final beat had no ``last``.
     - A discard counts the beats of the slot it takes from the slot's first beat (or from the
       running slot's address), and each time it passes a final beat without ``last`` the count
       takes one more lost slot, so a missing ``last`` counts two in a slot discarded by tag too.

The interface states the count (Discard and slot pairing) and, since this run, that the lead is right
while neither stream has been more than four slots ahead of the other at any time since the last
pair started (commit 6c34d15). Its Slot tags section forbids a left-out slot before the first pair
after ``rst_n`` is released (commit 1de016c): the discard after the release takes a whole slot from a
source that had just finished one and only the rest of a slot from one in the middle of it, so the
lead at the first pair lies anywhere from -1 to +1 unseen.

New directed runs, each checking every frame against its own timeslot's chips and channel estimate,
with STATUS and SLOT_COUNT (commit c21da4d). On the RTL of commit 1de016c, the last before the mend,
with the same bench::

    pair_chip_four_ahead           FAIL  frame (word 0 1b000015) arrived before slot 7 (timeslot 6) could start
    pair_chan_four_ahead           FAIL  frame (word 0 1b000014) arrived before slot 7 (timeslot 6) could start
    pair_tag_discard_overrun       FAIL  frame (word 0 18080015) arrived before slot 6 (timeslot 5) could start
    pair_tag_discard_overrun_chan  pass

The last is the second input with the streams exchanged, which the old table already read right (at
n = 0 it takes d = 2 as the channel stream leading). On the mended RTL all four pass at 6 and at 10
lanes, the combined run ``pairing`` (17 runs, 116 frames) and ``workload`` pass, and ``make
bench-faults`` passes 23 of 23. The new planted faults ``summed_limit`` (the count limited as it is
summed) and ``overrun_uncounted`` (the discard's extra slot not counted) are caught by
``pair_chip_four_ahead`` and ``pair_tag_discard_overrun``. ``saturation`` now takes the row from the
count's low three bits without the limit and is caught by ``pair_four_short``; ``missing_one``,
``early_uncounted`` and ``count_ignored`` follow the new text of their lines.

An input with 40 one-beat slots on one stream before the other catches up took the count past its
hold at +-31 (+9 where the lead was 0), and every chip slot was then discarded. The same input with
30 passed. Such an input puts one stream 40 slots ahead, beyond the interface's limit of four, so
the comment on the count and the interface's sentence now name that limit; no run was added for it.

Clock spread
------------

Where the spread of run r026 came from. The clock tree stage builds the tree before its electrical
repair, and in run r026's log ``report_clock_skew`` reads the same latencies before and after the
repair (3.622 and 1.918 ns at its extremes). The same stages from run r026's placed database with
the margin set to 0 built the same tree (the builder's 3,214.4 to 3,317.2 ps, skew 102.7 ps) and
routed to a spread of 0.331 ns (3.555 to 3.887 ns, targets check). The margin's extra buffers thus
account for 0.027 ns. The faster tree is the new netlist's: on run r025's placement the builder's
tree had read 3,597 to 3,803 ps, 0.4 ns slower, and routed to 0.282 ns.

The spread grows after the builder. Arrivals at ss, without derate, on the layout of run r026: routed,
from the targets check's extraction of its final DEF (``scripts/clock_stages.tcl``), and estimated on
the global routes of the same clock tree stage's database, after the route stage's evening round,
with the kit's maximum RC rules:

.. list-table:: clk arrivals on the layout of run r026, ns
   :header-rows: 1

   * - sinks
     - count
     - routed
     - global-route estimate, maximum RC
     - growth, mean
   * - channel 0 subtree
     - 427
     - 3.705 to 3.756
     - 3.540 to 3.587
     - +0.165
   * - channel 1 subtree
     - 105
     - 3.719 to 3.813
     - 3.525 to 3.644
     - +0.192
   * - channel 2 subtree
     - 163
     - 3.625 to 3.708
     - 3.472 to 3.552
     - +0.153
   * - channel 3 subtree
     - 200
     - 3.764 to 3.868
     - 3.566 to 3.673
     - +0.194
   * - channel 4 subtree
     - 66
     - 3.803 to 3.900
     - 3.581 to 3.653
     - +0.236
   * - window gates' subtrees
     - 4,096
     - 3.542 to 3.801
     - 3.485 to 3.651
     - +0.106
   * - the rest
     - 10,697
     - 3.587 to 3.802
     - 3.490 to 3.652
     - +0.125
   * - all
     - 15,754
     - 3.542 to 3.900 (0.358)
     - 3.472 to 3.673 (0.201)
     - +0.123

With the kit's nominal rules, which the flow's estimates use, the global routes read 3.306 to
3.484 ns. The channel subtrees, whose long wires run through the crowded channels between the
macros, grow 0.03 to 0.11 ns more than the rest on average, and no estimate before detailed routing
shows it. Balancing on the global routes was therefore not tried.

Clock balance stage (commits 8d07232 and b194bc2). Between route and finish, the stage writes the
routed DEF, extracts it with OpenROAD and the kit's rules and via resistances as sign-off does
(maximum RC at ss, minimum at ff), and reads the arrivals of every ``clk`` register and memory clock
pin. One size change at a time among drives 4, 8 and 16 of the same clock buffer or inverter, on
every level of the paths to the 40 earliest and 40 latest sinks, is kept where it narrows the spread
most, until the spread is within 0.18 ns or no change narrows it. Shrunk cells keep their sites. A
grown cell is legalized with the non-clock cells within 6 um of it free, the decoupling cells there
removed, and every other cell held, and a cell that moves more than 20 um stops the stage. The
touched nets are routed again, with the route stage's antenna steps and fill, and the stage
extracts and measures again.

Two earlier forms of the legalization failed on a copy of run r026's layout or on the working build
of the new netlist, and the stage's guard comes from them: with every cell within 15 um of a changed
cell free, the legalizer moved a shrunk inverter (``clkbuf_0_u_engine_g_lane_4__u_lane__0002_``) by
1,547 um and the routed spread became 2.746 ns; with only the cells under a grown cell's outline
free, ``clkbuf_2_1_0_clk`` found no site (DPL-0036), and with those cells and the neighbours within
6 um free, a decoupling cell moved 1,789 um, which the guard stopped.

.. list-table:: clock balance stage, ss with maximum RC (sign-off's extraction)
   :header-rows: 1

   * - layout
     - before
     - after sizing (routed wires)
     - routed again
     - cells resized
   * - run r026 (a copy of its database)
     - 0.358 ns, 3.542 to 3.900
     - 0.200 ns
     - 0.201 ns, 3.637 to 3.838
     - 6: two channel-path inverters to drive 16, three buffers and a window gate's inverter to
       drive 4; 21 nets routed again
   * - new netlist (working build, then run r027)
     - 0.246 ns, 4.185 to 4.430
     - 0.196 ns
     - 0.196 ns, 4.235 to 4.431
     - 8, all smaller: four buffers and four gates' inverters on early paths; 16 nets routed again

On the copy of run r026's layout, the flow's own timing at ss with maximum RC read clk setup +1.83 ns
before and after, and hold at ff with minimum RC +0.086 ns before and +0.083 ns after. On the working
build of the new netlist, ``signoff run --only parasitics,slack,clocks,electrical,antenna`` passed 5
of 5 with ``clock_skew_ns`` 0.196, setup +1.871 ns, hold +0.077 ns and a clock slew of 128 ps at tt
(at most 150).

Run
---

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 397eda0, with ``build/`` a
link to an empty folder, from 22:15, with no other sign-off run on the machine (the margin probe
above ran beside its layout stages at 4 threads). It took 110 minutes 25 seconds, of which the
clock balance stage took 261 s. The synthesized netlist and both layouts were built again from
nothing, and the base's final DEF is byte for byte that of the working build on which the stage
was tried. The log holds no error line of make and every part passed; the exit status itself was
not captured.

The base's sign-off, its slowest checks and its last lines::

    PASS  electrical   19 of 19 items passed, 882 s
    PASS  slack        45 of 45 items passed, 886 s
    PASS  clocks       16 of 16 items passed, 1078 s
    PASS  ir           2 of 2 items passed, 1360 s
    PASS  lvs          10 of 10 items passed, 1630 s
    PASS  gatesim      24 of 24 items passed, 1665 s
    PASS  mutants      2 of 2 items passed, 1924 s
    PASS  drc          3 of 3 items passed, 2546 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=66743 ... cell_area_um2=9.7598e+05 ... power_mw=153.63 period_ns=13.888 setup_slack_ns=1.8711 hold_slack_ns=0.077084 ...
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: base, before (run r026) and after
   :header-rows: 1

   * - figure
     - r026
     - r027
   * - cells after synthesis (sign-off's count)
     - 66,262
     - 66,743
   * - cell area (sign-off's count)
     - 973,367 um2
     - 975,979 um2
   * - setup slack at ss, ``func``
     - +1.830 ns
     - +1.871 ns
   * - hold slack at ff
     - +0.095 ns
     - +0.077 ns
   * - power of the workload at tt
     - 154.60 mW
     - 153.63 mW
   * - static IR drop, worse rail
     - 0.309%
     - 0.308%
   * - coverage, lines and branches
     - 99.0%, 98.2%
     - 98.7%, 98.0%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - clk mean arrival at ss (sign-off's ``clock_latency_ns``)
     - 3.684 ns
     - 4.300 ns
   * - clk arrival spread (targets check)
     - 0.358 ns (3.542 to 3.900 ns)
     - 0.196 ns (4.235 to 4.431 ns)
   * - clock slew at tt (sign-off's ``clocks``)
     - 125 ps
     - 128 ps

The worst hold path at ff is a scan connection, ``u_engine.g_lane[2].u_lane.qq_q[56]`` to the
``SCD`` of ``u_engine.g_lane[4].u_lane.real_carry_q[2]``. The synthesized netlist is 481 cells
larger for the count's wider sum and the discard's beat counter on both streams. The survivor is
again the response builder's settle condition (survivor 4), which the bound checker
``a_candidates_once`` catches in the own bench.

The ECO revision's sign-off in the same run::

    PASS  frozen       8 of 8 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 1852 s
    PASS  drc          3 of 3 items passed, 2685 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=158.66 period_ns=13.333 setup_slack_ns=1.3161 hold_slack_ns=0.077084 ... eco_change_pct=0
    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

No path failed at 13.333 ns in the flow before the round, which changed no cell (``eco: 0 added, 0
resized, 0 moved of 77629 standard cells (0.00%, limit 3.0%), 0 nets rerouted``). Its antenna step
then put 2 jumpers on the incremental global routes, and sign-off counts 2 nets rerouted. The ECO
revision's cell area equals the base's.

``make checks`` of the run, on both layouts::

    pass  scan-shift  20 passed, 0 failed
    pass  xcheck      1 passed, 0 failed
    pass  targets     7 passed, 0 failed
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def
    pass  bound       9 passed, 0 failed
    pass  frozen      26 passed, 0 failed

with ``PASS clk_skew 0.196 ns over 15741 registers and 16 memory pins`` (at most 0.25 ns).

``make check-faults`` passed 6 of 6 on the run's build afterwards, each check failing on its
planted fault (``check-faults: 6 passed, 0 failed``, exit 0).
