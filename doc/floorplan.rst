Dalton-BCD floorplan
====================

The floorplan follows the data flow from west to east. The chip and channel streams enter on the
west edge below the macros, where the input stage writes the receive buffers. The eight SRAMs stand
in two columns along the west edge, the receive buffers and estimate memories in the outer column
and the banks in the inner one, and the logic fills the core east of them. The result stream and
APB leave on the north edge, and the scan ports are on the south edge. A 200 um square on the
middle of the east edge is kept free for the SoC's eFuse bank.

Figures are those of run r006 (commit 49bf1d6, the 64,244-cell netlist at ``LANES`` = 6) unless
another run is named. Run r009 is the sign-off of the 64,938-cell netlist of the S3 change, with
the same outline, macros and grid. Figures that only run r003 (commit d4c0b7f, an older 66,274-cell
netlist) measured are marked as such. Coordinates are in um from the lower left corner of the die.

Outline
-------

The core was sized at RTL freeze so that the standard cells and the macros fill 45% of it, at a
width to height ratio of 1.3. The cells were counted from the synthesized netlist with each flop at
the area of its scan equivalent, because the scan flops are swapped in after the floorplan. The
outline has been fixed since. The floorplan stage takes the core's width and height from the flow's
settings, so a later netlist does not move the die, and the targets check holds the starting
utilization on that core within 0.5% of 45%. The netlist of the S3 change starts at 45.01% (864,763
um2 of cells, run r009).

.. list-table:: Core size
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - standard cells, flops as scan flops, without the scan ports' tie cell
     - 862,860 um2
   * - macros, 8 x 683.10 um x 416.54 um
     - 2,276,308 um2
   * - core area at 45%
     - 6,975,929 um2 (6,975,938 um2 with the tie cell, as the specification counts)
   * - width and height at 1.3
     - 3,011.43 um x 2,316.48 um
   * - on the grid of 0.46 um sites and 2.72 um rows
     - 6,547 sites x 852 rows, 3,011.62 um x 2,317.44 um (6,979,249 um2)
   * - die, with 13.80 um west and east of the core and 13.60 um south and north
     - 3,039.22 um x 2,344.64 um
   * - lower left corner of the core
     - (13.80, 13.60)

Utilization, taken as cells, taps and macros over the core, is 45.0% at the floorplan, 46.8% after
placement (3,263,251 um2) and 47.5% in the routed layout.

Macros
------

The macros stand in R0 or MX only. Turned by 90 degrees, a macro's met4 supply stripes would run
parallel to the met5 straps and could not be joined, and its read pins would lie far up a channel.
The faces of a macro in R0 carry the pins below, and MX exchanges the north and south faces.

.. list-table:: Macro pin faces in R0
   :header-rows: 1
   :widths: 12 68 20

   * - face
     - pins
     - layer
   * - south
     - ``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``
     - met4
   * - west
     - ``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``
     - met3
   * - north
     - ``dout1``, ``clk1``, ``addr1[1:0]``
     - met4
   * - east
     - ``addr1[6:2]``, ``csb1``
     - met3

The macros stand in two columns of four rows, the west column at x = 44.16 (30.36 um from the core
edge) and the bank column at x = 787.52 (60.26 um east of it). The rows alternate MX and R0 from
the south. The port 0 faces of rows 0 and 1 therefore meet in one channel, those of rows 2 and 3 in
another, and the port 1 faces of rows 1 and 2 share the channel between them. Each channel opens
east onto the logic. The rows are placed from the north edge down, and each top edge lies 1.0 um
above a multiple of 6.9 um, the size of a global routing cell. The floorplan check holds each
macro to its orientation, its offset and its channels.

.. list-table:: Macro placement
   :header-rows: 1

   * - row
     - west column
     - bank column
     - lower edge y
     - top edge y
     - orientation
   * - 3 (north)
     - ``u_est1``
     - ``u_bank3``
     - 1,854.56
     - 2,271.10 (329 x 6.9 + 1.0)
     - R0
   * - 2
     - ``u_est0``
     - ``u_bank2``
     - 1,247.36
     - 1,663.90 (241 x 6.9 + 1.0)
     - MX
   * - 1
     - ``u_rx1``
     - ``u_bank1``
     - 702.26
     - 1,118.80 (162 x 6.9 + 1.0)
     - R0
   * - 0 (south)
     - ``u_rx0``
     - ``u_bank0``
     - 157.16
     - 573.70 (83 x 6.9 + 1.0)
     - MX

Channels
--------

A channel between two rows carries its signals east to the logic on met3, the one horizontal layer
that is free there. The met3 pitch is 0.68 um, or 1.47 tracks per um, and 0.8 of these tracks are
given to the signals along the channel. The global-route adjustment takes 0.1, and the rest is
left to the wiring of the face rows. That gives 1.18 nets per um of channel. met1 is left to the
rails and to the cells of the face rows. met2 and met4 only carry the pins off the faces, at most
72 on a face of 683 um, and bind nowhere.

The nets of a channel are those on the faces of both columns that face it, each counted once, and
half of the address and control nets of each row beside it that run down the column gap. Nets
between the receive buffers' port 0 and the input stage are left out, because they reach the input
stage from the south through the west channel and the column gap. The south channel also carries
the west edge's ports and the input stage's writes.

.. list-table:: Channel widths
   :header-rows: 1
   :widths: 20 38 12 15 15

   * - channel
     - faces
     - nets
     - wanted (um)
     - width (um)
   * - north of row 3
     - port 1 of EST1 and B3
     - 68
     - 57.8
     - 59.94
   * - rows 2 and 3
     - port 0 of EST0, EST1, B2 and B3
     - 209 + 14
     - 189.5
     - 190.66
   * - rows 1 and 2
     - port 1 of RX1, EST0, B1 and B2
     - 136 + 14
     - 127.5
     - 128.56
   * - rows 0 and 1
     - port 0 of RX0, RX1, B0 and B1
     - 139 + 14
     - 130.0
     - 128.56
   * - south of row 0
     - port 1 of RX0 and B0, the west ports, the input stage's writes
     - 185
     - 157.2
     - 143.56
   * - west edge
     - port 0 address and control of the west column
     -
     - 30 least
     - 30.36
   * - column gap
     - port 1 address of the west column, port 0 address and control of the banks
     - 60
     - 51.0, 60 least
     - 60.26

Channels between rows are 60 um to 200 um wide, and the macros keep at least 30 um to the core
edge. Four macro heights and the five channels make up the core height of 2,317.44 um, which is
too little for every channel at its wanted width. Each channel between rows therefore takes the
nearest step of the grid rather than the next one up, and the south channel takes what is left.
The channel of rows 0 and 1 comes 1.44 um short of its wanted width and the south channel
13.64 um short.

The channels and the column gap carry soft placement blockages, except for a band along the north
and south face of each macro, made of a 5 um halo and three rows (13.16 um from the macro edge).
In these bands exclusive fences hold only the cells below, 504 of them.

* The read registers ``rdata0_q`` and ``rdata1_q`` of each port that is read (384), each in the
  first free row beside its ``dout`` pin, so that the ``dout`` net stays within the macro's
  27.56 fF output limit.
* A ``sky130_fd_sc_hd__buf_12`` at each address and mask pin, 22 a macro and 176 in all, in the
  second row off a data face or beside a side face in the pin's row. The macro's view limits
  these pins to a transition of 0.04 ns, which no cell meets at the slow corner. A strong
  buffer beside the pin comes nearest.
* A ``sky130_fd_sc_hd__buf_4`` of its own at each ``din0`` pin whose net also reaches another
  memory, placed as the address buffers are. Without it the router runs such a net from one
  memory's pin to the other's on met4, and that wire sees no diffusion. In r006 these are the
  32 ``din0`` pins of ``u_rx0``, whose nets also feed ``u_rx1``, and they bring the pin buffers
  to 208.
* One tie cell for the mask pins of each macro, in place of one tie net across the die.

Repair leaves the pin buffers alone, and its own buffers and the logic stay outside the bands, so
each signal runs along a channel once.

A soft blockage also runs 60 um wide along the banks' east faces for the height of the column.
All channels turn there toward the logic, and the banks' port 1 address pins face it. In r003, with
30 um kept free, met2 overflowed beside bank 2 by 158 tracks where the read data of four ports turn
north and south, and with 60 um, 21 tracks remained.

Keep-out
--------

The keep-out for the eFuse bank is a 200 um square against the east edge of the die, centred on
its height, from x = 2,839.22 to 3,039.22 and y = 1,072.32 to 1,272.32. It holds no cells, no rows
and no met1 to met4 shapes, the last by obstructions on those layers. The placement blockage and
the row ends stand one global routing cell (6.9 um) further out on its west, north and south sides,
because the routing cells along its edge have no tracks toward it and a pin there could be reached
from one side only. Fifteen met5 straps, eight of VDD and seven of VSS, pass over it.

Logic
-----

No region is set for the logic. The timing-driven placer spreads it east of the banks at a target
density of 0.45. At 0.5 it packed the logic against the bank column, leaving single tracks short
in dense spots while the south east of the core stayed empty. The plan's lane pairs at the channel
mouths are not enforced. The units' places were measured in r003 alone, on its older netlist, and
are kept as a guide. There the units came to stand as below, each given by the mean place of its
cells.

.. list-table:: Unit centers after placement (r003)
   :header-rows: 1

   * - unit
     - x
     - y
   * - lanes 0, 1, 2, 3
     - 2,008, 2,496, 2,286, 1,796
     - 742, 714, 729, 735
   * - lanes 4, 5
     - 1,753, 2,027
     - 460, 356
   * - reduction
     - 2,405
     - 909
   * - estimate window
     - 1,997
     - 1,262
   * - reciprocal
     - 2,531
     - 1,412
   * - loop controller
     - 1,866
     - 1,565
   * - decision unit
     - 2,468
     - 1,847
   * - response builder
     - 1,841
     - 1,854
   * - register file
     - 2,072
     - 2,079
   * - result stage
     - 2,475
     - 2,149
   * - APB bridge
     - 1,933
     - 2,298
   * - input stage
     - 251
     - 166

Pins
----

Pins are placed by interface within a span of each edge, at least 20 um from the corners. The
east edge has no signal pin. The DEF gives the place of each pin.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 10 40 8 10 32

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``chip_*``, ``chan_*``, ``rst_n``
     - 75
     - met3
     - y = 20.74 to 151.30, below the macro columns
   * - north
     - ``res_*``, ``apb_*``, ``pclk``, ``presetn``
     - 118
     - met2
     - x = 1,500.75 to 3,018.75, from 30 um east of the bank column
   * - north
     - ``clk``
     - 1
     - met2
     - x = 2,033.89
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 42
     - met2
     - x = 88.09 to 2,951.13

The scan pins stand in pairs. Pair i is centred at x = 13.80 + (i + 0.5) x 150.58 um, below the
stripe of the core whose flops chain i holds, with ``scan_in[i]`` 0.92 um west of the centre and
``scan_out[i]`` 0.92 um east of it.

``clk`` enters on the north edge straight above the centroid of the ``clk`` registers (x = 2,034
um, y = 1,341 um in r006), among the north pins. From the south-west corner below the west
column, where it first stood, its trunk ran about 2 mm to the middle of the tree. The streams stay
on the west edge, since the input stage and the receive buffers sit there, and the results and APB
stay on the north.

Power grid
----------

Signals route on met1 to met4 and clocks on met3 and met4. The grid uses met1, met4 and met5.

.. list-table:: Grid
   :header-rows: 1
   :widths: 10 50 12 28

   * - layer
     - shapes
     - width (um)
     - pitch per rail (um)
   * - met1
     - rails along the rows, VDD and VSS in turn
     - 0.48
     - 5.44 (two rows)
   * - met4
     - straps north to south, stopped at the macros' 5 um halo and outside the keep-out
     - 1.6
     - 27.14, offset 13.57
   * - met5
     - straps west to east across the core and over the macros and the keep-out, 85 of VDD and 85
       of VSS
     - 1.6
     - 27.2, VSS from y = 27.2 and VDD from y = 40.8

The SRAMs' ``vccd1`` and ``vssd1`` stripes (met4, on their west and east edges) are joined to the
met5 straps that cross them. Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand about 14 um apart
in each row, 61,264 in all. Rows end at the macros' halo and at the keep-out's blockage, and no rail
enters the keep-out.

The met5 straps end in pins on the west and east core edges, and the grid is fed there, at
x = 14.8 and x = 3,024.42 on each strap, 170 points on each rail. The static drop must stay within
3% per rail with 4 mW in each SRAM. The placement stage's analysis uses these feed points, 4 mW in
each SRAM and the cells at the timer's default activity, 121 mW in all at the slow corner. It
gives 7.85 mV (0.49%) on VDD and 8.11 mV (0.51%) on VSS. Sign-off takes the same feed points and
the workload's activity. In run r027 it found 153.6 mW at the typical corner, 5.47 mV (0.304%) on
VDD and 5.54 mV (0.308%) on VSS. Sign-off counts each SRAM at about 8.0 mW (64.0 mW for the
eight), the 4 mW of the limits added to about 4.0 mW from the power tables of the typical-only
view. Both analyses rest on assumed SRAM power, so they are estimates.

Clock tree
----------

The two clocks have separate trees, built after placement. Every register of a domain and, for
``clk``, the 16 SRAM clock pins are sinks of its tree from the start. The SRAM view has no internal
clock delay, so each memory pin is balanced at the pin like a register, beside the registers that
read and write it. Nothing is added to the tree after it has been balanced, because a memory pin
grafted on afterwards put its branch out of balance by up to 0.9 ns in r006 (run r007).

The macros obstruct met1 to met3 and carry supply pins on met4, so no clock wire crosses a macro
north to south. A branch drawn across one runs round it, through the channels beside the
read-data wires, and comes out later than its estimate. The sinks of the macro columns (west of
their east edge and halo) are therefore grouped by the channel that they face, below the first
macro row, between the rows and above the last, and each channel has a ``clkbuf_16`` root of its
own in the middle of its sinks' span. The roots are placed before the tree is built and kept
under ``set_dont_touch``. The builder builds a subtree behind each root within its channel and
balances it against the rest of the tree (run r014). The picture shows the routed clock wires of
the base, with those of the channel roots highlighted (``scripts/clock_picture.tcl`` on the final
DEF of commit 8617e89, scaled to 800 pixels).

.. image:: clock_tree.png
   :width: 560
   :alt: clock wires of the routed base, channel subtrees highlighted

The tree is built from ``clkbuf_8``, ``clkbuf_16``, ``clkinv_8`` and ``clkinv_16`` only, because
a weak cell on a long wire has a delay that is set by the wire and moves with the RC corner. The
estimates follow the extraction rules from the tree on. The builder is given a bound of 0.15 ns,
below the specification's 0.25 ns, because routing adds to the tree's own skew, and the tree is
evened out again on its global routes before detailed routing. After detailed routing, the clock
balance stage resizes clock cells on the routed tree (below).

.. list-table:: Clock trees by the tree builder, slow corner, estimated wires, run r014
   :header-rows: 1

   * - figure
     - ``clk``
     - ``pclk``
   * - sinks
     - 15,539 (15,523 registers, 16 SRAM clock pins)
     - 88
   * - buffers
     - 1,536 and 5 channel roots
     - 4
   * - depth
     - 9 to 14
     - 2
   * - latency
     - 3.761 ns to 3.891 ns
     - 0.742 ns to 0.744 ns
   * - skew
     - 130.3 ps
     - 2.4 ps
   * - largest slew at a register
     - 182.3 ps
     - 142.9 ps

The builder expects routing to add up to 183 ps to the ``clk`` tree, and its round on the global
routes leaves 227.8 ps. Detailed routing then adds more to some subtrees than to others: on the
layout of run r026 the channel subtrees grew 0.03 to 0.11 ns more on average than the rest from the
global routes' estimate at maximum RC to the routed extraction, and the spread went from 0.201 to
0.358 ns, which no estimate before detailed routing shows (run r027). The spread also follows the
placement draw: 0.300 ns on the netlist of run r022, 0.282 ns in run r025 and 0.358 ns in run r026.

The clock balance stage (``flow/clock_balance.tcl``) therefore measures the routed tree itself. It
extracts the routed DEF as sign-off does, at the slow corner with the kit's maximum RC rules and via
resistances, and reads the arrival of every ``clk`` register and SRAM clock pin without derates, as
the targets check (``make checks``) does. It then resizes one clock buffer or inverter at a time,
among drives 4, 8 and 16, on the paths to the 40 earliest and 40 latest sinks, keeping the change
that narrows the spread most, until the spread is within 0.18 ns or no change narrows it. Drive 4
serves here because each change is timed on its routed wires. Shrunk cells keep their sites, grown
ones are legalized among their near neighbours, and the touched nets are routed again. On a copy of
run r026's layout it took the spread from 0.358 to 0.201 ns with 6 cells. Sign-off's
``clock_skew_ns`` counts the registers alone, so it is lower where an SRAM clock pin is an extreme
sink.

.. list-table:: Clock arrival in the routed layout, slow corner, maximum RC, run r027
   :header-rows: 1

   * - sinks
     - before the balance stage
     - after it
   * - ``clk`` registers and SRAM clock pins, 15,757
     - 4.185 ns to 4.430 ns, spread 0.246 ns
     - 4.235 ns to 4.431 ns, spread 0.196 ns (8 cells resized)
   * - SRAM clock pins, 16
     -
     - 4.236 ns to 4.370 ns
   * - ``pclk`` registers, 91
     -
     - 0.925 ns to 0.932 ns, spread 0.007 ns

Routing
-------

Global routing leaves 45%, 35%, 10% and 10% of the tracks of met1 to met4 to pin access and vias.
These adjustments are set for global routing alone and not before placement, because the placer
reads them too. Timing is repaired on the global routes, antennas are repaired with
``sky130_fd_sc_hd__diode_2`` at a ratio margin of 30%, and decoupling and fill cells take the free
sites before detailed routing. A plain fill cell stands on either side of each tie
cell where the row goes on, because a decoupling cell there can break the npc spacing rule.
