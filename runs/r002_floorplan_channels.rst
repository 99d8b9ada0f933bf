r002: macro channels and the transition limit at placement
===========================================================

The flow was run from the floorplan through placement on commit 87c880e, with the 74,438-cell
netlist at ``LANES`` = 8. The core came to 3,055.32 um x 2,350.08 um at 45%. The macro columns hung
from the north edge with the three channels between rows at 94.06 um each, 51.18 um to the north
edge and 350.6 um left to the south, and the placer worked at a target density of 0.5. The
placement stage ended with a global route that is allowed to overflow, to show the congestion.

The global route overflowed by 6,461 tracks on 2,982 routing-cell edges, most of it on met1
(5,178) and met3 (1,198). The tightest cell, at (1,283.4, 1,890.6) to (1,311.0, 1,918.2), needed
122% of what detailed routing can fill. It lies at the bank column's end of the channel between
rows 2 and 3, where the port 0 faces of EST0, EST1, B2 and B3 meet, and 1.1% of the die was above
100%. The channel widths had been taken from pin counts at 1.5 signals per um and held to 100 um at
most, so all three inner channels came out alike. Counted by the nets that run along them at
1.18 nets per um of met3, as the floorplan reference derives, the two port 0 channels want about
190 um and 130 um.

::

    macros: channel above row 2: 94.06 um, wanted 100.0 um for 288 signals
    macros: channel above row 1: 94.06 um, wanted 90.7 um for 136 signals
    macros: channel above row 0: 94.06 um, wanted 100.0 um for 288 signals
    macros: columns from y 364.16 to 2312.50, 350.6 um left to the south, 51.2 um to the north edge

The run showed a second fault. The constraints held every net to a transition of 0.5 ns, the
default of the SRAM's view, and at the slow corner that bound nets all over the design. The
timing-driven global placement grew the cell area by 20.06%, and repair after placement added
21,192 buffers and 12,590 inverters. Commit a048b6e set the design limit to the cell library's
1.5 ns, and the SRAM pins keep the view's 0.5 ns from its run-time copy. On the r003 netlist the
clock-tree stage then counts 3,838 repair buffers and 3,916 repair inverters.

The channels were sized from their nets in run r003, which records the figures that followed.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - r002
     - after the fixes
   * - netlist cells
     - 74,438
     - 74,438, then 66,274 (r003)
   * - channels of rows 2 and 3, 1 and 2, 0 and 1 (um)
     - 94.06, 94.06, 94.06
     - 190.66, 128.56, 128.56 (r003)
   * - global-route overflow at placement (tracks)
     - 6,461
     - 999 with the channels sized, same netlist, then 83 (r003)
   * - tightest routing cell
     - 122%
     - 97% (r003)
   * - growth of cell area in global placement
     - 20.06%
     - 4.28% (r003)
   * - repair buffers and inverters
     - 21,192 and 12,590 after placement
     - 3,838 and 3,916 at the clock tree (r003)

The flow of this commit ends at placement, and no clock tree or routing was judged here. The
slack at placement (+0.52 ns at the slow corner, on ``test_mode`` into the input stage's reset
pins) rests on ideal clocks and estimated wires. The repair counts of 21,192 and 12,590 come from the run that led to commit a048b6e, whose
log is not kept. The placement with sized channels on this netlist (999 tracks) has no kept log
either. The after column mixes two netlists, so the fall in repair cells is not the transition
limit's alone.
