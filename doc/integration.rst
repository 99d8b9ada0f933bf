Dalton-BCD integration
======================

The block ``bcd`` is delivered as one hard macro in sky130hd on a single supply. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, routes its signals on met1 to met4 and its grid on
met4 and met5, and leaves a 200 um square on its east edge for the SoC's eFuse bank. Its clocks
are ``clk`` and ``pclk`` (25 MHz), asynchronous to each other.

Two revisions are delivered. The base runs ``clk`` at 72 MHz and ships in the current stepping.
The ECO revision runs it at 75 MHz for the next stepping. It is the routed base after one timing
ECO round, with the same netlist function, outline, pins, macro places, power grid and clock tree.

Figures are those of run r027 (commit 397eda0): the netlist with the loop rule of design review S4,
the slot pairing and APB bridge of commits 1b375ed and 59856ac and the count of lost slots of commit
b240fb1, and the clock tree with a root per macro channel (run r014), whose electrical repair keeps
a margin of 20% under the load and slew limits (commit 308017f). A clock balance stage after routing
(commit 8d07232) resizes clock buffers and inverters of the base to narrow the spread of the ``clk``
arrivals at ss with maximum RC. In run r027 it resized 8 cells, which took the spread from 0.246 to
0.196 ns. The route stage, the clock balance stage and the ECO round run the same antenna check as
sign-off and buffer each pin that it names (commit d8cfa07), and in run r027 it named none. The
clock insertion delays, the reference registers' arrivals, the timing models' figures and the scan
chains of both revisions are that run's.
Coordinates are in um from the lower left corner of the block.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 22 26 26

   * - item
     - base
     - ECO revision
   * - ``clk`` period in ``func``
     - 13.888 ns (72 MHz)
     - 13.333 ns (75 MHz)
   * - routed database
     - ``build/pnr``
     - ``build/eco``
   * - hand-off views
     - ``build/handoff/base``
     - ``build/handoff/eco``
   * - sign-off
     - SIGNOFF PASS (r027)
     - SIGNOFF PASS (r027)
   * - worst setup slack, ss
     - +1.871 ns (r027)
     - +1.316 ns (r027)
   * - worst hold slack, ff
     - +0.077 ns (r027)
     - +0.077 ns (r027)
   * - standard cells changed by the ECO round
     -
     - none in r020, r022, r026 and r027, where no path failed at 13.333 ns. In r010, on
       an earlier netlist, 9 resized and 41 moved (0.066%, limit 3%)

In run r027 no path failed at 13.333 ns (+1.124 ns at ss in the flow) and the round changed no
cell. Its antenna repair after the incremental global route added no antenna diode, and the
revision's cell area equals the base's. Sign-off counts 2 nets rerouted, so its wires differ from
the base's on those two nets. In run r020, on an earlier netlist, the same repair added 9
antenna diodes and sign-off counted 647 nets rerouted. Its pins,
outline and clock tree do not (sign-off's ``frozen``), nor do its macro places and the supply nets'
special wiring (the project's own ``frozen`` check). In run r010, on an earlier netlist,
the round resized 9 cells and moved 41 by sign-off's count on the paths from ``scan_en`` into the
APB bridge, which only the flow's constraints time at 13.333 ns. Cells that drive a clock net stay
where they stand, since the tree is frozen (in run r009 the legalization moved a leaf buffer and
the ``frozen`` check failed). Sign-off holds the revision to the specification's ECO limit as the
goal ``eco_change_pct``.

The ECO revision is proved equal to the frozen netlist by two checks of its own sign-off. The
equivalence check compares the revision's netlist with the base's synthesized netlist.
In run r027 it proved 70 of 70 outputs, the next states, clocks and resets of 15,832 of 15,832
registers and 472 of 472 macro inputs equal, with ``scan_en`` at 0 and the scan outputs left out.
The ``frozen`` check compares the revision's DEF with the base's final DEF and found no change to
the logic (8 of 8 items passed).

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,039.22 um x 2,344.64 um (7.126 mm2)
   * - core
     - 3,011.62 um x 2,317.44 um (6.979 mm2) from (13.80, 13.60)
   * - rows
     - 852 rows of 2.72 um, ``unithd`` sites of 0.46 um
   * - signal layers
     - met1 to met4, no signal shape above met4
   * - supply layers
     - met1, met4 and met5, supply pins on met5

.. list-table:: Pins
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - edge
     - ports
     - pins
     - layer
     - span
   * - west
     - ``chip_*``, ``chan_*``, ``rst_n``
     - 75
     - met3
     - y = 20.74 to 151.30
   * - north
     - ``res_*``, ``apb_*``, ``pclk``, ``presetn``
     - 118
     - met2
     - x = 1,500.75 to 3,018.75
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
   * - west and east
     - ``VDD`` and ``VSS`` only
     -
     - met5
     - the ends of the met5 straps

The DEF gives the place of each pin. Both revisions have the same outline and pin places.

Keep-out
--------

The eFuse bank's square runs from x = 2,839.22 to 3,039.22 and y = 1,072.32 to 1,272.32, against
the east edge. The block puts no cell, row or shape on li1 to met4 inside it, and keeps its cells
a further 6.9 um away on the west, north and south sides. The SoC may place the eFuse bank there
and wire it on li1 to met4, up to and across the east edge.

Fifteen met5 straps of the block's grid cross the square to the east edge of the core at
x = 3,025.42: eight of ``VDD`` at y = 1,074.4 to 1,264.8 and seven of ``VSS`` at y = 1,088.0 to
1,251.2, every 27.2 um, each 1.6 um wide. met4 carries no strap there, since the grid's met4 straps
stop outside the square. The SoC must therefore put nothing on met5 over the square except its
own feeds to the straps' east ends.

The LEF's obstructions leave the square open on every layer below met5. On met5 one obstruction
covers the core, so 93.1% of the square is obstructed there and only the strip east of the core
(x = 3,025.42 to 3,039.22) is open. The LEF's outline still covers the whole square, so the SoC's
placement must let the eFuse bank overlap the block's outline there. The hand-off check measures
these obstructions in every written LEF.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V nominal (1.60 V at the slow corner,
1.95 V at the fast one). The SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside the block.
The supply pins are the met5 straps themselves, 1.6 um wide, running across the core from
x = 13.80 to 3,025.42.

.. list-table:: Supply pins
   :header-rows: 1

   * - net
     - straps
     - y of the strap centers
   * - ``VDD``
     - 85
     - 40.8 to 2,325.6, every 27.2 um
   * - ``VSS``
     - 85
     - 27.2 to 2,312.0, every 27.2 um

The SoC must feed each strap at both ends, at the west and east core edges (x = 14.8 and
x = 3,024.42), which gives 170 feed points on each rail. The block's drop analysis, in the flow
and at sign-off, takes its sources at these points. The block is held to a static drop of 3% per
rail (54 mV), counted from those points, with 4 mW in each SRAM. The SoC's drop up to the feed
points adds to it, so the 3% is shared out: the block takes at most 0.319% (5.74 mV, the ECO
revision's worse rail in run r027), and the SoC's grid may drop at most 2.681% (48.3 mV) up to the
feed points.

.. list-table:: Static IR drop at sign-off, typical corner, workload activity
   :header-rows: 1

   * - revision
     - power
     - ``VDD``
     - ``VSS``
   * - base, r027
     - 153.6 mW
     - 0.304% (5.47 mV)
     - 0.308% (5.54 mV), the worse rail
   * - ECO revision, r027
     - 158.7 mW
     - 0.315% (5.67 mV)
     - 0.319% (5.74 mV), the worse rail

The drop analysis takes each SRAM at about 8.0 mW, the 4 mW that the sign-off limits set added to
about 4.0 mW from the power tables of the typical-only view at the workload's activity. That is
64.0 mW for the eight in the base and 65.4 mW in the ECO revision (run r027), twice the 32 mW that
the specification assumes, so the drops above cover the assumed SRAM power. The SRAMs' own power
rests on their typical-only view, so these drops are estimates.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 10 20 58

   * - port
     - edge
     - period
     - use
   * - ``clk``
     - north
     - 13.888 ns in the base and 13.333 ns in the ECO revision in ``func``, 50 ns in ``shift``
     - the SRAMs and all registers outside the ``pclk`` side of the APB bridge
   * - ``pclk``
     - north
     - 40 ns in ``func``, 50 ns in ``shift``
     - the ``pclk`` side of the APB bridge, 91 flops

The two clocks have no phase relation. Each crossing between them ends in a two-flop
synchronizer or in a register that a synchronized handshake enables, and the constraints bound
each crossing to one ``clk`` period with no hold check. The SoC needs no relation between them.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of the rising edge at the clock pins of the rising-edge registers
and of the SRAMs (``clk0`` and ``clk1``, 16 pins), after the edge at the block's clock pin. It
was measured in run r027 by ``make clock-insertion`` (``scripts/clock_insertion.tcl``), one corner
to a session with only that corner's library loaded, on the routed DEF and the hand-off SPEF of
that corner. The constraints of ``func`` are applied, with the clock pins driven by
``sky130_fd_sc_hd__buf_2``, but without their 5% derate, which raises every late arrival by 5%.
The hand-off SPEF is OpenROAD's extraction with the kit's rules and via resistances, as sign-off
extracts, and the mean arrivals equal sign-off's ``clock_arrival`` figures of run r027 at
every corner. The SoC balances its tree to these figures, and the timing models carry the same
latency.

.. list-table:: Clock insertion delay in ns, r027
   :header-rows: 1
   :widths: 14 12 12 10 10 10 10 10 10

   * - revision
     - clock
     - corner
     - registers min
     - max
     - mean
     - SRAMs min
     - max
     - mean
   * - base
     - ``clk``
     - ss
     - 4.235
     - 4.431
     - 4.300
     - 4.236
     - 4.370
     - 4.300
   * - base
     - ``clk``
     - tt
     - 2.347
     - 2.504
     - 2.403
     - 2.375
     - 2.467
     - 2.418
   * - base
     - ``clk``
     - ff
     - 1.572
     - 1.700
     - 1.619
     - 1.610
     - 1.672
     - 1.638
   * - base
     - ``pclk``
     - ss
     - 0.925
     - 0.932
     - 0.929
     -
     -
     -
   * - base
     - ``pclk``
     - tt
     - 0.526
     - 0.530
     - 0.528
     -
     -
     -
   * - base
     - ``pclk``
     - ff
     - 0.356
     - 0.359
     - 0.358
     -
     -
     -
   * - ECO revision
     - ``clk``
     - ss
     - 4.235
     - 4.431
     - 4.300
     - 4.236
     - 4.370
     - 4.300
   * - ECO revision
     - ``clk``
     - tt
     - 2.347
     - 2.504
     - 2.403
     - 2.375
     - 2.467
     - 2.418
   * - ECO revision
     - ``clk``
     - ff
     - 1.572
     - 1.700
     - 1.619
     - 1.610
     - 1.672
     - 1.638
   * - ECO revision
     - ``pclk``
     - ss
     - 0.925
     - 0.932
     - 0.929
     -
     -
     -
   * - ECO revision
     - ``pclk``
     - tt
     - 0.526
     - 0.530
     - 0.528
     -
     -
     -
   * - ECO revision
     - ``pclk``
     - ff
     - 0.356
     - 0.359
     - 0.358
     -
     -
     -

All ``clk`` registers and SRAMs hang on one tree, and so do the ``pclk`` registers on theirs. The
ECO round changes no cell of either tree, so the two revisions differ only by the cells that the
round resized, moved or added for antennas and the nets that it routed again (in run r027 none
resized, moved or added, and sign-off counts 2 nets routed again). The SRAM clock pins' load comes
from the SRAM's typical-only view, so their arrivals are estimates.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the bridge. Both are active low, may be
asserted at any time, and are released through a two-flop synchronizer in their own domain.
``rst_n`` also reaches the ``pclk`` domain through a synchronizer that it clears asynchronously,
so a pulse of any width is seen there. The SoC needs no order between the two resets, and either
may be asserted alone.

No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` or its
synchronized copy is low, ``chip_ready``, ``chan_ready`` and ``res_valid`` are 0, and every APB
access ends with ``apb_pslverr`` high and no effect. While ``presetn`` or its copy is low,
``apb_pready`` is 0. The copies are released at the second or third rising edge of their clock
after the reset pin rises. The Resets section of the Dalton-BCD interface gives the full rules,
including accesses in the first cycles after a reset.

The constraints bound each reset
pin to one ``clk`` period (13.888 ns in the base, 13.333 ns in the ECO revision) to its first
flops, with no hold check, so a reset may come from any clock or from none. In ``shift``,
``test_mode`` passes both resets straight to the flops, and the tester holds them.

Port timing
-----------

Each budget is the time spent outside the block, between the clock edge at the block's registers and
the pin. Inputs must be valid at the pin at most that long after the edge, and outputs are valid at
the pin that long before the next edge. The budgets count from the rising edge at one reference
register, the one nearest the mean arrival on the flow's extraction (on the hand-off SPEF it lies
0.034 ns after the mean at ss in the base of run r027), which the hand-off SDC names with
``-reference_pin`` and the table below locates. They do not count from the clock pin. The minimum
delay is 0 ns on all ports. The block is timed with each input driven by ``sky130_fd_sc_hd__buf_2``
and each output loaded with 20 fF.

.. list-table:: Port budgets in ns
   :header-rows: 1
   :widths: 30 8 10 13 13 13

   * - ports
     - clock
     - share
     - base ``func``
     - ECO ``func``
     - ``shift``
   * - ``chip_*``, ``chan_*``
     - clk
     - 40%
     - 5.556
     - 5.334
     - 20.000
   * - ``res_*``
     - clk
     - 45%
     - 6.250
     - 6.000
     - 20.000
   * - ``apb_*``
     - pclk
     - 50%
     - 20.000
     - 20.000
     - 20.000
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 40%
     - 5.556
     - 5.334
     - 20.000
   * - ``scan_in[19]``, ``scan_out[19]``
     - pclk
     - 40%
     - 16.000
     - 16.000
     - 20.000

The constraints round each share up to the picosecond. In ``shift`` every port has 40% of the
50 ns period. The budgets of an interface apply in both directions, its return signal included
(``chip_ready``, ``chan_ready``, ``res_ready``).

.. list-table:: Reference registers of the hand-off SDC, r027, arrival in ns
   :header-rows: 1
   :widths: 12 10 38 10 10 10

   * - revision
     - clock
     - reference register
     - ss
     - tt
     - ff
   * - base
     - ``clk``
     - ``u_engine.u_ctrl.update_q[4][7]$_DFF_PN0_/CLK``
     - 4.334
     - 2.445
     - 1.652
   * - base
     - ``pclk``
     - ``u_bridge.prdata_q[22]$_DFFE_PN0P_/CLK``
     - 0.929
     - 0.528
     - 0.358
   * - ECO revision
     - ``clk``
     - ``u_engine.u_builder.c_sum_q[20]$_DFF_P_/CLK``
     - 4.339
     - 2.451
     - 1.659
   * - ECO revision
     - ``pclk``
     - ``u_bridge.prdata_q[22]$_DFFE_PN0P_/CLK``
     - 0.929
     - 0.528
     - 0.358

To turn a budget into a time after the edge at the block's clock pin, add the reference
register's arrival at the corner. For example, a chip stream input of the base must be valid at the
pin by 9.890 ns (5.556 + 4.334 ns) after the ``clk`` pin's edge at ss. A chip-level run that
reads the timing models has no such register to refer to, and applies each budget in this way
from the block's clock pin.

Layout timing
-------------

Sign-off times each revision in ``func`` and ``shift`` at ss, tt and ff with its own extraction,
5% OCV and 10% on the SRAMs. The worst slacks of r027 are in the table of revisions. Memory
paths are estimates, as the next section explains.

Test
----

All flops are scan flops, and all clock gates take ``scan_en`` as its test enable. The chains
are stitched by location after the first placement. Chains 0 to 18 each hold the ``clk`` flops of
one stripe of the core, numbered from west to east, and chain 19 holds the ``pclk`` flops. The flow
writes the order of each chain beside the layout.

.. list-table:: Scan chains of the r027 layout
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0 to 18
     - clk
     - 828, or 829 in chains 2, 4, 6, 8, 10, 12, 14, 16 and 18
     - ``scan_in[i]``, ``scan_out[i]``
   * - 19
     - pclk
     - 91
     - ``scan_in[19]``, ``scan_out[19]``

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 13.888 ns (13.333 ns in the ECO revision), ``pclk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - 50 ns on both

In ``shift`` the scan flops take their scan inputs and the clock gates are open. ``test_mode``
passes ``rst_n`` and ``presetn`` straight to the flops past their synchronizers, so that the tester
holds the resets. Only these two modes are constrained, and sign-off times these two. ``test_mode``
is a constant of its mode there and must not change while ``clk`` runs in ``func``. In the final
DEFs of run r027, ``scan_en`` reaches the scan enables of 15,832 flops and 141 clock gates (15,973
pins) through a tree of 1,101 buffers and inverters, with no net driving more than 50 pins.
``scan_out`` carries no function in ``func``.

SRAM view and estimates
-----------------------

The kit's SRAM has a typical view only (tt, 1.8 V, 25 C). The flow, sign-off and the hand-off
models use it at the slow and fast corners with a derate of 10% on its delays. The view limits the
address and mask pins to a transition of 0.04 ns, which no cell meets at the slow corner. The flow
reads a run-time copy of the view without that limit, and its LEF adds a gate area to each input
pin for antenna repair. ``make views`` writes both copies, and a chip-level timing run of the block
must read the same copies.

These figures rest on that view and are therefore estimates:

* every timing figure of a path that starts or ends at an SRAM, among them the bank read, which
  leaves half a period after the macro's falling-edge read for wire and setup, and the hold of
  the memories' inputs
* the SRAM clock pins' insertion delays
* the SRAM arcs of the three Liberty models
* power and the static IR drop, which take each SRAM at about 8.0 mW

Hand-off views
--------------

``make handoff`` writes the views of both revisions, the base's into ``build/handoff/base`` from
``build/pnr`` and the ECO revision's into ``build/handoff/eco`` from ``build/eco``. ``make
handoff-base`` and ``make handoff-eco`` write one each, and ``make signoff`` writes both. Every
session of a revision reads that revision's database and constraints at its own ``clk`` period.
The layout database is read by the project's flow alone, and other tools take the DEF.

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 12 28 44 16

   * - view
     - file
     - how it is made
     - corner
   * - GDS
     - ``bcd.gds``
     - copy of the finish stage's GDS, with the cells' and the SRAMs' layouts merged in. Pin
       shapes are on the pin datatype (16) with their labels on datatype 5, and no copy is put
       on the drawing datatype (20).
     - all
   * - LEF
     - ``bcd.lef``
     - abstract of the routed database, with the signal pins on met2 and met3, the supply pins
       on the met5 straps, obstructions on li1 to met4 over the used area and on met5 over the
       core, none below met5 over the keep-out
     - all
   * - Liberty
     - ``bcd_ss_100C_1v60.lib``, ``bcd_tt_025C_1v80.lib``, ``bcd_ff_n40C_1v95.lib``
     - timing model of the routed block in ``func``, on that corner's cell library and SPEF
     - one each
   * - netlist
     - ``bcd.v``
     - routed netlist without tap, fill and decoupling cells. The antenna diodes stay in,
       because the SPEF names their pins.
     - all
   * - netlist with supplies
     - ``bcd_power.v``
     - routed netlist with ``VDD`` and ``VSS`` connected, tap and decoupling cells included
       and fill cells left out
     - all
   * - SPEF
     - ``bcd_ss_100C_1v60.spef``, ``bcd_tt_025C_1v80.spef``, ``bcd_ff_n40C_1v95.spef``
     - OpenROAD's extraction of the routed DEF with the kit's maximum, nominal and minimum rules
       (``rules.openrcx.sky130A.*.calibre``) and the via resistances of the kit's Magic
       technology file, as sign-off extracts
     - ss max, tt nom, ff min
   * - SDC
     - ``bcd_func.sdc``, ``bcd_shift.sdc``
     - ``constraints/bcd.sdc`` as sign-off reads it in each mode on the built tree, written
       out with every value resolved. Port delays refer to the clock pin of a register near
       the mean arrival, so the written files need none of the sign-off command's SDC
       procedures that the source file calls.
     - all
   * - DEF
     - ``build/pnr/final.def``, ``build/eco/final.def``
     - finish stage
     - all
   * - scan order
     - ``build/pnr/scan_chains.txt``
     - scan stitching, the same in both revisions
     - all

Each corner's Liberty and SPEF are written in a session of their own, which loads that corner's
cell library alone, because with several corners loaded the fast model can take the slow delays.
The models are timed with ``scan_en`` and ``test_mode`` at 0. They are written from a copy of the
constraints without the ports' driving cell and load, which name a cell of the slow library, so
each port keeps the model's own tables. The models carry the constraints' derates (5% on every
path, 10% on the SRAMs), and a chip-level run must not derate the block's arcs again. The model
writer leaves out exceptions that are given with ``-to``, so the crossings between ``clk`` and
``pclk`` that reach a port can be timed tighter than at sign-off.

The abstract is written after the keep-out's routing obstructions are removed from the database,
since they would otherwise become obstructions over the square where the SoC places and wires
the eFuse bank.

Each revision's ``make handoff`` fails unless every view exists and is not empty, each mode's
SDC has its ``clk`` period (13.888 ns or 13.333 ns in ``func``, 50 ns in ``shift``), the LEF has
no obstruction below met5 over the keep-out, and the fast model's clock-to-output is shorter than
the slow model's. It names each view that is missing or empty. ``make check-handoff-faults`` runs
the check on three bad copies of the base's views: one without ``bcd_tt_025C_1v80.lib`` and with
``bcd_shift.sdc`` emptied, one with a met3 obstruction in the square, and one whose ``func`` SDC
has 13.333 ns. It fails unless the check fails on each copy and names what was planted.

The clock-to-output figures are each model's worst at its lightest load and sharpest clock, the
clock tree included.

.. list-table:: Clock-to-output of the models, r027, in ns
   :header-rows: 1

   * - revision
     - corner
     - worst output
     - ``res_valid``
   * - base
     - ss, 1.60 V, 100 C
     - 7.973 (``scan_out[0]``)
     - 5.380
   * - base
     - tt, 1.80 V, 25 C
     - 4.349 (``scan_out[0]``)
     - 2.931
   * - base
     - ff, 1.95 V, -40 C
     - 2.838 (``scan_out[0]``)
     - 1.927
   * - ECO revision
     - ss, 1.60 V, 100 C
     - 7.973 (``scan_out[0]``)
     - 5.380
   * - ECO revision
     - tt, 1.80 V, 25 C
     - 4.349 (``scan_out[0]``)
     - 2.931
   * - ECO revision
     - ff, 1.95 V, -40 C
     - 2.838 (``scan_out[0]``)
     - 1.927
