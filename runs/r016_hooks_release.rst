r016: router hooks, and the release run of commit 8b3480b
=========================================================

The layout scripts had called four of the router's own commands and options directly (the estimate
rules, the bounded tree builder with its second round, the round on the global routes and the ECO
repair's options), and the hand-off wrote both modes' constraints from one session with an option
of its own. Commits e7e59bf, 6aaf601, f8e968c and 119ce4f move them into procs of
``tools/pnr_hooks.tcl``, which ``tools/pnr.mk`` loads through ``FLOW_HOOKS``. The scripts call a
proc where the file defines it and OpenROAD's stock command otherwise, and each mode's hand-off
constraints are written in a session of their own. Commit 7d09b11 changes comments in the
constraints only.

Rebuilt layout
--------------

The working build was rebuilt from synthesis to the hand-off views after these commits. Every
output came out byte for byte as in run r015:

.. list-table::
   :header-rows: 1

   * - file
     - MD5 (first 12 digits)
   * - ``build/syn/bcd.v``
     - ``7f3b905c0b2e``
   * - ``build/pnr/final.def``
     - ``287276b51619``
   * - ``build/eco/final.def``
     - ``3a8b42e0cb7b``

The hand-off views of both revisions (LEF, netlists, constraints of both modes and the three
timing models) compared equal with ``cmp`` to those built before the change.

Release run
-----------

Run r016 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8b3480b (tag
``v1.1``) with an empty build folder, from 03:07 to 05:06 (119 minutes). Both final DEFs have the
MD5 of r015's (base ``287276b5...``, ECO revision ``3a8b42e0...``), and every figure of both
sign-off reports (86 and 92) equals r015's but the RTL simulation's run time.

::

    PASS  drc          3 of 3 items passed, 3005 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 520 s
    PASS  drc          3 of 3 items passed, 2839 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

    pass  targets     7 passed, 0 failed (build/checks/targets.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)
    checks: 5 passed, 0 failed

``make signoff`` exited 0. The hand-off check failed on each of its three planted faults, and the
timing models' clock-to-output at ``scan_out[0]`` read 7.400, 3.928 and 2.546 ns at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, ss
     - +1.377 ns
     - +0.822 ns
   * - hold slack, ff (tt, ss)
     - +0.085 ns (+0.187, +0.389)
     - +0.085 ns
   * - power of the workload, tt
     - 154.2 mW, 64.0 mW in the SRAMs
     - 159.3 mW, 65.4 mW in the SRAMs
   * - IR drop, worse rail
     - 0.304% (5.47 mV)
     - 0.313% (5.63 mV)
   * - ``clock_skew_ns``, port skew, clock slew at tt
     - 0.246 ns, 0.079 ns, 132 ps
     - 0.246 ns
   * - clk spread at ss with maximum RC (targets check)
     - 0.237 ns
     -
   * - ECO change
     -
     - 0 added, removed, resized or moved, 647 nets rerouted by sign-off's count

``make check-faults`` on the working build of the same layout (commit fed9314) caught 5 of 5
planted faults. The project's CI script (``.ci/run``) passed its five steps on a clean clone of
commit fed9314 with an empty home folder, from 05:07 to 05:17.

The targets table of the README also takes these figures of the same run, from sign-off's timing
tables (``timing/func/*/sta.tsv`` and the ``slack`` check) and from the targets and floorplan
checks of ``make checks``::

    ss: slack max setup 0 11.441551 u_bridge.prdata_q[4]$_DFFE_PN0P_/D u_bridge.ret_rdata_q[4]$_DFFE_PP_/Q
    ff: slack min hold 0 0.143786 u_bridge.hold_addr_q[5]$_DFFE_PP_/D apb_paddr[7]
    setup_slack_shift_ss_100C_1v60_ns 22.155334
    hold_slack_shift_ff_n40C_1v95_ns 0.084669
    PASS start_utilization      45.22%, 65539 cells of 879407 um2, macros 2276308 um2, core 6979249 um2 45 +-0.5
    PASS power_grid_layers      met1 followpin 2109, met2 drcfill 61992, met3 drcfill 61992, met4 stripe 646, met5 stripe 170 met4 and met5
    pass  pins_west                    75 ports
    pass  pins_north                   119 ports
    pass  pins_south                   42 ports

The two slack lines are the worst of the ``pclk`` registers, picked from the tables by the clock
of each end's ``sink`` line.

Clock tree on three placement draws
-----------------------------------

The clk arrivals of the committed tree were split by group on the flow's own draw and on global
placement seeds 2 and 3 (``scripts/clock_stages.tcl`` on the targets check's maximum RC SPEF, then
``scripts/clock_groups.py``). The columns are the sinks west of the macro columns' east edge,
which hang under the channel roots.

.. list-table:: clk arrivals at ss with maximum RC, committed tree, ns
   :header-rows: 1

   * - draw
     - all, spread
     - logic, spread
     - columns, spread
     - columns' median after logic's
   * - the flow's own
     - 0.237
     - 0.237
     - 0.154
     - +0.070
   * - seed 2
     - 0.430
     - 0.243
     - 0.271
     - +0.169
   * - seed 3
     - 0.347
     - 0.251
     - 0.269
     - +0.088

The register tree alone spreads 0.237 to 0.251 ns on the three draws, at the bound on each. The
columns add to that on seeds 2 and 3, where their subtrees come out later as a group. The same
script on the clock-tree stage's databases, with the builder's own estimate in place of the SPEF,
shows where the time comes in:

.. list-table:: clock-tree stage estimate against the routed layout (maximum RC), ns
   :header-rows: 1

   * - draw
     - logic spread, estimate
     - logic spread, routed
     - columns after logic, estimate
     - columns after logic, routed
   * - the flow's own
     - 0.151
     - 0.237
     - +0.015
     - +0.070
   * - seed 2
     - 0.150
     - 0.243
     - +0.002
     - +0.169
   * - seed 3
     - 0.190
     - 0.251
     - -0.015
     - +0.088

The builder balances the columns against the logic as its estimate asks, and the routed channel
wires then make them 0.05 to 0.17 ns late. Routing also widens the register tree by 0.06 to 0.09
ns on every draw.

The global routes foresee this only in part. ``scripts/clock_stages.tcl`` with ``GLOBAL_ROUTE``
set times the clock-tree stage's DEF on the route stage's global routes, after the builder's
round there, as the route stage runs them. On the flow's draw the columns lay +0.032 ns after the
logic and on seed 2 +0.054 ns, against +0.070 and +0.169 ns routed, and the spread read 0.199 and
0.204 ns against 0.237 and 0.430 ns. A sink's routed arrival followed its global-route arrival
with a correlation of 0.50 and 0.69. A latency trim of the channel subtrees judged on the global
routes would therefore correct a third to a half of their lateness at most, and was not built. A
trim that acts on the routed tree would need a round of its own on the routed database with an
extraction, like the ECO stage.

One more probe tried to shorten the channel subtrees: each channel root drove leaf buffers
(``clkbuf_16``, at most 24 sinks over at most 150 um of the channel each, kept from the builder),
so that the subtrees were two levels deep below the roots. It gave 0.338, 0.318 and 0.373 ns on the
three draws, with the columns again 0.15 ns behind the logic on the flow's draw and on seed 2,
and the builder's insertion delay up to 0.5 ns longer. It was not kept.

The spread therefore holds the bound on the flow's own draw only, as run r014 found. A tree that
holds it on any draw needs the register tree's routed spread, not only the columns, brought well
below the builder's 0.15 ns bound plus what routing adds. That was not found here.
