r019: hand-off parasitics on sign-off's extraction
==================================================

The integration notes gave the SoC the clock insertion delays of the hand-off SPEF, which the
router's own extraction wrote from the kit's rules. They came out 0.16 ns earlier at ss than the
arrivals of the targets check, which extracts the same DEF with OpenROAD as sign-off does, and the
timing models inherited the same offset. An SoC that balanced its tree to the models would have
met the block's registers that much early. The targets check, for its part, read a clk spread of
0.237 ns where sign-off's own figure ``clock_skew_ns`` was 0.246 ns.

Cause
-----

Sign-off extracts the routed layout with OpenROAD and the kit's rules for each corner, after
setting the resistance of each cut layer. The technology LEF gives the cuts none. The hand-off
took the router's extraction, and the targets check OpenROAD's without the via resistances. Timed
the same way (``make clock-insertion``, one corner a session, no derate), the three extractions
of the r016 layout give these mean arrivals at the ``clk`` registers:

.. list-table:: mean clk arrival at the registers, base, ns
   :header-rows: 1

   * - corner
     - router's extraction (hand-off until now)
     - OpenROAD, no via resistance (targets check until now)
     - OpenROAD with via resistances
     - sign-off, ``clock_arrival_clk_func`` (r016)
   * - ss
     - 4.156
     - 4.312
     - 4.317
     - 4.317
   * - tt
     - 2.284
     -
     - 2.406
     - 2.406
   * - ff
     - 1.539
     -
     - 1.622
     - 1.622

The ``pclk`` registers read 0.931, 0.532 and 0.368 ns at the three corners with the via
resistances, as sign-off's ``clock_arrival_pclk_func`` figures do.

Fix
---

Commits a99940e and df9a887. ``flow/extract.tcl`` reads the routed DEF in OpenROAD, sets the via
resistances of the typical variant of the kit's Magic technology file (mcon 9.3, via 4.5, via2
3.41, via3 3.41 and via4 0.38 ohm a cut, from ``flow/via_resistance.tcl``) and extracts the corner
with its rules (maximum at ss, nominal at tt, minimum at ff). Each hand-off SPEF is that
extraction, and the router writes each corner's timing model on it, one corner a session as
before. The targets check sets the same via resistances before its extraction. The via table
stops with an error when the technology file lacks one of the five cuts, which was seen with a
copy that lacked via4.

Before and after
----------------

``make handoff``, ``make clock-insertion`` and ``make own-targets`` on the working build of the
r016 layout (final DEFs ``287276b5...`` and ``3a8b42e0...``):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - clk at the registers, ss (min to max, mean)
     - 4.068 to 4.297, 4.156 ns
     - 4.231 to 4.477, 4.317 ns
   * - clk at the registers, tt
     - 2.243 to 2.389, 2.284 ns
     - 2.357 to 2.501, 2.406 ns
   * - clk at the registers, ff
     - 1.503 to 1.612, 1.539 ns
     - 1.581 to 1.693, 1.622 ns
   * - clk at the SRAM clock pins, mean at ss, tt, ff
     - 4.181, 2.315, 1.562 ns
     - 4.361, 2.450, 1.652 ns
   * - timing models' clock-to-output at ``scan_out[0]``, ss, tt, ff
     - 7.400, 3.928, 2.546 ns
     - 7.565, 4.112, 2.672 ns
   * - clk spread at ss, targets check
     - 0.237 ns
     - 0.246 ns (sign-off's ``clock_skew_ns`` 0.246 ns)

The ECO revision's views moved the same way, to 4.317, 2.406 and 1.622 ns of mean clk arrival.
The hand-off check passed on both folders and failed on each of its three planted faults
(``make check-handoff-faults``). The targets check passed (7 of 7), with 4 ps left to the
specification's 0.25 ns, and failed on its planted faults (``make fault-targets``).

Not run
-------

No layout stage and no sign-off check changed, so no sign-off run was made for this change alone.
The timing models were not compared with sign-off's timing at the ports beyond the clock-to-output
figures above.
