r003: channels sized from their nets, first routed layout
=========================================================

The flow was run from the floorplan to the merged GDS on commit d4c0b7f, with the 66,274-cell
netlist at ``LANES`` = 6 and the design transition limit of 1.5 ns (commit a048b6e). The make run
took 2 min 53 s of wall time, the layout picture included.

Run r002 overflowed in the channels where two port 0 faces meet, because all channels had been
given the same width. Here each channel between rows is sized from the nets that run along it, at
1.18 nets per um of met3, and takes the nearest 6.9 um step that leaves each macro's top edge
1.0 um above a multiple of 6.9 um. The floorplan reference derives the rule. The core shrank with
the netlist to 3,022.20 um x 2,325.60 um.

::

    macros: north channel 61.20 um, wanted 57.8 um for 68 signals
    macros: channel above row 2: 190.66 um, wanted 189.5 um for 223 signals
    macros: channel above row 1: 128.56 um, wanted 127.5 um for 150 signals
    macros: channel above row 0: 128.56 um, wanted 130.0 um for 153 signals
    macros: south channel 150.46 um, wanted 157.2 um for 185 signals

Sizing alone took the overflow at placement on the r002 netlist from 6,461 to 999 tracks, and the
same sizing gave 305 on this netlist. Three changes then took it to 83. A soft blockage 60 um wide
runs along the banks' east faces, where the channels turn toward the logic. The rows along each
data face are exclusive fences for the read registers, the pin buffers and the mask ties, so that
repair buffers and logic stand outside the channels. The keep-out's placement blockage and row ends
reach one global routing cell (6.9 um) beyond the square, since the cells along its edge have no
tracks toward it. The placement density went from 0.5 to 0.45 in the same commit.

.. list-table:: Overflow at placement
   :header-rows: 1

   * - step
     - netlist cells
     - overflow (tracks)
     - tightest routing cell
   * - r002, channels of 94.06 um
     - 74,438
     - 6,461
     - 122%
   * - channels sized from their nets
     - 74,438
     - 999
     -
   * - the same sizing
     - 66,274
     - 305
     -
   * - east strip, face fences, keep-out halo (r003)
     - 66,274
     - 83
     - 97%

A ``sky130_fd_sc_hd__buf_12`` stands beside each of the 176 SRAM address and mask pins (design
review B3), and the read registers stand in the first row beside their ``dout`` pins. The SRAM
clock pins are taken off before the clock tree and joined afterwards to the leaf net of the read
registers of their port. ``scan_en`` reaches its 15,459 pins through 866 buffers and inverters,
with no net driving more than 64 pins.

::

    place: 384 read registers beside their macro pins
    place: 176 address and mask pins driven by sky130_fd_sc_hd__buf_12
    place: 472 cells fenced along the data faces
    cts: u_bank2.u_macro/clk0 on clknet_leaf_49_clk, 194.2 um from its nearest register
    cts: u_bank2.u_macro/clk1 on clknet_leaf_911_clk, 131.4 um from its nearest register

Before the tree the worst path ran from ``test_mode`` through the reset bypass to the recovery
check of the input stage's flops. The flow leaves the test pins free so that repair also sees the
shift paths, and it therefore times ``test_mode`` as a ``clk`` input with 40% of the period outside
the block. Sign-off holds it constant in each mode. The path met after the tree and repair.

::

    Startpoint: test_mode (input port clocked by clk)
    Endpoint: u_input.addr_q[1][8]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk)
                              5.56    5.56 v input external delay
                                     14.44   data arrival time
                                     13.75   data required time
                                     -0.69   slack (VIOLATED)

.. list-table:: Results by stage
   :header-rows: 1
   :widths: 22 48 30

   * - stage
     - figure
     - value
   * - placement
     - utilization (cells, taps, macros)
     - 46.5%
   * -
     - worst setup slack, slow corner, ideal clocks
     - -0.689 ns
   * - clock tree
     - ``clk``: sinks, latency, skew
     - 15,230, 4.13 ns to 4.22 ns, 96 ps
   * -
     - ``pclk``: sinks, latency, skew
     - 88, 0.67 ns, 4 ps
   * -
     - worst setup slack before and after repair
     - -1.095 ns, +0.420 ns
   * -
     - repair cells in the design
     - 3,838 buffers, 3,916 inverters
   * - routing
     - global-route overflow
     - 412 tracks, all edges with free tracks
   * -
     - detailed-route violations
     - 3,699 after the first pass, 0 after the sixth
   * - finish
     - setup and hold, slow corner
     - +0.506 ns, +0.368 ns
   * -
     - setup and hold, fast corner
     - +4.943 ns, +0.113 ns
   * -
     - total negative slack
     - 0
   * -
     - router's design rule check, antennas
     - 0, 0
   * -
     - slew, capacitance and fanout violations
     - 0
   * -
     - utilization (cells, taps, macros)
     - 47.1%

::

    final: slow setup worst slack 0.506
    final: slow hold worst slack 0.368
    final: fast setup worst slack 4.943
    final: fast hold worst slack 0.113

The floorplan check passed on the placed and on the routed DEF with no failure, and each of its
fault inputs (a macro turned by 90 degrees, a cell inside the keep-out, a signal wire on met5)
made it fail.

The final timing comes from the flow's extraction with the platform's nominal rules, with the
SRAM's typical view at both corners, and the figures above are estimates. No sign-off result for
this layout is recorded yet, and sign-off extracts with the kit's minimum and maximum rules. The
overflow of 83 at placement remains at the mouth of the port 1 channel between rows 1 and 2
(x = 1,300 to 1,500) and east of bank 2 (x = 1,800 to 2,100, y = 1,200 to 1,400). Detailed
routing closed over it. ``test_mode`` stays the worst path before the tree. The SRAM clock pins
join leaves up to 194 um (port 0 of the banks) and 286 um (port 0 of the estimate memories) from
the nearest register on that leaf, and their skew to the readers was not reported apart. The drop
is known only from the placement stage's estimate (0.51% on ``VDD``). The build holds no
equivalence result for the placed or routed netlist of this run.
