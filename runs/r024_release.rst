r024: both revisions of the loop-rule netlist under the release bars from a clean checkout
========================================================================================

Run r022 built the loop-rule netlist from a clean checkout and renewed the record, but its ECO
revision's sign-off inside ``make signoff`` was killed for lack of memory and run again by hand,
and the release bars ran on each revision separately (runs r022 and r023). This run takes both
revisions through the release bars in one ``make signoff`` from a clean checkout.

Run
---

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit 1bae319, with ``build/`` a
link to an empty folder, from 19:47 to 21:17, with no other sign-off run on the machine (the CI
run below and the bench runs of the bound checker ran beside it). Synthesis, layout, the ECO round,
the hand-off views and the clock insertion tables were built again from nothing.

The synthesized netlist and the final DEFs of both revisions are byte for byte those of run r022
(same SHA-256). Sign-off's verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2408 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_slot_cycles=44082 synth_cells=66627 ... power_mw=155.06 period_ns=13.888 setup_slack_ns=1.5294 hold_slack_ns=0.089566 ...
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 516 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=160.15 period_ns=13.333 setup_slack_ns=0.97387 hold_slack_ns=0.089559 ... eco_change_pct=0
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

Every check of both passed, and every figure equals the record of run r022. ``make checks`` at the
end::

    pass  scan-shift  20 passed, 0 failed (build/checks/scan-shift.log)
    pass  xcheck      1 passed, 0 failed (build/checks/xcheck.log)
    FAIL  targets     6 passed, 1 failed (build/checks/targets.log)
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def (build/checks/floorplan.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)
    checks: 4 passed, 1 failed

The targets check failed on the clk spread only (``FAIL clk_skew 0.300 ns over 15732 registers and
16 memory pins``), as in runs r022 and r023, and ``make signoff`` exited 2 for it. ``make
check-faults`` on the same build, from 21:23 to 21:34, passed 5 of 5: each own check failed on its
planted fault.

CI
--

``.ci/run`` from a clone of commit 1bae319 with an empty HOME, beside the run above: 5 passed, 0
failed, in 7 minutes 48 seconds.

The settle-condition mutant
---------------------------

Sign-off's mutation check reports one survivor on this netlist, the response builder's settle
condition stuck at 1 (runs r022 and r024). Commit 1bab503 adds a bound checker,
``a_candidates_once``: from the builder's start to the next, the candidate set and the slot scale
change at most once (specification, Shift selection and scale). The mutant makes the builder take
them in every cycle of the shift scan. Planted as ``tests/faults/bench_settle_always.sed``, it
fails the workload run::

    %Error: bcd_bind.sv:259: Assertion failed in bcd_tb.dut.u_engine.u_builder.u_candidates_check.a_candidates_once: a_candidates_once: the candidate set or the slot scale changed 2 times in one slot, now 3333 and RS 0

The bench's own checks pass on that run, because nothing reads the set before the scan ends, so a
fault caught by a bound assertion now counts by the assertion's error line, which fails the run as
the bench's run script judges it. ``make bench-faults`` at commit 1bab503 passed 14 of 14, and
``make bench`` 11 of 11 with the checker in every run. The bound check of ``make checks`` now also
asks for the checker's count in each run: it passed 9 of 9 at commit 1bab503, and failed in every
run on a copy of the bench without the checker's ``bind``. Sign-off's mutation check runs the
sign-off bench, which holds no bound checker, so sign-off still reports the mutant as surviving.
The release run's checkout (commit 1bae319) predates the checker, so its ``make checks`` ran the
bound check without it.

Release
-------

Commit 1bae319 is release 1.3 (tag ``v1.3``): both revisions of the loop-rule netlist pass sign-off
under the release bars, and the own checks pass but for the clk spread, which stays in
``signoff/pending`` under ``clock-skew`` after the eight attempts on record (run r023).
