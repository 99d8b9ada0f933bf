Dalton-BCD design review
========================

The plan was reviewed against its targets alone, by working concrete slots, resets
and budgets through it. Findings are grouped as ordinary operation (O), limits, errors and mode
changes (R) and budgets (B). A second review of the amended plan added S1 to S6. The specification
and the interface specification carry the fixes. The last column names the covering test and the
latest runs in which it passed or failed.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Computing R(0, 15) needs a word of code 0 from B0 while both ports of B0 serve lanes 0 and
       1. Such a third read arises in 192 of the 256 code pairs, and Hermitian halving adds writes
       into the other code's bank.
     - serious
     - Responses are also written to EST0 and broadcast from its port 1. Each lane computes the
       whole columns of its own codes into their bank, without Hermitian symmetry.
     - Assertion ``a_bank_ports`` passes in ``make bench`` (run r021) and fails on its two planted
       faults.
       The sign-off bench runs only the design's own bank port assertion.
   * - O2
     - Update (0, 0) of the first slot after reset reads an unwritten word of EST0, which is unknown
       in four-state simulation. Later slots reuse the previous slot's estimates, and pruned or
       absent codes keep interfering.
     - serious
     - In the first sweep an estimate not yet computed reads as zero, and terms of codes outside the
       current set are zero.
     - ``make xcheck`` and ``+test=edge_sets`` passed in sign-off runs r016, r020 and r022.
   * - O3
     - The SF1 flag had no defined test, so neither the model nor the testbench could check it.
     - serious
     - A kept shift is flagged when every candidate mapped to it passes and their energies lie
       within SF1_RATIO (with the test of S3).
     - ``+test=sf1`` passed in sign-off runs r016, r020 and r022.
   * - O4
     - Result writes share port 0 with lane reads, so the matched filter and correlation take longer
       than the plan's first figures.
     - minor
     - The phase figures are restated, and each result write has a port cycle in the schedule.
     - ``+test=workload`` (``slot_cycles``) passed in sign-off runs r016, r020 and r022.
   * - O5
     - The matched filter of symbol 21 ran into the first 15 chips of field 1, adding a term that
       the sweep of field 0 never cancels.
     - minor
     - Symbols 21 and 43 stop at their field's last chip, in the model too.
     - ``+test=edge_sets`` passed in sign-off runs r016, r020 and r022.
   * - R1
     - ``rst_n`` alone at chip beat 200 and channel beat 60 restarts both beat counts mid-slot.
       Every later slot mixes two slots and reads a tap as the noise word, and nothing is flagged.
     - serious
     - All three streams carry ``last``. After a reset each input stream discards through its next
       ``last``, and a misplaced ``last`` sets a sticky status bit and realigns.
     - ``+test=reset_rst_mid`` passed in sign-off runs r016, r020 and r022. The misplaced
       ``last`` cases are S1's below.
   * - R2
     - With ``rst_n`` low for a few ns during an APB write, the clk side still samples the request
       and writes after the master has been given an error. Resetting the holding flops with
       ``presetn`` can turn an access into a write of 0 to offset 0.
     - serious
     - A four-phase handshake in which the clk side acts only on a request it has seen low since
       its reset ended, a pending access ends with an error when ``rst_n`` asserts, and no request
       is raised until that reset is released and the acknowledge is low. The holding flops have
       no reset.
     - ``+test=reset_apb`` passed in sign-off runs r016, r020 and r022.
   * - R3
     - The fixed lane to bank map works only at 8 lanes. At 6 lanes four codes have no lane, or one
       lane takes 12 cycles an update and a slot needs about 59,200 of its 48,600 cycles, and at 10
       lanes two lanes have no port.
     - serious
     - A read crossbar from the eight bank ports to every lane, with a fixed term schedule. An
       update takes max(6, ceil(48 / L)) cycles with L = min(``LANES``, 8).
     - ``make bench-lanes`` at 6, 8 and 10 lanes passed every run but ``symbol_21`` (S4) in run
       r011. ``+test=workload`` at the chosen ``LANES`` passed in sign-off runs r016, r020 and r022.
   * - R4
     - A threshold written during round 2 prunes against a value that round 1 did not use, and a
       remapped shift makes the SF1 test read codes that were never candidates.
     - serious
     - Each slot runs on a copy of the configuration taken when its processing starts.
     - ``+test=cfg_during_slot`` passed in sign-off runs r016, r020 and r022.
   * - R5
     - An access in the first cycle after ``presetn`` is released falls in the synchronizer's
       tail. The bridge misses the setup phase and either hangs with ``apb_pready`` low or ends an
       access it never performed.
     - serious
     - ``apb_pready`` comes from a flop reset low, and the bridge starts on ``apb_psel`` in its
       idle state whatever ``apb_penable`` is.
     - ``+test=reset_first_access`` passed in sign-off runs r016, r020 and r022.
   * - B1
     - At 6 lanes with a fixed two-lane bank map the slot exceeds its cycle budget, as in R3.
     - serious
     - As R3.
     - ``make bench-lanes``, as for R3 (run r011).
   * - B2
     - A bank turned by 90 degrees has its met4 supply stripes parallel to the met5 straps, and its
       vssd1 stripe and a met4 obstruction shield vccd1 from any met4 strap, so four SRAMs are left
       unpowered.
     - serious
     - Macros stand in R0 or MX only. The banks form a second column, alternating R0 and MX so
       that facing data ports share a channel.
     - ``make check-floorplan`` (orientation), the floorplan fault in ``tests/faults/``, and the
       sign-off ``grid`` and ``ir`` checks, which passed in sign-off runs r016, r020 and r022 with 0.30%
       to 0.31% drop on the worse rail.
   * - B3
     - No cell meets the SRAM view's 0.04 ns transition limit on address and mask pins at ss
       (buf_12 gives 0.042 ns into 6.89 fF with no wire), so 176 pins fail in both revisions.
     - serious
     - A strong buffer is placed beside each such pin and listed as a macro pin exception with
       the reason. The flow reads a run-time copy of the view without the limit.
     - The sign-off ``electrical`` check passed in sign-off runs r016, r020 and r022.
   * - B4
     - Read pins of turned banks lie up to 590 um along soft-blocked channels, which gives about
       46 fF on ``dout`` against its 27.56 fF limit. The plan also placed the pin faces wrongly.
     - minor
     - Macros stand in R0 and MX only (B2), read flops are placed by script in open rows along
       each data face, and the pin faces are corrected.
     - The sign-off ``electrical`` check passed in sign-off runs r016, r020 and r022.
   * - S1
     - After a reset the two streams can restart one slot apart. Chips of slot N + 1 then pair with
       the channel estimates of slot N + 2 for good, since both counts stay in step afterwards.
     - serious
     - 2-bit slot tags (``chip_slot`` and ``chan_slot``) and a pairing rule that reads the tag
       distance against a count of the slots each stream has lost since the last pair, and discards
       the older slot when the tags differ.
     - ``+test=reset_rst_mid``, cut at chip beat 200 after the last channel beat with both sources
       running on and with both held. It passed in sign-off runs r016, r020 and r022 and fails on
       its planted fault (``make bench-faults``). ``+test=pairing`` runs ``pair_missing_last``,
       ``pair_early_last_stray``, ``_one_beat``, ``_two_beat`` and ``_reset``, ``pair_early_skip``,
       ``pair_both_early_skip``, ``pair_stray_waiting``, ``pair_stale_mark``,
       ``pair_both_short_skip``, ``pair_three_lost``, ``pair_missing_short_skip``,
       ``pair_four_short``, ``pair_chip_four_ahead``, ``pair_chan_four_ahead``,
       ``pair_tag_discard_overrun`` and ``pair_tag_discard_overrun_chan`` in turn. They check that
       every frame comes from its own timeslot's chips and channel estimate after a missing chip
       ``last``, a stray one-beat channel slot, one-beat and two-beat slots on both streams, a one-
       beat slot after ``rst_n``, an early or queued chip ``last`` and one left-out chip slot, an
       early ``last`` on both streams with a left-out and a one-beat channel slot, a one-beat slot
       beside the other stream's waiting slot, a channel early ``last`` answered by a chip discard
       by tag, and two one-beat chip slots around a left-out one against a one-beat channel slot.
       ``pair_three_lost``, ``pair_missing_short_skip`` and ``pair_four_short`` take each stream in
       turn: two one-beat slots around a left-out one against full slots, a missing ``last``
       followed by a one-beat and a left-out slot, and four one-beat slots in a row, whose count
       selects the table's row for three. ``pair_chip_four_ahead`` and ``pair_chan_four_ahead`` take
       four one-beat slots and a left-out one on each stream in turn against one one-beat slot on
       the other, and the last two a slot discarded by tag with no ``last`` on its final beat, whose
       discard takes the next slot too, on each stream in turn. The seventeen passed as the combined
       run in sign-off run r027 and in ``make bench``. In ``make bench-faults``,
       ``pair_missing_last`` fails on the planted fault ``count_ignored``, ``pair_early_skip`` on
       ``early_uncounted``, ``pair_stale_mark`` on ``tag_uncounted``, ``pair_missing_short_skip`` on
       ``missing_one``, ``pair_four_short`` on ``saturation``, ``pair_chip_four_ahead`` on
       ``summed_limit``, ``pair_tag_discard_overrun`` on ``overrun_uncounted``,
       ``pair_early_last_stray`` on ``short_head`` and ``pair_stray_waiting`` on ``head_compare``.
   * - S2
     - The code energy test compared a normalized estimate with the absolute noise power, so a code
       on a weak channel passed or failed whatever its received energy.
     - serious
     - Energy is the code's own correlation times its estimate power, on the noise's scale.
     - ``+test=edge_sets``, in which the same slot at twice the receive gain gives the same
       decisions. It passed in sign-off runs r016, r020 and r022 and fails on its planted fault
       (``make bench-faults``).
   * - S3
     - Ordinary SF16 codes of equal power on one shift met the energy ratio test and were flagged
       as SF1. With the fourth-moment test added, its ratio was not corrected for noise, so at a
       low signal-to-noise ratio two equal-power QPSK codes drew near the SF1 value.
     - serious
     - A fourth-moment ratio test, with the noise terms of each code's estimate removed from its
       second and fourth moments. The separation is partial at low SNR, and the specification
       states the point (``ENERGY_k`` about 126 N) at which it holds for most slots.
     - ``+test=sf1`` with sixteen and then two equal-power QPSK codes on one shift, and at the
       low-SNR point twelve QPSK pairs (none may be flagged) and twelve SF1 bursts (at least 9).
       It passed in sign-off runs r016, r020 and r022 and fails on its planted faults
       ``no_fourth_moment`` and ``no_noise_correction`` (``make bench-faults``, run r008).
   * - S4
     - The last symbol of each field used correlations that do not match its truncated matched
       filter, which biased the energy and SF1 statistics.
     - minor
     - Energy and SF1 statistics use symbols 0 to 20 of each field only, and symbol 21 uses
       truncated offset-0 correlations (taps 0 to 15) with their own reciprocals (specification,
       Correlations and Sweeps). The directed test then still kept an absent code, because the
       loop stopped once round 0's set held while the code's energy was still falling. The loop
       now also runs on while a kept code's energy moves by more than a quarter between rounds
       (specification, Loop, run r022).
     - ``+test=edge_sets`` (code 0 on a path at delay 8, with code 8 enabled and absent) passed in
       sign-off runs r016, r020 and r022, and bench fault ``full_correlation_21`` puts symbol 21
       back on full-length correlations. ``+test=symbol_21`` (``make bench``) failed in runs
       r011, r017 and r021 and passes in run r022, where the slot that kept code 8 runs three
       rounds and prunes it (ENERGY 2,230 against 6,000) with code 1's energy 8.31% off. Bench
       fault ``loop_set_only`` plants the old loop rule.
   * - S5
     - A short ``rst_n`` pulse during an APB access could fall between ``pclk`` edges, so the
       bridge missed it while the clk side dropped the handshake, and the port hung.
     - serious
     - ``rst_n`` reaches the ``pclk`` domain through a reset synchronizer that it clears
       asynchronously, so that no pulse is missed.
     - ``+test=reset_apb`` with a two-cycle pulse in each ``pclk`` cycle of a write. It passed in
       sign-off runs r016, r020 and r022 and fails on its planted fault (``make bench-faults``).
       ``+test=apb_clocks`` (runs ``apb_slow_clock`` and ``apb_late_clock``) checks that every
       access after ``rst_n`` ends with ``clk`` at 9 MHz and with a ``clk`` that starts late (run
       r025).
   * - S6
     - 16-bit correlations under one scale could not hold strong and weak shifts together. A weak
       code's own correlation kept too few bits, or a strong code's words saturated.
     - serious
     - A per-row exponent ``Q_k`` and a slot scale ``RS``. The interface specification states that
       a code's energy stays within 15% while its own correlation ``G_k`` is at least 512, below
       which ``RECIP_k`` saturates.
     - ``+test=edge_sets`` (a code on a shift 24 to 26 dB below a shift near full scale) passed in
       sign-off runs r016, r020 and r022 and fails on its planted fault. ``+test=dynamic_range``
       (``make bench``, the interferer raised in 2 dB steps to 50 dB) passed in runs r008 and
       r021, within 2.3% up to 24.5 dB in r021 (1% in r008), 5.2% low at 26.4 dB, 77% low at
       28.6 dB and pruned from 35.9 dB.

The review also recomputed the budgets below and found them to hold.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 35 65

   * - budget
     - covered by
   * - cycles of a worst-case slot
     - ``+test=workload`` (``slot_cycles``) gave 41,961 cycles at 6 lanes in sign-off runs r016 and
       r020, and 44,082 in run r022, where the loop rule keeps the workload's first slot for three
       rounds with all 16 codes.
   * - five-cycle estimate loop
     - Assertion ``a_loop_5`` on the operand at each lane's input passes in ``make checks``
       (``bound``, on the sign-off bench's runs) in runs r016, r020 and r022. It fails on a planted late
       broadcast (``make check-faults``) and on a window without its bypass (``make bench-faults``).
       ``+test=reset_in_rounds`` pulses ``rst_n`` at many points of a slot's rounds, where the
       design's own ``a_loop_5`` must hold (run r025).
