r001: lane count from the first synthesis
=========================================

The full RTL was synthesized at the slow corner (ss_100C_1v60, 13.888 ns) with ``LANES`` at 8,
7 and 6, modules kept apart, on commit 7ba72a6. The cell counts are far above the plan's
estimate of 38,000 at every lane count.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - area (um2, with the SRAMs)
     - worst slack before repair (ns)
   * - 8
     - 71,258
     - 16,313
     - 3,118,856
     - -3.31
   * - 7
     - 72,608
     - 15,815
     - 3,118,288
     - -7.56
   * - 6
     - 66,274
     - 15,318
     - 3,065,630
     - -3.70

Six lanes come nearest the estimate, and a worst-case slot then takes about 34,300 cycles in the
engine's own harness, within the 48,600 cycles of a slot at 72 MHz. ``LANES`` is set to 6.
Seven lanes are larger than eight because an uneven term schedule needs the read crossbar that
eight lanes do without.

The estimate was low in four places, measured at six lanes: the estimate window (12,300 cells,
4,096 stored bits and each lane's operand multiplexer, which the plan's lane figure left out),
the decision unit with the reduction (14,959 cells against 3,500, mostly the per-code power and
fourth-moment sums and the reciprocal multiply), the response builder (4,749 against 3,000, its
tap line), and the result stage and register file (4,660 against 3,400, the frame store and the
slot's configuration copy). The specification's planned size is corrected to about 66,000 cells
at six lanes. It stays within the locked ceiling of 76,000 cells.

Slack here uses ideal clocks and wires by fan-out alone, before any repair. The worst paths are
high-fanout enables in the input stage and the decision unit's sum registers, which placement
and repair see with real wires.
