Dalton-BCD integration
======================

The block ``bcd`` is delivered as one hard macro in sky130hd on a single supply. It holds eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, routes its signals on met1 to met4 and its grid on
met4 and met5, and leaves a 200 um square on its east edge for the SoC's eFuse bank. Its clocks
are ``clk`` (72 MHz in the base stepping) and ``pclk`` (25 MHz), asynchronous to each other.

Figures are those of run r006 (commit 49bf1d6) unless another run is named, and the whole
sign-off of the r006 base passes. Coordinates are in um from the lower left corner of the
block.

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
     - ``chip_*``, ``chan_*``, ``clk``, ``rst_n``
     - 76
     - met3
     - y = 20.74 to 151.30
   * - north
     - ``res_*``, ``apb_*``, ``pclk``, ``presetn``
     - 118
     - met2
     - x = 1,500.75 to 3,018.75
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 42
     - met2
     - x = 88.09 to 2,951.13
   * - east
     - ``VDD`` and ``VSS`` only
     -
     - met5
     - the met5 straps

The DEF gives the place of each pin. The ECO revision keeps these places, because the pin
placement is frozen with the netlist.

Keep-out
--------

The eFuse bank's square runs from x = 2,839.22 to 3,039.22 and y = 1,072.32 to 1,272.32, against
the east edge. The block puts no cell, row or met1 to met4 shape inside it, and keeps its cells a
further 6.9 um away on the west, north and south sides. Fifteen of the block's met5 straps (eight
of ``VDD`` and seven of ``VSS``) cross the square to the east edge of the core, so the eFuse bank
and its wiring must stay on met4 and below there.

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
     - y of the strap centres
   * - ``VDD``
     - 85
     - 40.8 to 2,325.6, every 27.2 um
   * - ``VSS``
     - 85
     - 27.2 to 2,312.0, every 27.2 um

The SoC must feed each strap at both ends, at the west and east core edges (x = 14.8 and
x = 3,024.42), which gives 170 feed points on each rail. The block's drop analysis, in the flow
and at sign-off, takes its sources at these points. The block is held to a static drop of 3% per
rail with 4 mW in each SRAM, counted from those points. The SoC's drop up to them adds to it, and
the chip's budget must cover the sum. Sign-off of r006 finds 0.310% (5.58 mV) on ``VDD`` and
0.314% (5.65 mV) on ``VSS`` at the workload's power. The placement stage's estimate, at the timer's
default activity, is 0.49% on ``VDD`` and 0.51% on ``VSS``. Both rest on the 4 mW assumed for each
SRAM, so they are estimates.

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
     - west
     - 13.888 ns in ``func``, 13.333 ns after the ECO, 50 ns in ``shift``
     - the SRAMs and all registers outside the ``pclk`` side of the APB bridge
   * - ``pclk``
     - north
     - 40 ns in ``func``, 50 ns in ``shift``
     - the ``pclk`` side of the APB bridge, 88 flops

The two clocks have no phase relation. Each crossing between them ends in a two-flop
synchronizer or in a register that a synchronized handshake enables, and the constraints bound
each crossing to one ``clk`` period with no hold check. The SoC needs no relation between them.

Timed at the slow corner on the extraction of the routed r006 layout, without derates, the
``clk`` registers are clocked 4.027 ns to 4.508 ns after the ``clk`` pin and the 16 SRAM clock
pins 4.058 ns to 4.333 ns after it. The ``pclk`` registers are clocked 0.976 ns to 0.984 ns after
the ``pclk`` pin. The port budgets below count from this mean arrival at the registers, not from
the pin, so the SoC's registers that talk to the block must be clocked at about the same arrival.

``rst_n`` resets the ``clk`` domain and ``presetn`` the bridge. Both are active low, may be
asserted at any time, and are released through a two-flop synchronizer in their own domain.
``rst_n`` also reaches the ``pclk`` domain through a synchronizer that it clears asynchronously.
The SoC needs no order between the two resets, and either may be asserted alone, as the interface
specification describes. The constraints bound each reset pin to one ``clk`` period (13.888 ns) to
its first flops, with no hold check. A reset may come from any clock or from none.

Port timing
-----------

Each budget is the share of the period that is spent outside the block, between the clock at the
block's registers and the pin. The minimum delay is 0 ns on all ports. The block is timed with
each input driven by ``sky130_fd_sc_hd__buf_2`` and each output loaded with 20 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 10 18 21 21

   * - ports
     - clock
     - share in ``func``
     - at 72 MHz
     - in ``shift``
   * - ``chip_*``, ``chan_*``
     - clk
     - 40%
     - 5.556 ns
     - 20.0 ns
   * - ``res_*``
     - clk
     - 45%
     - 6.250 ns
     - 20.0 ns
   * - ``apb_*``
     - pclk
     - 50%
     - 20.000 ns
     - 20.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 40%
     - 5.556 ns
     - 20.0 ns
   * - ``scan_in[19]``, ``scan_out[19]``
     - pclk
     - 40%
     - 16.000 ns
     - 20.0 ns

The budgets of an interface apply in both directions, its return signal included (``chip_ready``,
``chan_ready``, ``res_ready``). After the ECO the same shares apply to the 13.333 ns period.

Layout timing
-------------

The flow times the routed r006 layout at the ``func`` periods with ``scan_en`` left free and
``test_mode`` held at 0, on its extraction with the platform's nominal rules and on the SRAM's
typical view. Sign-off times the same layout in ``func`` with its own extraction at each corner
and finds +1.882 ns of setup slack at the slow corner and +0.087 ns of hold slack at the fast one.
Memory paths in both are estimates.

.. list-table:: Worst slack of r006 by the flow
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - ss, 1.60 V, 100 C
     - +1.446 ns
     - +0.386 ns
   * - ff, 1.95 V, -40 C
     - +5.583 ns
     - +0.090 ns

Test
----

All flops are scan flops, and all clock gates take ``scan_en`` as its test enable. The chains
are stitched by location after the first placement. Chains 0 to 18 each hold the ``clk`` flops of
one stripe of the core, numbered from west to east, and chain 19 holds the ``pclk`` flops. The flow
writes the order of each chain beside the layout.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 0 to 18
     - clk
     - 801 or 802
     - ``scan_in[i]``, ``scan_out[i]``
   * - 19
     - pclk
     - 88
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
     - 13.888 ns and 40 ns
   * - ``shift``
     - 1
     - 1
     - 50 ns on both

In ``shift`` the scan flops take their scan inputs and the clock gates are open. ``test_mode``
passes ``rst_n`` and ``presetn`` straight to the flops past their synchronizers, so that the
tester holds the resets. Only these two modes are constrained, and sign-off times these two.
``test_mode`` is a constant of its mode there and must not change while ``clk`` runs in
``func``. ``scan_en`` reaches its 15,459 pins through a tree of 957 buffers and inverters, with
no net driving more than 42 pins. ``scan_out`` carries no function in ``func``.

SRAM timing
-----------

The kit's SRAM has a typical view only (tt, 1.8 V, 25 C). The flow and sign-off use it at the slow
and fast corners with a derate of 10% on its delays. Any figure that involves a memory path
is therefore an estimate, among them the bank read, which leaves half a period after the macro's
falling-edge read for wire and setup, and the hold of the memories' inputs. The view limits the
address and mask pins to a transition of 0.04 ns, which no cell meets at the slow corner. The flow
reads a run-time copy of the view without that limit, and its LEF adds a gate area to each input
pin for antenna repair. ``make views`` writes both copies, and a chip-level timing run of the block
must read the same copies.

Hand-off views
--------------

``make handoff`` writes the views of the block into ``build/handoff``, reading the routed base
in ``build/pnr`` that ``make finish`` leaves. The views of the 75 MHz revision are written from
``build/eco`` with ``make handoff HANDOFF_FROM=build/eco HANDOFF_DIR=build/eco/handoff``, which
also sets the ECO period of 13.333 ns. The layout database is read by the project's flow alone,
and other tools take the DEF.

.. list-table:: Views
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
       core
     - all
   * - Liberty
     - ``bcd_ss_100C_1v60.lib``, ``bcd_tt_025C_1v80.lib``, ``bcd_ff_n40C_1v95.lib``
     - timing model of the routed block in ``func``, on that corner's cell library and SPEF
     - one each
   * - netlist
     - ``bcd.v``
     - routed netlist without tap, fill and decoupling cells. The antenna diodes stay in,
       because the SPEF names their pins. The synthesized netlist before scan is
       ``build/syn/bcd.v``.
     - all
   * - netlist with supplies
     - ``bcd_power.v``
     - routed netlist with ``VDD`` and ``VSS`` connected, tap and decoupling cells included
       and fill cells left out
     - all
   * - SPEF
     - ``bcd_ss_100C_1v60.spef``, ``bcd_tt_025C_1v80.spef``, ``bcd_ff_n40C_1v95.spef``
     - extraction of the routed database with the kit's maximum, nominal and minimum rules
       (``rules.openrcx.sky130A.*.calibre``)
     - ss max, tt nom, ff min
   * - SDC
     - ``bcd_func.sdc``, ``bcd_shift.sdc``
     - ``constraints/bcd.sdc`` as sign-off reads it in each mode on the built tree, written
       out with every value resolved. Port delays refer to the clock pin of a register near
       the mean arrival, so the written files need none of the sign-off command's SDC
       procedures that the source file calls.
     - all
   * - DEF
     - ``build/pnr/final.def``
     - finish stage
     - all
   * - scan order
     - ``build/pnr/scan_chains.txt``
     - scan stitching
     - all

Each corner's Liberty and SPEF are written in a session of their own, which loads that corner
alone, because with several corners loaded the fast model can take the slow delays. The models
are timed with ``scan_en`` and ``test_mode`` at 0. They are written from a copy of the
constraints without the ports' driving cell and load, which name a cell of the slow library, so
each port keeps the model's own tables. The models carry the constraints' derates (5% on every
path, 10% on the SRAMs), and a chip-level run must not derate the block's arcs again. The model
writer leaves out exceptions that are given with ``-to``, so the crossings between ``clk`` and
``pclk`` that reach a port can be timed tighter than at sign-off.

The SRAM has a typical view only, and the models use it at all three corners as the flow and
sign-off do. Memory paths in the slow and fast models are therefore estimates.

The LEF leaves the eFuse square open on every layer below met5. The keep-out's routing
blockages are dropped before the abstract is written, since they would otherwise become
obstructions where the SoC places and wires the eFuse bank. The met5 obstruction covers the
whole core, the square included, as the straps do.

``make handoff`` fails unless every view exists and is not empty and the fast model's
clock-to-output is shorter than the slow model's. The figures are each model's worst
clock-to-output at its lightest load and sharpest clock, the clock tree included.

.. list-table:: Clock-to-output of the models on the r006 base
   :header-rows: 1

   * - corner
     - worst output
     - ``res_valid``
   * - ss, 1.60 V, 100 C
     - 7.383 ns (``scan_out[1]``)
     - 5.546 ns
   * - tt, 1.80 V, 25 C
     - 3.941 ns (``scan_out[18]``)
     - 2.976 ns
   * - ff, 1.95 V, -40 C
     - 2.589 ns (``scan_out[18]``)
     - 1.955 ns
