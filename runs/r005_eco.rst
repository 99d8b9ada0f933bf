r005: timing ECO round for 75 MHz
=================================

The ECO stage (``make -f tools/pnr.mk eco``, commit 0e20c74) read the routed base of r004,
timed it at 13.333 ns and ran setup and hold repair. The router's timing found no setup or hold
miss, so no cell was added, resized or moved::

    eco: 0 added, 0 resized, 0 moved of 75033 standard cells (0.00%, limit 3.0%), 0 nets rerouted
    final: slow setup worst slack 1.238
    final: fast hold worst slack 0.101

The first attempt stopped in legalization (4,732 sites short) when every unchanged cell
was locked, the decap and tap cells among them. The stage now legalizes only when a cell changed,
and counts only logic cells.

The sign-off of the ECO database (``signoff/bcd_eco.toml``) was started and had not ended when
this record was written. Up to LVS it passed frozen, slack, electrical, power and ir (the new
feed points), and failed antenna, clocks (slew at typical) and rtl as the base did, and sdc: the
constraints give clk 3% of the period as setup uncertainty, 0.400 ns, where the limits ask at
least 0.417 ns. DRC had not run. Its figures are not recorded.
