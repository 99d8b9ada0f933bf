Dalton-BCD floorplan
====================

The floorplan follows the data flow from west to east. The chip and channel streams enter at the
west edge into the input stage, which writes the receive buffers in a column of macros along the
west edge. The banks form a second column east of it, the lanes stand in pairs at the banks'
channel mouths, and the decision unit sits east of the middle of the lane column. The result
stream and APB leave at the north edge. Every figure here is planned and will be replaced by the
measured one once a run has placed the design.

Outline
-------

The core is 2,832.22 um wide and 2,178.72 um tall (6,157 sites by 801 rows), as derived in the
specification's section on sizes and margins. The die adds a ring of 10 um on every side, for
2,852.22 um by 2,198.72 um, with the core's lower left corner at (10, 10). Coordinates below are
die coordinates in um.

The keep-out for the SoC's eFuse bank is a 200 um square against the middle of the east edge, from
x = 2,652.22 to 2,852.22 and y = 999.36 to 1,199.36. It holds no cells, no rows and no met1 to met4
shapes. Routes that would cross it go around it, and met5 straps pass over it.

Macros
------

Every macro stands in R0 or MX. Turned by 90 degrees, its met4 supply stripes would run parallel
to the met5 straps and could not be joined, and its read pins would lie far up a channel. In R0 a
macro has its port 0 data pins (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``) on the south face,
the port 0 address and control (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) on the west face, the
port 1 data pins and ``clk1`` on the north face, and most of ``addr1`` with ``csb1`` on the east
face. MX exchanges the north and south faces.

The eight macros stand in two columns of four rows, hung from the north edge so that the south
part of the west edge stays free for the input stage. The rows alternate R0 and MX in both columns,
so that every channel between two rows holds two facing data ports of each column and opens east
onto the lanes.

.. list-table:: Macro placement (lower left corner)
   :header-rows: 1

   * - row
     - west column
     - bank column
     - x, west and bank column
     - y
     - orientation
   * - 1 (north)
     - ``u_est1``
     - ``u_bank3``
     - 50.02, 833.40
     - 1,731.76
     - R0
   * - 2
     - ``u_est0``
     - ``u_bank2``
     - 50.02, 833.40
     - 1,214.96
     - MX
   * - 3
     - ``u_rx1``
     - ``u_bank1``
     - 50.02, 833.40
     - 717.20
     - R0
   * - 4 (south)
     - ``u_rx0``
     - ``u_bank0``
     - 50.02, 833.40
     - 200.40
     - MX

Channels
--------

Every macro keeps a channel of at least 30 um on every side, toward the core edge too, because
every face carries pins. The channels between macros are 80 to 100 um wide, sized from the nets
that run along them. Macro edges lie on the row grid, so every channel holds whole rows.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - channel
     - width
     - pins facing it
   * - north, above row 1
     - 40.42
     - port 1 data of EST1 and B3
   * - rows 1 and 2
     - 100.26
     - port 0 data of EST1, EST0, B3 and B2
   * - rows 2 and 3
     - 81.22
     - port 1 data of EST0, RX1, B2 and B1
   * - rows 3 and 4
     - 100.26
     - port 0 data of RX1, RX0, B1 and B0 (stream writes and bank results)
   * - south, below row 4
     - 190.40
     - port 1 data of RX0 and B0, the input stage
   * - west, beside the west column
     - 40.02
     - port 0 address and control of the west column
   * - between the columns
     - 100.28
     - port 1 address of the west column, port 0 address and control of the banks
   * - east of the bank column
     - 1,325.72 to the core edge
     - port 1 address of the banks, the logic

The channels carry soft placement blockages, except for the rows along each data face. There the
read flops (``rdata0_q``, ``rdata1_q``) and the strong buffers that drive the address and mask pins
are placed by script, next to their pins, so that each ``dout`` net stays short.

Logic
-----

The lanes stand in pairs east of the bank column. At 8 lanes, lane l reads bank l div 2 through
port l mod 2, so lanes 2b and 2b + 1 stand beside bank b, each near the channel that its port
faces. The decision unit, with the reduction and the loop controller, stands east of the middle of
the lane column and west of the keep-out, so the partial sums and the estimate broadcast have the
shortest spread. The response builder stands south of it near lanes 0 and 1. The APB bridge, the
register file and the result stage stand near the north edge east of the bank column. The input
stage fills the south channel below the west column.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - ports
     - span
   * - west
     - ``chip_*``, ``chan_*``, ``clk``, ``rst_n`` (76 pins)
     - south of row 4, y = 10 to 200
   * - north
     - ``res_*``, ``apb_*``, ``pclk``, ``presetn`` (118 pins)
     - east of the bank column, x = 1,600 to 2,600
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (42 pins)
     - east of the bank column, x = 1,600 to 2,600
   * - east
     - supply only
     -

Signal pins on the west edge are on met3 and those on the north and south edges on met2.

Power grid
----------

Signals route on met1 to met4, and the grid uses met1, met4 and met5.

* met1 rails, 0.48 um wide, follow every standard-cell row. Rows stop at the macros and at the
  keep-out, so no rail enters the keep-out.
* met4 straps run north to south, 1.6 um wide, with one strap of each rail every 54.4 um. They
  stop at the macros and at the keep-out.
* met5 straps run west to east across the whole die, 1.6 um wide, with one strap of each rail
  every 54.4 um (40 a rail). They pass over the macros and the keep-out.
* Each SRAM's ``vccd1`` and ``vssd1`` stripes (met4, at its west and east edges) are crossed by
  the met5 straps and joined to them by vias, about seven crossings a stripe.
* The grid is fed at the met5 straps' pins on the west and east die edges.

The static drop must stay within 3% of the supply on each rail, with 4 mW in each SRAM. The
specification gives the budget and a first-order estimate.
