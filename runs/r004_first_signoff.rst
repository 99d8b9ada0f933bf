r004: first whole sign-off of the routed base
=============================================

The flow was run from synthesis to the merged GDS on commit 0157ab5, and the sign-off command was
run whole on that layout (``signoff run signoff/bcd.toml -j 8 --record``), both modes at all three
corners. The run took 69 minutes, of which the DRC deck took 33. It ended in SIGNOFF FAIL with 23
checks passed. Its figures are in ``runs/signoff.csv``.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack, func, ss_100C_1v60
     - +2.226 ns at 13.888 ns
   * - worst hold slack, func, ff_n40C_1v95
     - +0.082 ns
   * - port skew of clk, ss
     - 0.109 ns (at most 0.5)
   * - utilization (cells and macros over the core)
     - 47.3%
   * - power, workload run, tt_025C_1v80
     - 151.8 mW (64.0 mW in the SRAMs)
   * - lines and branches covered
     - 99.0% and 97.3%
   * - mutants caught
     - 83.3% (25 of 30)
   * - DRC and LVS
     - clean

The flow's own report read +1.572 ns of setup slack, 0.65 ns less than the sign-off extraction.

Misses
------

::

    FAIL  structure    unread_input: apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  antenna      net392 on met4 at u_rx0.u_macro/din0[2] (ratio 1740.13, at most 400.00),
                       net400 on met4 at u_rx0.u_macro/din0[6] (ratio 6417.60, at most 3312.80)
    FAIL  clocks       slew/func/tt_025C_1v80: 280.38 ps (at most 150), u_bank3.rdata1_q[31]$_DFFE_PP_/CLK; 55 of 15318 pins over
    ERROR ir           power.sources: ['met5', 3035.0, 2325.6] lies on no wire of VDD
    FAIL  rtl          2 of 70 outputs differ from the RTL: chan_ready, chip_ready
                       250 registers of the RTL have no partner: u_input.state_q[2], rx_tag[1], ...
    FAIL  mutants      83.333 % (at least 85), 25 of 30 caught

The unread inputs follow from the interface. Registers are words, so the two low address bits are
not decoded, and the bridge starts on ``apb_psel`` whatever ``apb_penable`` is (finding R5). They
are now listed under ``[[allow]]`` with that reason.

The feed points of the grid were written for the core of an earlier floorplan, 10.6 um wider.
``make power-sources`` wrote them again from the current grid.

The two antenna nets run on met4 into data pins of one receive buffer. The flow's own check passes
them, so its repair does not see the gate area that the run-time copy of the SRAM view gives these
pins. The clock slew misses are at the read registers of bank 3, whose leaf nets run along the data
face. The register pairing of the RTL check fails in the input stage, whose two-dimensional arrays
are flattened under other names by synthesis. The equivalence check proves the same netlist equal
to the RTL. These three and the mutant score stand in ``signoff/pending``.
