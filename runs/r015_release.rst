r015: release run of the channel-rooted clock tree
===================================================

Run r015 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit 8617e89 with an
empty build folder, from 23:41 to 01:51 (130 minutes). That commit holds the S4 netlist, the clock
tree with a root per macro channel (commit b020b17, run r014) and the record renewed for it
(commit afcc372). Both final DEFs have the MD5 of the working build in which r014 measured them
(base ``287276b5...``, ECO revision ``3a8b42e0...``), and the clock insertion files and hand-off
check lines are the same.

Verdicts
--------

::

    PASS  drc          3 of 3 items passed, 3278 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 456 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3218 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bcd_eco: 31 passed; not applicable: rebuilt, levels, faults

    pass  targets     7 passed, 0 failed (build/checks/targets.log)
    checks: 5 passed, 0 failed

``make signoff`` exited 0: the targets check passed with a clk spread of 0.237 ns. The hand-off views of both revisions were built and their
check failed on each of its planted faults.

Figures
-------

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
   * - IR drop, VDD and VSS
     - 0.300% (5.39 mV), 0.304% (5.47 mV)
     - 0.309% (5.55 mV), 0.313% (5.63 mV)
   * - ``clock_skew_ns``, port skew, clock slew at tt
     - 0.246 ns, 0.079 ns, 132 ps
     - 0.246 ns
   * - coverage, mutants
     - 98.9% lines, 97.9% branches; 29 of 30, control logic 20 of 20
     - the same
   * - ECO change
     -
     - 0 added, resized or moved (``eco_change_pct`` 0), 647 nets rerouted by sign-off's count
       (``nets_rerouted``), 1,721 more vias

The ECO round found no failing path at 13.333 ns (+0.713 ns at ss in the flow before it). Its
antenna repair after the incremental global route inserted 750 jumpers on 741 nets and 9 diodes
(794 jumpers on 773 nets and 4 diodes in r012), on wires that the base's own antenna checks had
passed. Sign-off's own count of rerouted nets is 647 (``nets_rerouted``). ``frozen`` found no
change to logic, ports, pins, outline, clock tree or the met5 and via4 grid.

Not done
--------

No tag was made. The clk spread holds on the flow's own placement draw only (run r014), which this
run does not test.
