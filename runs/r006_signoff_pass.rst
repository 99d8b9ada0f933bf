r006: base signed off; misses of r004 and r005 closed
=====================================================

Both revisions were built by the steps of ``make signoff`` (synthesis, layout, ECO round, GDS) in a
worktree of their own: first made from an empty build folder at commit 06a0a2d, then moved to commit
49bf1d6, where the stages whose inputs had changed (placement onward) were made again. Both were
signed off whole with ``--record``, both modes at all three corners: the base with
``signoff run signoff/bcd.toml -j 6 --record``, the 75 MHz revision with ``signoff run
signoff/bcd_eco.toml -j 8 --record``. The base ended in SIGNOFF PASS with 29 checks passed (45
minutes; the DRC deck ended 45 minutes in). Figures are in ``runs/signoff.csv``.

.. list-table:: Main figures of the base
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func, ss_100C_1v60
     - +1.882 ns at 13.888 ns (``u_engine.u_builder.c_sum_q[1]`` to ``full_q[20]``)
   * - worst hold slack
     - +0.087 ns at ff_n40C_1v95, +0.176 ns at tt, +0.359 ns at ss
   * - port skew of clk / clock slew at tt
     - 0.147 ns at ss (at most 0.5) / 106 ps (at most 150)
   * - utilization at sign-off (cells and macros over the core)
     - 47.5%, 75,591 placed cells
   * - static IR drop
     - 0.310% on VDD, 0.314% on VSS (5.65 mV), at most 3%
   * - power, workload run, tt_025C_1v80
     - 155.0 mW (64.1 mW in the SRAMs, 23.9 mW in the clock network)
   * - lines and branches covered
     - 99.0% and 97.7%
   * - mutants caught
     - 96.7% (29 of 30), control logic 100% (20 of 20)
   * - RTL check
     - 70 of 70 outputs, 15,352 of 15,356 registers and 472 of 472 macro inputs proved; the other
       four registers rest on 64 random runs of 20,000 cycles without a difference
   * - DRC, LVS, antennas, routing
     - clean

The 75 MHz revision ended in SIGNOFF PASS with 30 checks passed (41 minutes, run alone): setup +1.329 ns
at ss at 13.333 ns with 0.417 ns of uncertainty, hold +0.087 ns at ff, IR drop 0.325%, 160.1 mW,
and its ``[frozen]`` check found 0 cells added, removed, resized or moved and no change to logic,
ports, pins, outline, clock tree, met5 or via4. The round changed no cell, but its antenna step
rewired 680 nets. The workload's slot took 40,977 cycles at 13.333 ns, against 40,983 at
13.888 ns; the bench's ``pclk`` stays at 40 ns in both.

The flow's own report on the routed base read +1.446 ns of setup slack and +0.090 ns of fast
hold, 0.44 ns and 0.003 ns below sign-off.

What changed since r004
-----------------------

The r004 misses and those of the partial r005 sign-off of the ECO database, each with its fix:

* Antennas (two met4 nets into ``u_rx0`` ``din0``): the router ran from one receive buffer's data
  pin to the other's on met4, and sign-off sees no diffusion on that stretch. Each ``din0`` pin
  whose net reaches another memory now has a buffer of its own beside it (commit a30822a).
* Clock slew 280 ps at tt (bank 3 read registers): each memory clock pin had been hung on its
  readers' leaf, 130 to 390 um away. It now has a clock buffer of its own beside the leaf buffer of
  the nearest free-running register, fed from the same branch (commit a30822a). A first try with the
  buffer beside the pin made the branch net run out to it, and the buffered branch put its
  registers up to 0.9 ns late: the arrival spread rose from 0.443 ns (r004) to 0.79 and 1.13 ns.
  A try with clock cells alone in the tree raised the insertion delay from 3.7 to 4.8 ns and cost
  0.9 ns of setup slack, and was dropped.
* RTL check pairing: the input stage's per-stream state moved into ``bcd_input_stream`` with plain
  named registers (commit 56ff53f); the old and new stages were proved equal by a miter.
* Mutants 83.3%: four survivors now caught by sharper tests (commit df6827c).
* Setup uncertainty of the ECO revision: the constraints keep 0.417 ns, 3% of the base period.
* Electrical, found by a sign-off of commit a30822a: ``test_mode``, held at 0 in the flow's
  constraints, was never buffered (3.25 ns of slew at ss), and one tie cell drove three reset
  synchronizers' first stages 2.3 mm apart (2.28 ns). The port got a buffer (commit 9768ee1) and
  every tie load its own tie cell (commit 49bf1d6).
* The ECO round read one extraction at both corners and saw fast hold at -0.043 ns where sign-off
  saw it met; its three hold buffers found room only up to 989 um away and broke slew at 20 pins.
  It now extracts each corner with the kit's min or max rules and mends only real misses, and
  changes no cell at 13.333 ns (commit 49bf1d6).

A first parallel run of both sign-offs lost the ECO run to the machine's memory limit (a 13.7 GB
step was stopped by the kernel); the ECO sign-off was run again alone.

Own checks
----------

``make checks`` on the same layout: scan shift through all 20 chains pass, the four-state run
passes, starting utilization 44.98%, keep-out clean, grid layers as planned, pclk arrival spread
0.008 ns. The clk arrival spread is 0.481 ns (4.027 to 4.508 ns at ss without derates, SRAM clock
pins 4.058 to 4.333 ns) against the tree builder's 0.25 ns bound, and stays open in
``signoff/pending``. ``make check-faults``: each of the four checks fails on its planted fault.

Excerpts
--------

::

    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/bcd_builder.sv:490: 'state_q == SETTLE && count_q == 7'd15
            && half_q' stuck at 1 ...

    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=160.12 period_ns=13.333 setup_slack_ns=1.3288 hold_slack_ns=0.086905 ...
