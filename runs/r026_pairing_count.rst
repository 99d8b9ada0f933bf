r026: slot pairing by a count of lost slots, a faster bench build, and both revisions again
===========================================================================================

On the RTL of run r025 (commit 383197f), an early chip ``last`` followed by one left-out chip slot
still paired every later chip slot with the channel estimate of the timeslot four before it, as
did a chip slot of two or three beats that ended at the head of its queue. This run mends the
pairing, adds directed bench runs for it, shortens the bench's build, adds a margin to the
electrical repair, lays both revisions out again from synthesis and signs them off from a clean
checkout.

Pairing
-------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault
     - cause
     - mend
   * - An early chip ``last`` (or a chip slot that ends at the head of its queue) and one left-out
       chip slot: chip slot 3 met channel slot 1 at d = 2 and was discarded, and chip slot 5 then
       paired with channel slot 1 for good (RTL of commit 383197f).
     - Only a missing ``last`` marked its stream, so the table at d = 2 discarded the newer slot.
     - First (commit d75cf72): every framing drop marks its stream.
   * - With that mark, a channel framing drop answered by a chip discard by tag, then a one-beat
       chip slot and one left-out chip slot, and two one-beat chip slots around a left-out one
       against one on the channel stream, still paired every later chip slot with the estimate of
       the timeslot four before (runs ``pair_stale_mark`` and ``pair_both_short_skip``, RTL of commit
       3bcc8a3).
     - The mark stayed set after the other stream's discard by tag had made up for the drop, and
       one bit cannot tell one lost slot from two.
     - Commit 59856ac: a count of the slots each stream has lost since the last pair started (one
       for a framing drop or a discard by tag, two for a missing ``last``), and the tag distance
       read as the channel stream's lead in a window of four around the count.

The count ``n`` is the channel stream's lost slots less the chip stream's, limited to -3 to +3,
and cleared when a pair starts. The tag distance d is read as the channel stream's lead: the value
congruent to d that lies from n - 1 to n + 2 (n at most 0) or from n - 2 to n + 1 (n above 0).
With n = 0 this is the old table, so inputs without framing drops pair as before. The interface
specification (Discard and slot pairing) gives the table by n and d. Its Slot tags section now
counts the slot that the discard after a missing ``last`` takes as left out (commit f5b7a62),
since a missing ``last`` followed by one more left-out slot costs three timeslots in a row.

The first mend marked a stream for every framing drop, as the cause suggested. Reading it against
inputs that the interface allows found the two cases of the second row, and directed runs showed
both on the RTL of commit 3bcc8a3::

    pair_stale_mark       FAIL  frame of slot 4 (timeslot 3): 6 of 17 words differ
    pair_both_short_skip  FAIL  frame of slot 5 (timeslot 4): 5 of 17 words differ

In both, every frame after the disturbance paired the chips of timeslot m + 4 with the estimate of
timeslot m (in ``pair_stale_mark`` the chips of timeslot 5 with the estimate of timeslot 1 in place
of timeslot 3). A first start of this run from commit 3bcc8a3 was stopped
before its sign-off when the count replaced the mark.

Three more runs written for the count failed on the same RTL (with the bench of commit 4494fc6)::

    pair_three_lost          FAIL  frame (word 0 1a080015) arrived before slot 5 (timeslot 4) could start
    pair_missing_short_skip  FAIL  frame (word 0 1a080017) arrived before slot 6 (timeslot 5) could start
    pair_four_short          FAIL  frame (word 0 1a20001e) arrived before slot 6 (timeslot 5) could start

Tests
-----

New directed runs, each part checking every frame against its own timeslot's chips and channel
estimate, with STATUS and SLOT_COUNT:

.. list-table::
   :header-rows: 1

   * - run
     - input
     - RTL it fails on
   * - ``pair_early_skip``
     - early chip ``last`` in timeslot 1 and timeslot 2 left out; then a two-beat chip slot 1
       whose ``last`` is queued at the head
     - commit 383197f (``frame of slot 4 (timeslot 3): 6 of 17 words differ``)
   * - ``pair_both_early_skip``
     - early ``last`` on both streams in one pair, then a left-out and a one-beat channel slot
     - none of the earlier RTL (guards the channel stream's count, fault ``channel_mark`` then)
   * - ``pair_stray_waiting``
     - a one-beat slot beside the other stream's waiting slot, on each stream
     - fault ``head_compare``, which kills survivor 110 of run r025
   * - ``pair_stale_mark``, ``pair_both_short_skip``
     - the two cases above
     - commit 3bcc8a3
   * - ``pair_three_lost``
     - two one-beat slots around a left-out one, on each stream, a lead of three at d = 1
     - commit 3bcc8a3
   * - ``pair_missing_short_skip``
     - a missing ``last``, a one-beat and a left-out slot, a lead of four at d = 0
     - commit 3bcc8a3, and fault ``missing_one``
   * - ``pair_four_short``
     - four one-beat slots on one stream, the count held at three
     - commit 3bcc8a3, and fault ``saturation``

The combined sign-off run ``pairing`` now runs 13 directed runs in turn (96 frames). ``make
bench`` passed 27 of 27 and ``make bench-faults`` 21 of 21 on commit 4494fc6 and its faults. The
planted faults ``count_ignored``, ``early_uncounted``, ``tag_uncounted``, ``missing_one`` and
``saturation`` replace ``distance_two``, ``early_mark``, ``run_mark`` and ``channel_mark``, whose
lines the count removed. A fault now fails to build when any one of its lines changes no RTL.

Two limits remain, neither a fault of the RTL against the interface: a count that would wrap below
-4 cannot be caught by a legal input, since the table then already gives a wrong pair, and five or
more framing drops in a row on one stream put it beyond the count's reach.

Bench build
-----------

Sign-off's bench build took about 24 minutes in run r025 (compile 10:29 to 10:52), and the CI's
test command 61 minutes at its last landing, with three such builds (bench, coverage, mutants).
Every test task was inlined into the one process that called it, and that process became one C++
function of 218,000 lines. Each test now runs in a process of its own, started in turn by the
run's plan, so the simulator emits a function per test (commit 3bcc8a3). The frames and cycle
counts of every run are unchanged. On the bench of that commit, sign-off's bench check took 76 s,
coverage 84 s and mutants 346 s (CI, ``.ci/run`` with empty HOME, 5 of 5 in 9 minutes 10
seconds, beside the flow steps of the stopped start). The own bench builds in about 1.5 minutes.

Electrical limits
-----------------

The second start, from commit c13e468, failed the base's ``electrical`` check, with every other
check that had ended passing (drc had not ended when it was stopped)::

    FAIL  electrical   15 of 19 items passed, 520 s
        fail slew/func/ss_100C_1v60: 27 pins over; worst ANTENNA_130/DIODE 1.702 ns (at most 1.5), ANTENNA_128/DIODE 1.702 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst load_slew9414/X 383.4 fF (at most 353.4)

``net9414`` runs from the slew buffer ``load_slew9414`` (``buf_4``) near ``u_bank3`` at (1,306,
1,843) um to ``rebuffer847`` at (1,543, 782) um, through the channel between the macros, with 19
antenna diodes on it. On sign-off's extraction it carries 0.36 pF of wire and 0.02 pF of pins. The
clock tree stage repairs loads and slews on estimated wires, and this net came out longer once
routed; the diodes are a sign of its length, not the cause of the load. The clock tree stage's
repair now keeps 20% under the limits (``repair_design -slew_margin 20 -cap_margin 20``), and the
route stage sizes up any buffer or inverter that is still over a limit on the global routes
(commit 308017f). On the working build of that commit the repair inserted 190 buffers and resized
78 cells, the route stage found none over, and ``signoff run --only parasitics,electrical,slack``
passed with setup +1.830 ns and hold +0.095 ns. Without the margin, the route stage's step alone
had sized one buffer (``load_slew9344``) and named a ``nor4_1`` it could not size, but not
``load_slew9414``, whose global route read under the limit.

Run
---

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 308017f, with ``build/`` a
link to an empty folder, from 18:25, with no other sign-off run on the machine. Two earlier starts
were stopped: one from commit 3bcc8a3 before its sign-off, when the count replaced the mark, and
one from commit c13e468 after the base's electrical check had failed (above). The synthesized
netlist and both layouts were built again from nothing, and both final DEFs are byte for byte
those of the working build on which the electrical margin was tried.

Sign-off of the base, in the order of the verdicts and the last lines::

    PASS  equiv        6 of 6 items passed, 119 s
    PASS  bench        16 of 16 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 440 s
    PASS  slack        45 of 45 items passed, 444 s
    PASS  ir           2 of 2 items passed, 1211 s
    PASS  lvs          10 of 10 items passed, 1266 s
    PASS  gatesim      24 of 24 items passed, 1474 s
    PASS  mutants      2 of 2 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 2294 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=9.7337e+05 ... power_mw=154.6 period_ns=13.888 setup_slack_ns=1.8301 hold_slack_ns=0.094971 ...
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base sign-off took 38 minutes, against about 95 for the mutation check alone in run r025.

.. list-table:: base, before (run r025) and after
   :header-rows: 1

   * - figure
     - r025
     - r026
   * - cells after synthesis (sign-off's count)
     - 66,260
     - 66,262
   * - cell area (sign-off's count)
     - 969,843 um2
     - 973,367 um2
   * - setup slack at ss, ``func``
     - +1.904 ns
     - +1.830 ns
   * - hold slack at ff
     - +0.094 ns
     - +0.095 ns
   * - power of the workload at tt
     - 154.03 mW
     - 154.60 mW
   * - static IR drop, worse rail
     - 0.304%
     - 0.309%
   * - coverage, lines and branches
     - 99.0%, 98.2%
     - 99.0%, 98.2%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - clk mean arrival at ss (sign-off's ``clock_latency_ns``)
     - 4.239 ns
     - 3.684 ns
   * - clk arrival spread (targets check)
     - 0.282 ns (4.109 to 4.391 ns)
     - 0.358 ns (3.542 to 3.900 ns)

One mutant survives, the response builder's settle condition (survivor 4), which the bound checker
``a_candidates_once`` catches in the own bench. Survivor 110 of run r025 (``at_head`` ignoring a
queued misplaced ``last``) is now caught by ``pairing``. The mark that survivor 15 changed is gone.

The ECO revision's sign-off in the same run::

    PASS  frozen       8 of 8 items passed, 424 s
    PASS  electrical   19 of 19 items passed, 510 s
    PASS  slack        45 of 45 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 1680 s
    PASS  drc          3 of 3 items passed, 2612 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=159.67 period_ns=13.333 setup_slack_ns=1.2755 hold_slack_ns=0.093833 ...
    SIGNOFF PASS bcd_eco: 30 passed; not applicable: rebuilt, levels, faults, record

No path failed at 13.333 ns in the flow before the round (+1.153 ns at ss), so the round changed no
cell (``eco: 0 added, 0 resized, 0 moved of 76642 standard cells``). Its antenna repair added 2
diodes, and sign-off counted 643 nets rerouted and ``eco_change_pct`` 0. The equivalence check
proved 70 of 70 outputs and 15,829 of 15,829 registers equal to the base's synthesized netlist.

``make checks`` of the run, on both layouts::

    pass  scan-shift  20 passed, 0 failed
    pass  xcheck      1 passed, 0 failed
    FAIL  targets     6 passed, 1 failed
    pass  floorplan   check_floorplan: 0 failures in build/pnr/3_place.def
    pass  bound       9 passed, 0 failed
    pass  frozen      26 passed, 0 failed

The targets check failed on the clk arrival spread only::

    FAIL clk_skew               0.358 ns over 15738 registers and 16 memory pins             0.25 ns

``make signoff`` took 98 minutes 45 seconds and exited 2 on that failure. ``make check-faults``
passed 6 of 6 on the working build of the same layout. CI (``.ci/run`` with empty HOME) passed 5
of 5 in 10 minutes 43 seconds at commit c13e468, beside the flow steps of the second start.

Not run: the release bars on this netlist.
