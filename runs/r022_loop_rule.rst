r022: a loop rule on the code energies against the symbol_21 miss
==================================================================

The bench's ``symbol_21`` run had failed since run r008. With the path of shift 3 at delay 8 and
chip noise 0.3, code 0 is sent 15.6 dB above the other codes, and round 0 kept absent code 8,
which shares its first eight chips with code 0, at an ENERGY of 33,556 against a threshold of
6,000. The set therefore held and the loop ended after one round, with code 1's energy 39.7% off.
Two attempts had left the miss in place: the truncated offset-0 correlations of design review S4
(run r011) and six other two-sweep schedules in the model (run r017). Both runs found that more
sweeps remove code 8 (five in a round of the model), and that the estimates already carry over
from round to round. The miss was in the loop's stopping rule, which let one round's set stand
while its energies were still moving.

Change
------

Commit 6f15ddb, for design review S4, in the specification (Loop), the model and the RTL. A round
after round 0 has settled when every kept code's ENERGY is within a quarter of its ENERGY in the
previous round, and the loop goes on while the set changes or a round has not settled, for at most
three rounds as before. Round 0 never settles, so every slot with candidates runs at least two
rounds. The decision unit keeps the previous round's 16 energies in a register that shifts once
for every code decided, each as its eight leading bits and the count of bits dropped below them.
The worst case, three rounds of 16 codes, is unchanged.

The first RTL version kept all 32 bits of each energy. Its netlist put the starting utilization at
45.50% (899,336 um2 of cells after the scan swap), outside the targets check's band of 45 +- 0.5%,
so the stored energies were cut to eight leading bits, with the same rule in the model. The
netlist then gave 45.36% (889,394 um2, 66,628 cells, against 879,407 um2 and 65,539 cells before).

Model
-----

``make sweep-variants`` at commit 6f15ddb, with the slots of run r017. Each schedule of r017 now
runs under the new loop rule, and four loop rules run with the specified sweeps. A slot counts as
resolved as in r017. The column of rounds gives the mean number of rounds of the ordinary and the
loaded slots.

.. list-table:: slots resolved, the worst ENERGY error of the symbol_21 groups, mean rounds
   :header-rows: 1

   * - loop rule, with the specified sweeps
     - delay 8, noise 2.0
     - delay 8, noise 0.3
     - delay 0, noise 0.3
     - ordinary
     - loaded
     - mean rounds
   * - specified: set and energies hold
     - 30 of 30 (6.0%)
     - 30 of 30 (8.7%)
     - 30 of 30 (7.3%)
     - 80 of 80
     - 36 of 40
     - 2.35, 2.92
   * - the set holds (the rule of runs r008 to r021)
     - 30 of 30 (9.7%)
     - 11 of 30 (41.1%)
     - 30 of 30 (7.3%)
     - 80 of 80
     - 33 of 40
     - 2.06, 2.48
   * - the set holds, round 1 always runs
     - 30 of 30 (9.7%)
     - 24 of 30 (19.6%)
     - 30 of 30 (7.3%)
     - 80 of 80
     - 34 of 40
     - 2.06, 2.52
   * - three rounds always
     - 30 of 30 (6.4%)
     - 30 of 30 (8.7%)
     - 30 of 30 (2.1%)
     - 80 of 80
     - 36 of 40
     - 3.00, 3.00
   * - energies within an eighth
     - 30 of 30 (6.0%)
     - 30 of 30 (8.7%)
     - 30 of 30 (3.5%)
     - 80 of 80
     - 36 of 40
     - 2.52, 2.92

Running round 1 always is not enough, because code 8 still passes after four sweeps in 6 of the
30 slots. The energy test resolves every symbol_21 slot and three more loaded slots, with a
quarter of a round more on ordinary slots than the rule before and two thirds of a round less
than three rounds always. An eighth gains nothing over a quarter and runs more rounds. Under the
new rule, codes by falling matched-filter energy resolve all 40 loaded slots, and the symmetric
sweep and the matched-filter start lose 8 of the 30 slots at delay 8 and noise 0.3. No schedule
was changed.

Testbench
---------

``make bench`` at commit 6f15ddb (LANES 6): 11 of 11 runs pass. The slot of runs r011, r017 and
r021 now runs three rounds and gives the mask that the stimulus sends::

    frame of slot 9 (path at delay 8, chip noise 0.3, trial 1) matches: mask 0287 flags 00 rounds 3 realign 0, 17742 cycles
    path at delay 8, chip noise 0.3, trial 1: mask 0287, largest energy error 8.31% (code 1), code 8 energy 2230, threshold 6000
    build/bench/lanes6 symbol_21             pass    3.2 s  FIGURE symbol_21_energy_error_pct 8.31 at delay 8, 6.18 at delay 0; masks changed in 0 and 0 of 6 slots

The workload's first slot keeps all 16 codes through three rounds and takes 44,082 cycles
(``FIGURE slot_cycles``, 41,961 before), 554 more than the specification's table for the worst
case and 4,518 under the 48,600 of a slot. The specification now states the measured figure.
``dynamic_range`` gives 26.4 dB as before. ``make bench-model``: 147 passed, 0 failed, and at the
low-SNR point of the SF1 test 0 of 100 QPSK pairs and 73 of 100 bursts are flagged (1 and 72 in
run r008). Bench fault ``loop_set_only`` plants the old rule in the RTL.

Layout and sign-off
-------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 6f15ddb, its build folder a
link to an empty folder under ``/var/cache``, started at 14:47 UTC. Synthesis gave 66,627 cells,
15,820 of them registers (65,538 and 15,611 before). The outline is the frozen one. The flow's final
timing of the base was +1.417 ns setup at ss and +0.106 ns hold at ff. Global routing ended 308
tracks over the router's adjusted capacity on 305 edges, with free tracks on every edge, and
detailed routing left no violation. The ECO round at 13.333 ns found no failing path (+0.763 ns at
ss before the round) and changed nothing: 0 added, 0 resized, 0 moved of 78,417 cells, and 0 nets
rerouted. Base sign-off::

    PASS  mutants      2 of 2 items passed, 1616 s
    PASS  lvs          10 of 10 items passed, 2072 s
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: base sign-off, run r020 (previous netlist) against run r022
   :header-rows: 1

   * - figure
     - r020
     - r022
   * - setup slack, ``func`` at ss (ns)
     - +1.377
     - +1.529
   * - hold slack at ff (ns)
     - +0.085
     - +0.090
   * - ``clock_skew_ns``
     - 0.246
     - 0.278
   * - ``port_skew_ns``
     - 0.079
     - 0.104
   * - ``clock_slew_ps``
     - 131.6
     - 129.5
   * - ``power_mw`` (workload, tt)
     - 154.2
     - 155.1
   * - ``ir_drop_pct``
     - 0.304
     - 0.307
   * - ``bench_slot_cycles``
     - 41,961
     - 44,082
   * - mutants caught
     - 29 of 30
     - 29 of 30
   * - cell area (um2)
     - 977,332
     - 974,659

The clk spread
--------------

The targets check, run on the layout as soon as it was routed (``make own-targets`` with a folder
of its own), read::

    PASS start_utilization      45.36%, 66628 cells of 889394 um2, macros 2276308 um2, core 6979249 um2 45 +-0.5
    FAIL clk_skew               0.300 ns over 15732 registers and 16 memory pins             0.25 ns
    PASS pclk_skew              0.008 ns over 88 registers and 0 memory pins                 0.25 ns

``scripts/clock_stages.tcl`` on the final DEF with the check's maximum RC SPEF, with the sinks
grouped by the channel root above them:

.. list-table:: clk arrival at ss with maximum RC, ns
   :header-rows: 1

   * - sinks
     - count
     - earliest
     - latest
     - spread
   * - channel below the first macro row
     - 422
     - 4.210
     - 4.333
     - 0.123
   * - channels between the rows (1 to 3)
     - 480
     - 4.196
     - 4.336
     - 0.140
   * - channel above the last row
     - 66
     - 4.380
     - 4.432
     - 0.052
   * - every other sink
     - 14,780
     - 4.133
     - 4.370
     - 0.236

The new netlist gave a new placement draw. On it the top channel's subtree, which holds SRAM
clock pins, comes out about 60 ps later than the rest, as channel subtrees did on placement
seeds 2 and 3 of the previous netlist (run r018). Without it the spread would be 0.237 ns. No
attempt on the tree was made in this run. The ``clock-skew`` row returns to ``signoff/pending``
with this figure, and sign-off's own ``clocks`` check passed with a ``clock_skew_ns`` of 0.278 ns.

ECO revision
------------

The ECO revision's sign-off (``signoff/bcd_eco.toml``) started when the base's ended, at 15:56.
At 15:58 a release run of the base was started beside it on the same build, with its own output
folder. The two needed more memory than the machine's 47 GB, and the kernel killed the ECO
revision's sign-off after its ``sdc`` check::

    PASS  frozen       8 of 8 items passed, 661 s
    PASS  sdc          21 of 21 items passed, 955 s
    /bin/bash: line 9: 11283 Killed                  signoff run signoff/bcd_eco.toml -j 8 --record

Every check that had ended passed, ``equiv`` and ``frozen`` among them. The checks that had not
ended (``drc``, ``lvs``, ``routing``, ``rtl``, ``gatesim``, ``ir``, ``mutants``, ``goals``) and the
verdict are not known from this run, and its record rows were not written. Two sign-off runs at
once exceed this machine's memory.

Release bars on the base
------------------------

``signoff run signoff/bcd.toml --release -j 6`` from a clone of commit 6f15ddb with the base's
rows of the renewed record committed, on the same build, from 15:58 to 16:56::

    PASS  drc          3 of 3 items passed, 3179 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS bcd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its 86 figures equal the record run's, apart from the RTL simulation's run time.

Own checks
----------

``make checks`` at the end of the run::

    pass  scan-shift  20 passed, 0 failed (build/checks/scan-shift.log)
    pass  xcheck      1 passed, 0 failed (build/checks/xcheck.log)
    FAIL  targets     6 passed, 1 failed (build/checks/targets.log)
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def (build/checks/floorplan.log)
    pass  bound       9 passed, 0 failed (build/checks/bound.log)
    checks: 4 passed, 1 failed

``make signoff`` exited 2. ``make check-faults`` on the same build passed 4 of 5::

    FAIL  fault targets: verdict FAIL, missing '^FAIL pclk_skew ' (build/checks/faults/targets.log)

The planted fault puts ``clkinv_1`` in place of the ``clkinv_16`` of one pclk leaf. On this
layout the leaf drives fewer sinks than on the previous one, and the pclk spread rose to 0.197 ns
only, under the 0.25 ns bound. The fault now plants ``clkinvlp_2``, the slowest clock inverter of
the library. ``make fault-targets`` with it on the same build read ``FAIL pclk_skew 0.397 ns`` and
passed::

    pass  fault targets: the check failed on 2_6_scan.def final.def

The ECO revision's sign-off was then run alone on the same build (``signoff run
signoff/bcd_eco.toml -j 8 --record`` in the clone of the run, 16:56 to 17:48)::

    PASS  frozen       8 of 8 items passed
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.974 ns at ss at 13.333 ns, hold +0.090 ns at ff, ``eco_change_pct`` 0, 668 nets
rerouted by sign-off's count, 160.1 mW, IR drop 0.318%, 70 of 70 outputs and 15,820 of 15,820
registers proved equal to the base's synthesized netlist. The release bars were not run on the
ECO revision.
