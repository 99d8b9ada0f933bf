r023: where routing adds to the clk tree, five attempts, and the ECO revision's release bars
============================================================================================

Run r022 left the clk arrival spread at 0.300 ns at ss with maximum RC (targets check), against
the specification's 0.25 ns, with the 66 sinks of the channel above the last macro row latest.
This run measured where the routed tree departs from the estimate on that layout, tried five
changes aimed at what it found, each built from the r022 placement and judged by the targets
check on its routed layout, and ran the release bars on the ECO revision of r022.

Where the routed tree departs from the estimate
-----------------------------------------------

Inputs: the r022 build (clean checkout of commit 6f15ddb). ``scripts/clock_stages.tcl`` gave two
views of the tree: the routed one, from the final DEF with the targets check's maximum RC SPEF,
and the estimate, with ``GLOBAL_ROUTE=1`` on the clock-tree stage's DEF, which redoes the global
routes and the builder's round on them as the route stage runs them (its tree differs from the
routed one in 111 of 1,863 clock cells, since the route stage's timing repair comes after the
round). ``scripts/clock_wires.tcl`` took the routed length of each clock net from the final DEF,
and ``scripts/clock_growth.py`` compared the views (both added in this run; the script exits 1 on
a table without its columns, as it did on a wire table cut to two columns)::

    group              sinks  routed min  max    spread  estimate min  max    spread
    clkroot_channel_0     422  4.210  4.333  0.123   3.879  3.960  0.081
    clkroot_channel_1     123  4.196  4.319  0.123   3.925  3.977  0.051
    clkroot_channel_2     154  4.220  4.336  0.115   3.910  3.989  0.079
    clkroot_channel_3     203  4.239  4.330  0.092   3.904  3.991  0.087
    clkroot_channel_4      66  4.380  4.432  0.052   3.891  3.955  0.064
    main tree           14780  4.133  4.370  0.236   3.821  4.014  0.193
    all                 15748  4.133  4.432  0.299   3.821  4.014  0.193

    growth from estimate to routed: min 0.226 median 0.325 max 0.517 sd 0.035 ns
    earliest 200 sinks: routed 4.133 to 4.146 ns, mean growth 0.297 ns
    latest 200 sinks: routed 4.357 to 4.432 ns, mean growth 0.406 ns
    correlation of the growth with the sum of squared wire lengths (mm2) on the path: 0.39

The spread is the estimate's 0.193 ns and about 0.11 ns more of growth at the late end than at the
early end. On the estimate the channel 4 subtree lies inside the rest (3.891 to 3.955 ns); routed,
it is the latest group. The stages above the latest sink, an SRAM clock pin of that channel
(input arrival routed and estimated, input slew routed and estimated, and the routed length of
the net that the cell drives)::

    clkbuf_leaf_4_clknet_channel_4   clkinv_16   1106.8  2290.2 4.287/3.794  0.172/0.157    349
    clkbuf_2_3__f_clknet_channel_4   clkbuf_8    1176.7  2284.8 3.829/3.402  0.361/0.248     70
    clkbuf_0_clknet_channel_4        clkinv_8     843.2  2328.3 3.493/3.155  0.080/0.079    860
    clkroot_channel_4                clkbuf_16    811.0  2298.4 3.263/2.927  0.057/0.055     55
    clkbuf_leaf_8_clk                clkbuf_16    805.0  2295.7 2.899/2.594  0.443/0.365      4
    clkbuf_leaf_0_clk                clkbuf_16   1502.4  2069.9 2.375/2.132  0.062/0.060   1527
    clkbuf_5_2__f_clk                clkbuf_16   1500.1  2108.0 2.057/1.831  0.306/0.268     44
    clkbuf_4_1_0_clk                 clkbuf_16   1835.9  1746.2 1.507/1.348  0.358/0.274   1133
    clkbuf_3_0_0_clk                 clkinv_16   1628.9  1134.2 1.161/1.062  0.151/0.142   1892
    clkbuf_2_0_0_clk                 clkinv_16   1672.1  1226.7 0.945/0.865  0.200/0.166    245
    clkbuf_1_0_0_clk                 clkinv_16   1814.2  1784.3 0.652/0.613  0.288/0.243    699
    clkbuf_0_clk                     clkinv_8    2030.4  2325.6 0.250/0.253  0.344/0.347    760

The path to the channel runs through four nets of 0.86 to 1.89 mm, and the slews at their ends
are 0.07 to 0.11 ns sharper on the estimate than routed (0.443 against 0.365 ns into
``clkbuf_leaf_8_clk``, 0.361 against 0.248 ns into the channel's second level, where a
``clkinv_8`` drives 860 um). The earliest sink's path has one net over 1 mm (1,421 um) and its
slews grow by 0.01 to 0.06 ns. The long nets route at their half perimeter (``clknet_leaf_0_clk``
1,527 um for 1,513 um, ``clknet_0_clknet_channel_4`` 860 for 847, ``clknet_4_1_0_clk`` 1,133 for
1,106), so the growth is not a detour: it is the resistance and capacitance of long wires at the
maximum RC corner, which the estimate with the kit's nominal rules does not see. Of the 1,863
routed clock nets, 109 are longer than 600 um and 23 longer than 1 mm. The builder uses such wires
on purpose: in attempt B the router reported that buffers pay for themselves on clock wires only
beyond 2,596 um.

Attempts
--------

Each attempt rebuilt the clock-tree, route and final stages of a copy of the r022 build (8
threads, the flow's count) from its placed database, with one change to the committed scripts,
and was measured by ``make own-targets`` with a folder of its own. The builder's figures are its
own report at the clock-tree stage (its skew over the register tree, on estimated wires).

.. list-table:: clk spread at ss with maximum RC (targets check) on the r022 placement
   :header-rows: 1

   * - attempt
     - change
     - builder at the clock-tree stage
     - spread
   * - r022
     - committed flow
     - 1,709 buffers, 3.694 to 3.841 ns, skew 147.2 ps
     - 0.300 ns
   * - A
     - no tree wire longer than 600 um (``-distance_between_buffers 600``), so that no path
       carries the millimetre-long nets whose ends grew most above
     - 1,175 buffers, 4.283 to 4.430 ns, skew 147.4 ps
     - 0.351 ns
   * - B
     - the committed tree, then the clock nets over 600 um buffered (``repair_clock_nets
       -max_wire_length 600``) and the tree evened out again
     - 24 buffers in 16 nets; the builder's skew rose to 1,006 ps and its round left 820 ps
     - 0.980 ns
   * - C
     - strong cells only (``clkbuf_16`` and ``clkinv_16``), so that each driver's resistance, which
       multiplies the growth of its wire's capacitance, is halved
     - 1,082 buffers, 3.842 to 4.067 ns, skew 225.3 ps (over its bound)
     - 0.298 ns
   * - D
     - the builder's bound at 0.10 ns in place of 0.15, since the estimate has to be about 0.11 ns
       inside the specification's 0.25 ns
     - the same tree as r022 (147.2 ps): the builder does not come below it on this placement
     - 0.300 ns
   * - E
     - no non-default rule on the upper clock nets (``-apply_ndr none``), so that every clock net
       is the plain wire that the estimate assumes
     - 147.2 ps; the route stage's round on the global routes was undone (250.7 ps)
     - 0.409 ns

A shortened the wires but built a different tree with 0.6 ns more insertion delay, whose spread grew
as much. B broke the balance that the builder had made, and its round could not restore it. C gave
fewer, stronger cells, and the builder could not balance them within its bound; the routed spread
came out 2 ps under r022's, with the builder's own figure over its bound, and it was not kept (its
clock power was not measured). D showed that 147 ps is the builder's floor on this placement. E was
worse. None was kept, and the committed flow is unchanged.

What limits the spread
----------------------

On the r022 placement the builder balances the tree to about 0.15 ns on estimated wires and not
better, and routing at maximum RC adds 0.23 to 0.52 ns to the arrivals, about 0.11 ns more at the
late end than at the early end, on paths through wires of a millimetre and more. Shortening those
wires (A, B), strengthening their drivers (C) or removing their non-default rule (E) changes the
builder's balance by more than it gains at maximum RC. With attempts r007, r014 and r018 on the
previous netlist, eight attempts are on record. The ``clock-skew`` row stays in
``signoff/pending`` with 0.300 ns. A tree that holds 0.25 ns would need the builder to balance on
wires extracted at the corner of the measurement, which its estimate does not offer (estimates with
the maximum RC rules, run r007, were worse), or a balancing round on the routed tree that changes
cells, which no round on record did (runs r007, r014 and r018).

Release bars on the ECO revision
--------------------------------

``signoff run signoff/bcd_eco.toml --release -j 6`` on the r022 build, from a clone of commit
cc7e184, which holds the ECO revision's record rows of r022, from 18:46 to 19:29, with no other
sign-off run beside it (the layout attempts above ran beside it, at 8 threads)::

    PASS  frozen       8 of 8 items passed, 541 s
    PASS  drc          3 of 3 items passed, 2536 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=160.15 period_ns=13.333 setup_slack_ns=0.97387 hold_slack_ns=0.089559 ... eco_change_pct=0
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed too. The run wrote its logs into the build's ``signoff/bcd_eco`` folder,
in place of those of the record run, whose figures are in ``runs/signoff.csv`` and run r022. Both
revisions of the loop-rule netlist have now passed the release bars on the build of run r022.

Not run
-------

The five attempts were not signed off, and their setup and hold were read only from the flow's
own reports. No attempt changed the placement. The estimate view is the global-route one that
``clock_stages.tcl`` rebuilds, not the route stage's own database.
