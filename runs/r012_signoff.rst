r012: both revisions of the S4 netlist signed off, record renewed
=================================================================

Run r012 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 62a52b3, with
an empty build folder. It started at 15:21 and ended at 18:38. It synthesized the netlist, built
the base and the ECO revision to GDS, wrote and checked both revisions' hand-off views and their
planted faults, measured the clock insertion delays, ran ``signoff run signoff/bcd.toml -j 8
--record`` and ``signoff run signoff/bcd_eco.toml -j 8 --record`` one after the other, and then
``make checks``. Commit 3efe729 holds the record that it wrote (``runs/signoff.csv``).

Since run r011, only documents and one planted fault of the bench changed, so r012 built the same
netlist and layouts: the final DEF of the base and that of the ECO revision have the same MD5 as
r011's (``6046a1ca...`` and ``f7097c5c...``), and the clock insertion delays written by ``make
clock-insertion`` equal r011's file for file.

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 4764 s
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 750 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 4761 s
    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record: it wrote 14 figures of the base and
15 of the ECO revision, which the release bars compare with.

.. list-table:: Sign-off figures, r012
   :header-rows: 1

   * - figure
     - base (13.888 ns)
     - ECO revision (13.333 ns)
   * - worst setup slack, ss, ``func``
     - +1.998 ns
     - +1.444 ns
   * - worst hold slack, ff (tt, ss)
     - +0.068 ns (+0.192, +0.426)
     - +0.068 ns (+0.193, +0.426)
   * - worst setup path
     - ``u_engine.u_reduce.b_real[35]`` to ``c_real_sum[32]``
     - the same
   * - ``clock_skew_ns`` (ss), port skew, clock slew at tt
     - 0.375 ns, 0.147 ns, 125 ps
     - 0.375 ns, 0.147 ns, 125 ps
   * - power of the workload, tt (SRAMs, an estimate)
     - 153.5 mW (64.0 mW)
     - 158.5 mW (65.4 mW)
   * - static IR drop, VDD and VSS
     - 0.298%, 0.303% (5.45 mV)
     - 0.306%, 0.312% (5.61 mV)
   * - cell area, placed cells, vias
     - 966,285 um2, 76,778, 757,831
     - 966,296 um2, 76,782, 759,607
   * - lines, branches, mutants (control logic)
     - 98.9%, 97.9%, 29 of 30 (20 of 20)
     - the same
   * - slot of the workload
     - 41,961 cycles
     - 41,961 cycles

The ECO revision's power is higher since the workload runs at the shorter period.

ECO round
---------

At 13.333 ns the flow read +0.505 ns of setup at ss and +0.106 ns of hold at ff before the round,
so the repair found no failing path and changed no standard cell: its own count and sign-off's
``frozen`` figures agree on 0 added, 0 removed, 0 resized and 0 moved, and ``eco_change_pct`` is
0 (goal: at most 3). ``frozen`` found no change to logic, ports, pins, pin order, outline, clock
tree, met5 or via4.

The round still changed wires. Its incremental global route estimated 773 antenna violations on
the base's routed nets, which the base's own antenna check (on the routed wires) and sign-off's
``antenna`` check had passed, and ``repair_antennas`` inserted 794 jumpers on 773 nets and 4
diodes. Sign-off counts 694 nets rerouted (``nets_rerouted``) and the layout has 1,776 more vias.
Its antenna, routing and DRC checks pass, and the worst hold slack at ff is +0.068 ns in both
revisions, on the same path.

A round that keeps the base's routed database where no path misses the round's margins was
tried on the working build: the ECO revision's final DEF was then the base's byte for byte, and
``signoff run signoff/bcd_eco.toml --only frozen,slack,goals`` stopped ``frozen`` with "error run:
frozen.start is the final layout itself". The sign-off cannot judge an ECO revision that equals
its base, so that change was not kept, and the rerouted wires stay as a listed weakness.

Own checks
----------

``make checks`` ended the run with 4 passed and 1 failed::

    pass  scan-shift  20 passed, 0 failed (build/checks/scan-shift.log)
    pass  xcheck      1 passed, 0 failed (build/checks/xcheck.log)
    FAIL  targets     6 passed, 1 failed (build/checks/targets.log)
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def (build/checks/floorplan.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)

The targets check failed on the clk spread alone::

    FAIL clk_skew               0.368 ns over 15523 registers and 16 memory pins             0.25 ns
    PASS pclk_skew              0.014 ns over 88 registers and 0 memory pins                 0.25 ns

``signoff/pending`` lists it (``clock-skew``). ``make signoff`` therefore ended with exit 1,
although both sign-off verdicts were SIGNOFF PASS. The starting utilization was 45.22%.

Hand-off views
--------------

Both revisions' views were written one corner to a session and checked; the clock-to-output at
``scan_out[0]`` is 7.580 ns at ss, 4.047 ns at tt and 2.624 ns at ff, and at ``res_valid``
5.871, 3.120 and 2.037 ns, in both revisions.

Not run
-------

``make bench-faults``, ``make bench-lanes`` and ``make check-faults`` are not steps of ``make
signoff``. They ran on the same RTL, testbench and layout in run r011.
