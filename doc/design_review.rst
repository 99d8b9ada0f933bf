Dalton-BCD design review
========================

The plan was reviewed from the requirements and the plan alone, by working concrete slots, resets
and budgets through it. Findings are grouped as ordinary operation (O), limits, errors and mode
changes (R) and budgets (B). A second review of the amended plan added S1 to S6. Every finding
below has been fixed in the plan, fully or in part, and the specification and interface
specification carry the fixes. The status column records the latest run of each covering test.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 31 8 30 16 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - ``rst_n`` alone at chip beat 200 and channel beat 60 restarts both beat counts mid-slot.
       Every later slot mixes two slots and reads a tap as the noise word, and nothing is flagged.
     - serious
     - ``last`` on all three streams. After a reset each input stream discards through its next
       ``last``, and a misplaced ``last`` sets a sticky status bit and realigns.
     - ``+test=reset_rst_mid``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - R2
     - With ``rst_n`` low for a few ns during an APB write, the clk side still samples the request
       and writes after the master has been given an error. Resetting the holding flops with
       ``presetn`` can turn an access into a write of 0 to offset 0.
     - serious
     - Four-phase handshake. The clk side acts only on a request it has seen low since its reset
       ended, a pending access ends with an error when ``rst_n`` asserts, and no request is raised
       until that reset is released and the acknowledge is low. The holding flops have no reset.
     - ``+test=reset_apb``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - R3
     - The fixed lane to bank map works only at 8 lanes. At 6 lanes four codes have no lane, or one
       lane takes 12 cycles an update and a slot needs about 59,200 of its 48,600 cycles. At 10
       lanes two lanes have no port.
     - serious
     - Read crossbar from the eight bank ports to every lane with a fixed term schedule. An update
       takes max(6, ceil(48 / L)) cycles with L = min(``LANES``, 8).
     - ``make bench-lanes`` (6, 8 and 10 lanes), ``+test=workload`` at the chosen ``LANES``
     - passed: ``make bench-lanes`` in run r011, every run but ``symbol_21`` (S4) at 6, 8 and 10
       lanes; the workload in sign-off runs r011, r012, r015 and r016
   * - R4
     - A threshold written during round 2 prunes against a value that round 1 did not use, and a
       remapped shift makes the SF1 test read codes that were never candidates.
     - serious
     - Each slot runs on a copy of the configuration taken when its processing starts.
     - ``+test=cfg_during_slot``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - R5
     - An access in the first cycle after ``presetn`` is released falls in the synchronizer's
       tail. The bridge misses the setup phase and either hangs with ``apb_pready`` low or ends an
       access it never performed.
     - serious
     - ``apb_pready`` from a flop reset low, and the bridge starts on ``apb_psel`` in its idle
       state whatever ``apb_penable`` is.
     - ``+test=reset_first_access``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - O1
     - Computing R(0, 15) needs a word of code 0 from B0 while both ports of B0 serve lanes 0 and
       1. Such a third read arises in 192 of the 256 code pairs, and Hermitian halving adds writes
       into the other code's bank.
     - serious
     - Responses are also written to EST0 and broadcast from its port 1. Each lane computes the
       whole columns of its own codes into their bank, without Hermitian symmetry.
     - assertion ``a_bank_ports``
     - passes in ``make bench`` and fails on its two planted faults, but the sign-off bench runs only
       the design's own bank port assertion
   * - O2
     - Update (0, 0) of the first slot after reset reads an unwritten word of EST0, which is unknown
       in four-state simulation. Later slots reuse the previous slot's estimates, and pruned or
       absent codes keep interfering.
     - serious
     - In the first sweep an estimate not yet computed reads as zero, and terms of codes outside the
       current set are zero.
     - ``make xcheck``, ``+test=edge_sets``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - O3
     - The SF1 flag had no defined test, so neither the model nor the testbench could check it.
     - serious
     - A kept shift is flagged when every candidate mapped to it passes and their energies lie
       within SF1_RATIO (with the test of S3).
     - ``+test=sf1``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - O4
     - Result writes share port 0 with lane reads, so the matched filter and correlation take longer
       than the plan's first figures.
     - minor
     - Phase figures restated, and every result write has a port cycle in the schedule.
     - ``+test=workload`` (``slot_cycles``)
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - O5
     - The matched filter of symbol 21 ran into the first 15 chips of field 1, adding a term that
       the sweep of field 0 never cancels.
     - minor
     - Symbols 21 and 43 stop at their field's last chip, in the model too.
     - ``+test=edge_sets``
     - passed in the bench check of sign-off runs r011, r012, r015 and r016
   * - B1
     - At 6 lanes with a fixed two-lane bank map the slot exceeds its cycle budget, as in R3.
     - serious
     - As R3.
     - ``make bench-lanes``
     - passed: ``make bench-lanes``, 27 of 27 runs at commit df6827c
   * - B2
     - A bank turned by 90 degrees has its met4 supply stripes parallel to the met5 straps, and its
       vssd1 stripe and a met4 obstruction shield vccd1 from any met4 strap, so four SRAMs are left
       unpowered.
     - serious
     - Every macro stands in R0 or MX. The banks form a second column, alternating R0 and MX so
       that facing data ports share a channel.
     - ``make check-floorplan`` (orientation), floorplan fault in ``tests/faults/``, sign-off
       ``grid`` and ``ir``
     - grid and ir passed in sign-off runs r011, r012, r015 and r016 (0.30% to 0.31% drop on the worse rail)
   * - B3
     - No cell meets the SRAM view's 0.04 ns transition limit on address and mask pins at ss
       (buf_12 gives 0.042 ns into 6.89 fF with no wire), so 176 pins fail in both revisions.
     - serious
     - A strong buffer beside each such pin, listed as a macro pin exception with the reason. The
       flow reads a run-time copy of the view without the limit.
     - sign-off ``electrical``
     - electrical passed in sign-off runs r011, r012, r015 and r016
   * - B4
     - Read pins of turned banks lie up to 590 um along soft-blocked channels, which gives about
       46 fF on ``dout`` against its 27.56 fF limit. The plan also placed the pin faces wrongly.
     - minor
     - R0 and MX only (B2), read flops placed by script in open rows along each data face, pin
       faces corrected.
     - sign-off ``electrical``
     - electrical passed in sign-off runs r011, r012, r015 and r016
   * - S1
     - After a reset the two streams can restart one slot apart. Chips of slot N + 1 then pair with
       the channel estimates of slot N + 2 for good, since both counts stay in step afterwards.
     - serious
     - 2-bit slot tags ``chip_slot`` and ``chan_slot``, and a pairing rule that discards the
       older slot when the tags differ.
     - ``+test=reset_rst_mid``, cut at chip beat 200 after the last channel beat, once with both
       sources running on and once with both held
     - passed in sign-off runs r011, r012, r015 and r016, and fails on its planted fault (``make bench-faults``)
   * - S2
     - The code energy test compared a normalized estimate with the absolute noise power, so a code
       on a weak channel passed or failed whatever its received energy.
     - serious
     - Energy is the code's own correlation times its estimate power, on the noise's scale.
     - ``+test=edge_sets``, the same slot at twice the receive gain gives the same decisions
     - passed in sign-off runs r011, r012, r015 and r016, and fails on its planted fault (``make bench-faults``)
   * - S3
     - Ordinary SF16 codes of equal power on one shift met the energy ratio test and were flagged
       as SF1. With the fourth-moment test added, its ratio was not corrected for noise, so at a
       low signal-to-noise ratio two equal-power QPSK codes drew near the SF1 value.
     - serious
     - Fourth-moment ratio test, with the noise terms of each code's own estimate removed from its
       second and fourth moments. The specification states the low-SNR point (``ENERGY_k`` about
       126 N) at which it holds for most slots.
     - ``+test=sf1``, sixteen and then two QPSK codes of equal power on one shift, and at the
       low-SNR point twelve QPSK pairs (none may be flagged) and twelve SF1 bursts (at least 9)
     - passed in the bench check of sign-off runs r011, r012, r015 and r016, and fails on its planted faults
       ``no_fourth_moment`` and ``no_noise_correction`` (``make bench-faults``, run r008)
   * - S4
     - The last symbol of each field used correlations that do not match its truncated matched
       filter, which biased the energy and SF1 statistics.
     - minor
     - Energy and SF1 statistics use symbols 0 to 20 of each field only. Symbol 21 uses truncated
       offset-0 correlations (taps 0 to 15) with their own reciprocals, in the specification
       (Correlations, Sweeps), the model and the RTL (commit 36187a3). Each correlation pass ends
       with 16 truncated rows, whose words take the responses' taps 16 to 30 in the banks, which
       no later step reads. The directed test still fails on one slot, for another cause that the
       run's diagnosis found (next column), so the case's fix is built and the weakness it
       measured stays listed.
     - ``+test=edge_sets``, a path at delay 8 carrying code 0, with code 8 (the same first eight
       chips) enabled and absent; ``+test=symbol_21`` (``make bench``), the same path beside
       present codes on both sides, at two noise levels, each slot beside its twin at delay 0,
       with the model's further sweeps of a slot whose mask changed; bench fault
       ``full_correlation_21``, symbol 21 on full-length correlations again
     - ``edge_sets`` passes (run r011). ``symbol_21`` fails (runs r008 and r011): at delay 8 and
       chip noise 0.3 one slot in three keeps code 8 (ENERGY 33,556, was 36,502 before the
       truncated correlations) and puts code 1's energy 39.7% off (was 39.9%), none at delay 0.
       In the model the same slot's mask is right after 5 sweeps of round 0: code 0, 15.6 dB
       above the others, leaves its residue after the two sweeps of a round. Listed in
       ``signoff/pending``
   * - S5
     - A short ``rst_n`` pulse during an APB access could fall between ``pclk`` edges, so the
       bridge missed it while the clk side dropped the handshake, and the port hung.
     - serious
     - ``rst_n`` reaches the ``pclk`` domain through a reset synchronizer that it clears
       asynchronously, so every pulse is seen.
     - ``+test=reset_apb``, a two-cycle pulse in every ``pclk`` cycle of a write
     - passed in sign-off runs r011, r012, r015 and r016, and fails on its planted fault (``make bench-faults``)
   * - S6
     - 16-bit correlations under one scale could not hold strong and weak shifts together. A weak
       code's own correlation kept too few bits, or a strong code's words saturated.
     - serious
     - Per-row exponent ``Q_k`` and slot scale ``RS``. The interface specification states the
       range that the formats hold: a code's energy stays within 15% up to an interferer 26 dB
       above it, where ``RECIP_k`` saturates.
     - ``+test=edge_sets``, a code on a shift 24 to 26 dB below a shift near full scale;
       ``+test=dynamic_range`` (``make bench``), the interferer raised in 2 dB steps to 50 dB
     - ``edge_sets`` passed in sign-off runs r011, r012, r015 and r016 and fails on its planted fault.
       ``dynamic_range`` passed (run r008): within 1% up to 24.5 dB, 5.2% low at 26.4 dB, 77%
       low at 28.6 dB, pruned from 35.9 dB

The review also recomputed the budgets below and found them to hold.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 40 40 20

   * - budget
     - covered by
     - status
   * - cycles of a worst-case slot
     - ``+test=workload`` (``slot_cycles``)
     - 41,961 cycles at 6 lanes in sign-off runs r011, r012, r015 and r016
   * - five-cycle estimate loop
     - assertion ``a_loop_5`` on the operand at every lane's input
     - passes in ``make checks`` (``bound``, on the sign-off bench's runs) in runs r012, r015 and r016, and fails
       on a planted late broadcast (``make check-faults``) and on a window without its bypass
       (``make bench-faults``)
