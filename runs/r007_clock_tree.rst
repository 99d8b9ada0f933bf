r007: clk tree rebuilt at its causes
====================================

In r006 the clk registers arrived 4.027 to 4.508 ns after the pin at ss without derates, a spread
of 0.481 ns against the specification's 0.25 ns, and sign-off's slow corner with maximum RC gave
4.338 to 4.832 ns (``clock_skew_ns`` 0.493). The tree had 12 to 15 levels and 2,083 buffers for
15,230 sinks. Setup and hold were met at every corner with it, so the miss was the project's own
target alone (``make checks``, ``targets``).

Diagnosis
---------

The arrivals were written by sink, with the buffers above each sink and its leaf and branch
(``scripts/clock_arrivals.tcl``), on the r006 layout and on rebuilds of its clock-tree stage.

* The builder balanced the register tree to 56 ps. The 16 SRAM clock pins were then grafted onto
  it, and ``repair_clock_nets`` buffered the long grafted nets. That put the builder's own
  estimate at 973 ps, and balancing again brought it back to 193 ps only.
* The clk pin sat at the south-west corner, about 2 mm (Manhattan) from the centroid of the
  registers. The trunk was a tree of 12 binary levels of about 0.3 ns each before the first
  branch reached a register.
* The builder judged its branches with the placement estimate of the platform's wire values
  (met3). The extraction of the routed layout was 0.42 to 0.88 ns faster on the branches, and
  most on the long branches to the west macro columns, so those registers came out early.
* The tree used ``buf_1``, ``buf_2`` and ``buf_6`` cells on long channel wires. Their delay is set
  by the wire, which moves most between the RC corners.

Fix
---

Commit af1bcd9 builds the tree once with every sink in it from the start and changes its trunk:

* The SRAM clock pins are sinks of the register tree. Their view has no internal clock delay, so
  each is balanced at its pin like a register, and nothing is grafted on after balancing.
* clk enters on the north edge at x = 2,034 um, above the registers' centroid (see the floorplan
  document). The streams stay on the west edge and the results and APB on the north.
* Estimates follow the extraction rules from the clock-tree stage on, so the builder sees the
  wires that the routed layout will have.
* The tree takes ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and ``clkinv_16`` only.
* The builder's bound is 0.15 ns, tighter than the target, since routing adds to its estimate,
  and the tree is evened out again on its global routes before detailed routing.

Commit aa45d4b has the targets check measure the spread as sign-off's slow corner does: at ss
with the kit's maximum RC rules, over the registers and the SRAM clock pins.

Attempts
--------

Each attempt was judged at the clock-tree stage on estimated wires and then routed. The attempts
below ran on the frozen netlist, and J-b with 6 placement threads where the flow uses 8. Nominal
is the router's extraction with the platform's rules, and maximum RC that of the targets check.

.. list-table:: clk arrival spread at ss without derates, routed layouts
   :header-rows: 1

   * - attempt
     - change
     - nominal
     - maximum RC
   * - r006
     - SRAM pins grafted after balancing, pin at the south-west corner
     - 0.481
     - 0.493
   * - A
     - SRAM pins sinks from the start
     - 0.540
     -
   * - B
     - A with the pin on the north edge
     - 0.384
     -
   * - C
     - B with estimates from the extraction rules
     - 0.345
     -
   * - E
     - C with the builder's bound at 0.15 ns
     - 0.241
     -
   * - G
     - E evened out again on the global routes
     - 0.218
     - 0.366
   * - H
     - G with estimates from the maximum RC rules
     - 0.236
     - 0.356
   * - J-b
     - G with strong clock cells only
     - 0.183
     - 0.215
   * - af1bcd9
     - J-b at 8 placement threads, the committed flow
     - 0.202
     - 0.271

Dropped: buffers at most 150 um apart (insertion delay 6.5 ns), H with strong cells only (0.392
at maximum RC), strong cells with maximum RC estimates (0.462), sink clusters at most 50 um across
(0.436), a non-default rule on every clock net (0.309), buffers at most 300 um apart (0.316), and
evening out the routed tree (undone by a legalization failure or no gain).

The committed flow on the netlist of the S3 change (64,938 standard cells, run r008) gave 0.304
ns at maximum RC, 5.376 to 5.680 ns after the pin. Two further attempts on that netlist judged the
tree at maximum RC where the flow judges it at nominal:

.. list-table:: Attempts on the S3 netlist, clk spread at ss with maximum RC
   :header-rows: 1

   * - attempt
     - change
     - maximum RC
   * - committed flow
     - as af1bcd9
     - 0.304
   * - X1
     - global-route evening out judged with the maximum RC rules in place of the nominal
     - 0.358
   * - X2
     - the committed flow, then the routed tree evened out on the maximum RC extraction
     - 0.304

In X1 the builder's round on the global routes judged at maximum RC (237.5 ps before it) made
the tree worse (246.7 ps) and was undone, so the tree kept its clock-tree stage form, and the
routed spread rose to 0.358 ns. The flow's round at nominal RC therefore gains 0.054 ns at maximum
RC too. In X2 the routed round read 315.9 ps on the maximum RC extraction, and its changes were
undone when legalization found no room for them, so the layout is the committed one.
Neither was kept.

Before and after
----------------

.. list-table:: clk tree of r006 and of the released layout (run r009)
   :header-rows: 1

   * - figure
     - r006
     - r009
   * - spread at ss, maximum RC, targets check
     - 0.493 ns
     - 0.304 ns
   * - ``clock_skew_ns`` of sign-off, ss
     - 0.493 ns
     - 0.298 ns
   * - mean latency at the registers, ss (sign-off)
     - 4.622 ns
     - 5.471 ns
   * - clock buffers by the builder
     - 2,083
     - 1,526
   * - port skew, ss (sign-off, at most 0.5 ns)
     - 0.147 ns
     - 0.173 ns
   * - clock slew at tt (sign-off, at most 150 ps)
     - 106 ps
     - 142 ps
   * - clock network power of the workload, tt
     - 23.9 mW
     - 23.7 mW
   * - worst hold slack, ff (sign-off)
     - +0.087 ns
     - +0.112 ns

The spread fell by 0.19 ns. The insertion delay rose by 0.85 ns, and H with strong cells
alone had reached 5.1 ns as well. The port budgets follow it, since they
count from the mean arrival. The clock slew at tt rose to 142 ps, within its limit.

What limits it
--------------

On the committed flow's layout of the S3 netlist, 98% of the sinks lie within 5.391 to 5.590 ns,
0.2 ns. The 85 sinks more than 0.25 ns after the earliest sit on nine leaves in the south-west:
the read registers of ``u_est0`` and ``u_rx1`` along the channel at y = 1,126 to 1,238 um, bank
0's read registers, the channel stream's registers by the west pins, and two leaves of two and
three registers whose wires span 250 to 300 um. They are 2.5 to 3 mm of wire from the pin, and
their branches are wire-dominated, so they slow more at maximum RC than the builder's estimate.
The earliest sinks are the leaves next to the pin. The builder reports its own tree at 118 ps
and expects routing to add up to 190 ps, which is what the routed layout shows. The
figure also moves by 0.05 to 0.1 ns with the placement draw (J-b against af1bcd9).

Attempt J-b met the bound at maximum RC (0.215 ns) on one placement draw, but the same scripts
at the flow's pinned 8 placement threads gave 0.271 ns, and on the S3 netlist 0.304 ns. Choosing
a draw for its figure fixes no cause, so the thread count stayed. The attempts aimed at the causes
above (sinks from the start, the trunk, the estimates, the cells, and the judging corner in X1 and
X2) leave the spread of the released layout above 0.25 ns at maximum RC, so ``clock-skew`` stays
in ``signoff/pending`` with its figure, 0.304 ns.

On the S4 netlist the same flow gave 0.368 ns. Run r014 traced it to branches drawn across macros
and brought it to 0.237 ns with a root per macro channel.
