r014: clk tree with a root per macro channel
==============================================

On the S4 netlist the clk arrival spread was 0.368 ns at ss with maximum RC (run r012, targets
check), against the specification's 0.25 ns. The tree builder had estimated 170.9 ps. This run
found where the routed tree departs from the estimate, tried five changes, and kept the one that
brought the spread to 0.237 ns.

Diagnosis
---------

``scripts/clock_stages.tcl`` writes every clock cell and every clk sink with its arrival, and
``scripts/clock_groups.py`` groups the sinks and follows the paths of the earliest and latest
one. They were run on the r012 layout (the working build's final DEF has the same MD5 as r011's
and r012's) three times: with the SPEF of the targets check (maximum RC), with the kit's nominal
rules extracted by OpenROAD, and with the placement estimate that the clock-tree stage makes.

::

    view  group        sinks  min    p1     median p99    max    spread
    max   all           15539 4.729  4.748  4.839  5.001  5.097  0.368
    max   columns         973 4.798  4.836  4.968  5.094  5.097  0.298
    max   logic         14566 4.729  4.748  4.836  4.947  5.032  0.303
    nom   all           15539 4.505  4.518  4.629  4.857  4.950  0.445
    nom   columns         973 4.576  4.606  4.821  4.947  4.950  0.374
    nom   logic         14566 4.505  4.518  4.626  4.745  4.868  0.362

The columns are the sinks west of the macro columns' east edge (x < 1,480 um): the read
registers on the macro faces, the stream registers and the SRAM clock pins. They are 6% of the
sinks and came out 0.13 ns later than the rest at maximum RC (0.19 ns at nominal RC). The spread
is not a matter of RC corner: at nominal RC it is wider still.

The latest sinks, the chip and channel stream registers at about (350, 120) um below macro
``u_rx0``, hang on a branch of 14 cells. Six of its nets are 517 to 1,405 um long, and two of them the
router led round macro ``u_rx0``: ``clknet_6_0_0_clk`` joins the channel above ``u_rx0`` to the
strip below it through the column gap (1,137 um), and ``clknet_12_2__f_clk`` has four leaves on
both sides of ``u_rx0`` and runs round it by the west edge (1,405 um for 538 um of half
perimeter). The macros' met1 to met3 obstructions and their met4 supply pins close every clock
layer north to south, so the builder's geometric clusters, drawn across a macro, become such
detours. The detours run in the channels beside the read-data wires, and their wire capacitance
came out well above the estimate:

.. list-table:: Wire capacitance of clk nets, fF
   :header-rows: 1

   * - net
     - routed length
     - estimate
     - nominal RC
     - maximum RC
   * - ``clknet_3_0_0_clk`` (column branch)
     - 958 um
     - 90.1
     - 168.5
     - 171.9
   * - ``clknet_12_2__f_clk`` (column branch)
     - 1,405 um
     - 128.2
     - 235.6
     - 249.9
   * - ``clknet_4_1_0_clk`` (logic branch)
     - 566 um
     - 66.1
     - 96.7
     - 107.9
   * - ``clknet_0_clk`` (trunk)
     - 864 um
     - 106.7
     - 128.0
     - 139.0

The same placement estimate, taken on the clock-tree stage's layout, gave 0.188 ns over all sinks,
with the column sinks' median 9 ps from the rest. Taken on the routed layout, after the route
stage's round on the global routes and its timing repair, it puts them 0.16 ns behind. That round
read 283.3 ps on the global routes and brought it to 260.5 ps.

Attempts
--------

Each attempt was built from the placed database of the S4 netlist and measured by the targets
check on its routed layout.

.. list-table:: clk spread at ss with maximum RC (targets check)
   :header-rows: 1

   * - attempt
     - change
     - spread
   * - r012
     - committed flow
     - 0.368 ns
   * - K
     - routed tree evened out by the builder on an extraction with the maximum RC rules, with
       the fill cells placed after it so that the rows had room
     - no change: the builder's routed round read 321.5 ps and changed no cell, judged by skew
       alone and again without timing, over four rounds
   * - M
     - the tree's nets above the leaves on met4 and met5, which no signal uses
     - 0.499 ns
   * - P
     - a non-default rule on every level but the register nets (``-apply_ndr full``)
     - 0.428 ns
   * - N
     - the column sinks 0.13 ns early by latency that the builder builds as skew
     - 0.547 ns
   * - R
     - one root per macro channel for the column sinks (below)
     - 0.228 ns, and 0.237 ns as committed

In M the router fought the met5 straps (7,911 violations in its first pass, cleared in the
end), and the route stage's round on the global routes read 304.6 ps and left 294.2 ps. In N the builder reported no skew on purpose
and the columns stayed 0.08 ns late, with a wider spread among them and 0.65 ns more
insertion delay.

Fix
---

Commit b020b17 splits the column sinks before the tree is built. The channels are the gaps
below the first macro row, between the rows and above the last row. Every sink of ``clk`` west of
the columns' east edge and its halo goes to the channel nearest to it in y, and each channel gets
a ``clkbuf_16`` root (``clkroot_channel_0`` to ``_4``, 420, 121, 160, 203 and 66 sinks) in the
middle of its sinks' span, under ``set_dont_touch``. The builder then builds a subtree behind each
root within its channel and balances it against the rest of the tree, so no branch below a root
crosses a macro, and the main tree reaches each channel once. R and the committed flow differ only
in the order in which the roots are made and in the rounding of their x, which moves the figure
by 9 ps.

Before and after
----------------

.. list-table:: clk tree of the S4 netlist, r012 layout and the layout of commit b020b17
   :header-rows: 1

   * - figure
     - r012
     - b020b17
   * - spread at ss, maximum RC (targets check)
     - 0.368 ns
     - 0.237 ns
   * - arrivals at ss, maximum RC
     - 4.729 to 5.097 ns
     - 4.230 to 4.467 ns
   * - builder's estimate after the tree
     - 4.260 to 4.431 ns, 170.9 ps
     - 3.761 to 3.891 ns, 130.3 ps
   * - builder's estimate on the global routes, after its round
     - 260.5 ps
     - 227.8 ps
   * - clock buffers by the builder
     - 1,796
     - 1,536 and 5 channel roots
   * - tree depth
     - 12 to 16
     - 9 to 14

Sign-off
--------

The record was renewed for this layout by ``signoff run --only placement,routing,power,slack,
exceptions,constrained,sdc,clocks,goals --record`` on both revisions in the working build of
commit b020b17 (``frozen`` added for the ECO revision). Every check passed but ``goals``, which
failed because a partial run measures no ``bench_slot_cycles``. The base's worst setup path at ss is
the reciprocal unit's carry chain from ``divisor_q[1]`` to ``remainder_q[15]``, launched and
captured on two leaves of one branch, at +1.377 ns, 0.62 ns below r012's worst (+1.998 ns). Hold at
ff rose to +0.085 ns (+0.068 ns). Sign-off's ``clock_skew_ns``, with its
derates, is 0.246 ns (0.375 ns before), the port skew 0.079 ns and the clock slew at tt 132 ps.
``make checks`` passed 5 of 5 on this layout. Run r015 is the release run of the commit that
renews the record.

Other placement draws
---------------------

The flow pins its placement, and the figure above is that of its own draw: with the channel roots, the
placement at 6 or 4 threads in place of 8 gave the same spread and slacks, and so did global
placement with the placer's random seed at 1. Seeds 2 and 3 gave other draws. On each draw the
channel roots lower the spread, but on two of the three it stays above the bound.

.. list-table:: clk spread at ss with maximum RC (targets check) by placement draw
   :header-rows: 1

   * - draw
     - flow of r012
     - channel roots
   * - the flow's own
     - 0.368 ns
     - 0.237 ns
   * - seed 2
     - 0.625 ns
     - 0.430 ns
   * - seed 3
     - 0.424 ns
     - 0.347 ns

On seed 2 the column sinks as a group came out 0.17 ns later than the rest (median), with 0.271
ns among themselves. The main tree reaches ``clkroot_channel_0`` down the column gap at 3.207 ns,
and the channel's subtree adds four more levels. On seed 3 the latest sink is the ``clk1`` pin of
``u_est1`` at (44.2, 1,854.6) um, on the west side of the macro midway between two channels,
which a leaf of the north channel reaches by a single long wire. Branches in the channels and in
the column gap still come out later than the builder's estimate, so the roots remove the detours
round macros but not that error. A non-default rule on every net below the roots gave 0.317, 0.342 and 0.298 ns on the three
draws, narrower over the draws but above the bound on each, and was not kept. Leaving the 16
SRAM clock pins on the main tree, with the registers alone under the roots, gave 0.371, 0.385
and 0.515 ns (0.365, 0.303 and 0.508 ns with the rule), so the pins stay with their channels. A root for each column half of each channel (10 roots) gave
0.344, 0.372 and 0.363 ns, and the builder's bound at 0.10 ns in place of 0.15 ns left all three
figures as they were.

What was not checked
--------------------

The spread meets the bound on the flow's draw only. A netlist or flow change that moves the
placement can take it over the bound again, as seeds 2 and 3 show. The roots' channels and the
column gap were not given estimates of their own, and the SRAM clock pins on the macros' sides
were not given roots of their own.
