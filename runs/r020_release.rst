r020: release run of commit 638aeca
===================================

Commits after release 1.1 (tag ``v1.1``, run r016) changed three steps of ``make signoff``: the
hand-off SPEFs come from OpenROAD's extraction with the kit's via resistances (run r019, commits
a99940e and df9a887), the targets check of ``make checks`` reads the same via resistances (commit
a99940e, clk spread 0.246 ns where it read 0.237), and the floorplan check runs through the
router, as ``make check-floorplan`` does (commit 7ac1d42). Commit ee8cbae renamed a proc and a
variable in the ECO, placement and scan scripts, and its rebuild gave the same outputs byte for
byte. The rest changed documents, comments, the clock diagnostic scripts and the model's sweep
study (runs r017 and r018). This run is the release run of those steps.

Run
---

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 638aeca, with its build
folder a link to an empty folder under ``/var/cache``, on a machine that had never built the
project, from 06:47 to 08:28 UTC (101 minutes; r016 took 119). Synthesis, layout, the ECO round
and both revisions' hand-off views took the first 13 minutes, and each sign-off's ``drc`` check
most of the rest (2,372 s for the base and 2,291 s for the ECO revision). The log has no error
line of make, which make writes when a recipe fails. The exit status itself was not captured.

Results
-------

The netlist, the base's final DEF and the ECO revision's final DEF have the MD5 of r015's and
r016's:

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

Verdicts, as the log gives them::

    PASS  drc          3 of 3 items passed, 2372 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 536 s
    PASS  drc          3 of 3 items passed, 2291 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

    pass  scan-shift  20 passed, 0 failed (build/checks/scan-shift.log)
    pass  xcheck      1 passed, 0 failed (build/checks/xcheck.log)
    pass  targets     7 passed, 0 failed (build/checks/targets.log)
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def (build/checks/floorplan.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)
    checks: 5 passed, 0 failed

Both ``record`` checks compared the recorded figures (14 for the base, 15 for the ECO revision)
with ``runs/signoff.csv`` within their tolerance and passed. The figures below were read from the
two reports (86 and 92 figures) and compared by hand with those that the README, the integration
notes and run r016 quote, and they are equal. The RTL simulation's run time (14.278 s and 14.89
s) was not compared, since r016 records no value for it:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO revision
   * - setup slack, ``func`` at ss (ns)
     - +1.377 (``1.376552``)
     - +0.822 (``0.821553``)
   * - hold slack, ``func`` at ff (ns)
     - +0.085 (``0.084669``)
     - +0.085 (``0.084701``)
   * - ``clock_skew_ns``
     - 0.246
     - 0.246
   * - ``port_skew_ns``
     - 0.079
     - 0.079
   * - ``clock_slew_ps``
     - 131.6
     - 131.7
   * - mean clk arrival at ss, tt, ff (ns)
     - 4.317, 2.406, 1.622
     - 4.317, 2.406, 1.622
   * - ``power_mw`` (workload, tt)
     - 154.2
     - 159.3
   * - ``ir_drop_pct``
     - 0.304
     - 0.313
   * - ``eco_change_pct``, ``nets_rerouted``
     - not applicable
     - 0, 647

The targets check read a clk spread of 0.246 ns over 15,523 registers and 16 memory pins, and
0.006 ns for ``pclk``. The lines behind the README's other figures, from the base's timing tables
(``timing/func/*/sta.tsv``) and the checks of ``make checks``::

    ss: slack max setup 0 11.441551 u_bridge.prdata_q[4]$_DFFE_PN0P_/D u_bridge.ret_rdata_q[4]$_DFFE_PP_/Q
    ff: slack min hold 0 0.143786 u_bridge.hold_addr_q[5]$_DFFE_PP_/D apb_paddr[7]
    ss: slack max output setup 1 3.810034 scan_out[0] u_bank0.rdata1_q[1]$_DFFE_PP_/Q
    PASS start_utilization      45.22%, 65539 cells of 879407 um2, macros 2276308 um2, core 6979249 um2 45 +-0.5
    INFO clk_insertion          4.231 to 4.477 ns
    PASS keepout_signal_wires   0 on met1 to met4
    pass  pins_west                    75 ports
    pass  pins_north                   119 ports
    pass  pins_south                   42 ports

Hand-off views
--------------

Both revisions' hand-off checks passed, with the figures of run r019: ``func`` periods of 13.888
and 13.333 ns, ``shift`` 50 ns, the keep-out open on every layer below met5 and covered 93.1% on
met5 where the straps cross it, and model clock-to-output at ``scan_out[0]`` of 7.565, 4.112 and
2.672 ns at ss, tt and ff (5.538, 3.008 and 1.971 ns at ``res_valid``). The base's hand-off check
failed on each of its three planted faults (missing and empty views, an obstruction in the
keep-out, the ECO period in the base's constraints). Each corner's timing model is written in a
session that loads that corner's library alone.

The project's checks on planted faults
--------------------------------------

After the run, ``make check-faults`` in the same clone and build folder failed each of the five
checks on its planted fault (``check-faults: 5 passed, 0 failed``, exit 0): scan shift on a
planted ``scan_chain.v``, the four-state run on a planted ``bcd_result.sv``, the targets check on
planted copies of the scan and final DEFs, the floorplan check on a planted placed DEF, and the
bound checker on a planted ``bcd_reduce.sv``.

Not run
-------

``signoff/pending`` still lists ``symbol-21``, and the bench's ``symbol_21`` run, which sign-off's
bench list does not hold, was not run here. Run r021 ran ``make bench`` after it at commit 5d29e7a,
with the same RTL, and it failed on the same slot as in runs r011 and r017.
The placement seeds of runs r014 and r018 were not rebuilt.
