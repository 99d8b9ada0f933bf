r013: release run of the S4 netlist
===================================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
3efe729, which holds the record of run r012, with an empty build folder. It synthesized the
netlist, built the base and the ECO revision to GDS, wrote and checked both revisions' hand-off
views and their planted faults, measured the clock insertion delays, ran ``signoff run
signoff/bcd.toml -j 8 --release`` and ``signoff run signoff/bcd_eco.toml -j 8 --release`` one
after the other, and then ``make checks``. It started at 18:38 and ended at 21:44. The final DEF
of the base and that of the ECO revision have the same MD5 as in runs r011 and r012
(``6046a1ca...`` and ``f7097c5c...``).

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 4504 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 972 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4620 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars compare every recorded figure with ``runs/signoff.csv``, which r012 wrote
(``record``). The base's figures equal r012's to the last digit: setup +1.998 ns at ss, hold
+0.068 ns at ff, 153.5 mW, 65,538 cells, 41,961 cycles for the workload's slot.
The ECO revision's equal r012's as well: setup +1.444 ns at ss at 13.333 ns, hold +0.068 ns at
ff, 158.5 mW, IR drop 0.312% on the worse rail. ``frozen`` found no change to logic, ports, pins,
pin order, outline, clock tree, met5 or via4; the round added, removed, resized and moved no
cell (``eco_change_pct`` 0, at most 3), and 694 nets were rerouted by its antenna repair, as in
r012. Both runs gave clk spread 0.375 ns by sign-off's ``clock_skew_ns``.

Own checks
----------

``make checks`` ended the run with 4 passed and 1 failed, as in r012::

    pass  scan-shift  20 passed, 0 failed (build/checks/scan-shift.log)
    pass  xcheck      1 passed, 0 failed (build/checks/xcheck.log)
    FAIL  targets     6 passed, 1 failed (build/checks/targets.log)
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def (build/checks/floorplan.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)

The targets check failed on the clk spread alone (0.368 ns at ss with maximum RC, against the
specification's 0.25 ns), which ``signoff/pending`` lists as ``clock-skew``, so ``make signoff``
ended with exit 1 although both sign-off verdicts were SIGNOFF PASS under the release bars. The
pending row ``symbol-21`` (the bench's ``symbol_21`` run) is a project row that the release bars
do not judge; it stays open.

Not run
-------

``make bench-faults``, ``make bench-lanes`` and ``make check-faults`` are not steps of ``make
signoff``. They ran on the same RTL, testbench and layout in run r011.
