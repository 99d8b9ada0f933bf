r028: release 1.4
=================

``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit a951d6f, which holds the record
of run r027, with ``build/`` a link to an empty folder, from 00:09. CI (``.ci/run``) ran beside its
hand-off and sign-off for 12 minutes; no other sign-off run was on the machine. It took 113 minutes
14 seconds, and ``make signoff`` exited 0.

The synthesized netlist and both final DEFs are byte for byte those of run r027. Last lines of each
sign-off::

    PASS  mutants      2 of 2 items passed, 2024 s
    PASS  drc          3 of 3 items passed, 2697 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 436 s
    PASS  drc          3 of 3 items passed, 2670 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

The figures equal run r027's: setup +1.871 ns and hold +0.077 ns on the base, setup +1.316 ns at
13.333 ns and hold +0.077 ns on the ECO revision, ``eco_change_pct`` 0. ``make checks`` passed 6 of
6 (``checks: 6 passed, 0 failed``), with the clk arrival spread at 0.196 ns. Commit a951d6f is tagged
``v1.4``.
