r010: release 1.0
=================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
8ab335f (tag ``v1.0``) with an empty build folder. It synthesized the netlist, built the base and
the ECO revision to GDS, wrote both revisions' hand-off views and checked them and their planted
faults, measured the clock insertion delays, ran ``signoff run signoff/bcd.toml -j 8 --release``
and ``signoff run signoff/bcd_eco.toml -j 8 --release`` one after the other, and then ``make
checks``. It started at 05:51 and ended at 08:43. The base's layout is byte for byte that of
run r009, and the ECO revision's that of a build of commit 8b561c6.

Verdicts
--------

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

The release bars compare every recorded figure with ``runs/signoff.csv`` (the ``record`` check),
which r009 wrote. The base's figures are those of r009 to the last digit: setup +1.599 ns at ss,
hold +0.112 ns at ff, 154.9 mW, IR drop 0.308%, clk spread 0.298 ns and port skew 0.173 ns by
sign-off, 98.9% of lines and 97.7% of branches covered, 29 of 30 mutants caught.

ECO revision
------------

The round resized 9 cells and moved 41 by sign-off's count (``eco_change_pct``
0.066%, at most 3), and ``frozen`` found no change to logic, ports, pins, outline, clock tree, met5
or via4. Setup +1.045 ns at ss at 13.333 ns (``u_engine.u_reduce.b_recip[2]`` to
``c_imag_sum[29]``), hold +0.112 ns at ff, IR drop 0.313% on VDD and 0.318% on VSS, 160.0 mW
for the workload (65.4 mW in the SRAMs, an estimate). The workload's slot took 41,081
cycles. Every figure lies within 2% of the record that r009 wrote before the fix of commit
8b561c6.

Own checks
----------

``make checks`` ended the run at 08:43 with 4 passed and 1 failed, as in r009::

    pass  scan-shift  20 passed, 0 failed
    pass  xcheck      1 passed, 0 failed
    FAIL  targets     6 passed, 1 failed
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def
    pass  bound       9 passed, 0 failed

The targets check failed on the clk spread alone (0.304 ns against 0.25 ns), which
``signoff/pending`` lists, so ``make signoff`` ended with exit 1 although both sign-off verdicts
were SIGNOFF PASS.

Not run
-------

``make bench-faults``, ``make bench-lanes`` and ``make check-faults`` are not steps of ``make
signoff``. They ran on the same RTL, testbench and layout in runs r008 and r009, the last with the
targets check's fault as fixed in commit 1478540, after the release commit.
