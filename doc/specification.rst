Dalton-BCD specification
========================

Dalton-BCD is the blind code and spreading-factor detector of a TD-SCDMA handset modem.
For every downlink timeslot it takes the slot's 704 data chips and the channel estimator's output,
finds which of up to 16 candidate codes carry energy, flags the midamble shifts that carry
spreading factor 1, and sends the code mask, the flags and the per-code energies to the joint
detector. The block is one flat level, ``bcd``, in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It runs on ``clk`` at 72 MHz in the base stepping
and at 75 MHz after the timing ECO, and it is configured over APB3 on ``pclk`` (25 MHz,
asynchronous to ``clk``).

Ports, beat formats, the result frame, the registers and the behaviour at the ports are given in
the interface specification. The floorplan is given in the floorplan reference. Every size and
cycle count below is a planning figure until a run measures it.

Data flow
---------

A slot arrives on two 32-bit valid/ready streams and is written into one of two ping-pong receive
buffers. Once a buffer holds a complete slot, the engine processes it while the input stage fills
the other buffer. The response builder keeps the midamble shifts whose energy passes a threshold,
maps them to candidate codes through a table set over APB, and convolves each candidate code with
its shift's channel response. The lanes then compute the matched-filter outputs, the code
correlations at symbol offsets -1, 0 and +1, and the Gauss-Seidel sweeps that cancel the
interference between codes. The decision unit tests each code's energy against the noise, prunes
weak codes and flags SF1 shifts. The loop controller repeats the sweeps until the code set and
its energies hold, for at most three rounds. One result frame a slot leaves on the result stream.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 45 15

   * - unit
     - modules
     - function
     - planned cells
   * - input stage
     - ``bcd_input``, ``bcd_input_stream``
     - accepts both streams, checks framing and slot tags, writes the receive buffers
     - 1,000
   * - response builder
     - ``bcd_builder``
     - shift energies and scale, candidate set, 31-tap code responses, own energies and row exponents
     - 3,000
   * - lanes (``LANES`` copies)
     - ``bcd_lane``, ``bcd_window``, crossbar
     - complex multiply-accumulate with four 16 x 16 signed multipliers in two pipeline stages and
       carry-save accumulation, read crossbar from the eight bank ports, estimate operands
     - 3,300 each, 26,400 at 8 lanes
   * - decision unit
     - ``bcd_reduce``, ``bcd_recip``, ``bcd_decide``
     - cross-lane reduction, reciprocal multiply, estimate broadcast, reciprocals, energies,
       pruning, SF1 flags, frame contents
     - 3,500
   * - loop controller
     - ``bcd_ctrl``
     - phase and round sequencing, term schedule, memory addressing
     - 1,500
   * - result stage
     - ``bcd_result``
     - holds one frame in registers and sends it
     - 300
   * - APB bridge and registers
     - ``bcd_apb_bridge``, ``bcd_regs``
     - pclk front end, handshake into the clk domain, register file and the slot's configuration copy
     - 3,100

The first plan estimated 38,800 cells at 8 lanes. The first synthesis (run r001) gave 71,258
cells at 8 lanes and 66,274 at 6, because the estimate left out the estimate window (12,300
cells at 6 lanes), the per-code sums of the decision unit, the builder's tap line and the frame
store. ``LANES`` is a parameter of the engine, allowed from 6 to 10 and set to 6, the count that
comes nearest the estimate while a worst-case slot still fits its 48,600 cycles. The planned size
is about 66,000 cells. Lanes 9 and 10 take no work, because the banks feed at most eight reads a
cycle and the pass count does not fall below two.

Slot phases
-----------

A slot is processed in the phases below, while the input stage receives the next slot.

1. Shift selection. The 128 taps and the noise word are read from the receive buffer. Each
   shift's energy is compared with its threshold, and the slot scale ``RS`` is found.
2. Response build. For every candidate code in turn, its 31-tap response is written to the code's
   bank and to EST0, and its own energy ``RKK`` and row exponent ``Q`` are formed.
3. Matched filter. Chips are read once from the receive buffer and broadcast to every lane. Each
   lane correlates its own code's response with them and writes the 44 outputs to the code's bank.
   The receive buffer is released at the end of this phase.
4. Correlations. Each code's response is broadcast from EST0 port 1. Each lane computes the whole
   48-word column of the code it owns and writes it to that code's bank, and then the 16 truncated
   offset-0 correlations of that column, which symbol 21 of each field uses. Hermitian symmetry is
   not used, so no lane writes into another code's bank.
5. Reciprocals. The reciprocals of each code's own correlation and of its truncated one are
   computed as their words are written, overlapping phase 4.
6. Rounds. A round is two sweeps over the 44 symbols followed by a decision. Rounds repeat while
   the code set or a kept code's energy changes, at most three times.
7. Result. The frame is handed to the result stage, which sends it.

Each slot runs on a copy of the configuration registers taken when its processing starts, so a
configuration write never mixes two settings within one slot.

Arithmetic
----------

The reference model, the RTL and the testbench follow the rules of this section bit for bit.
Arithmetic is exact two's complement unless a step rounds or saturates. Complex values have I
(real) and Q (imaginary) parts, ``conj(x)`` negates Q, and every operator below applies to each
part separately. A complex word holds I in bits [15:0] and Q in bits [31:16].

.. list-table:: Operators
   :header-rows: 1
   :widths: 22 78

   * - operator
     - definition
   * - ``rshr(x, s)``
     - round half up by arithmetic right shift. For s > 0 it is ``(x + (1 << (s-1))) >>> s``, for
       s = 0 it is x, and for s < 0 it is ``x << -s``.
   * - ``sat(x, w)``
     - clamp to the signed w-bit range [-2^(w-1), 2^(w-1) - 1]
   * - ``usat(x, w)``
     - clamp to [0, 2^w - 1]
   * - ``bitlen(x)``
     - for x >= 0, the number of bits needed to hold x (bitlen(0) = 0, bitlen(1) = 1,
       bitlen(255) = 8)

The inputs of a slot are the chips ``r[i]`` (i = 0 to 703, 8-bit complex, chips 0 to 351 form
field 0 and chips 352 to 703 field 1), the taps ``h_s[t]`` (shift s = 0 to 7, tap t = 0 to 15,
16-bit complex with 8 fractional bits relative to the chip LSB), the noise power ``N`` (16 bits
unsigned, chip LSB squared with 4 fractional bits) and the slot's configuration copy.

Shift selection and scale
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    E_s    = sum over t of (hI_s[t]^2 + hQ_s[t]^2)           36-bit unsigned, exact
    A_s    = max over t of max(|hI_s[t]|, |hQ_s[t]|)        17-bit unsigned, |-32768| = 32768
    keep_s = E_s > ((SHIFT_THR * N) << 8)                   32-bit product, 40-bit compare
    active_k = CODE_MAP[k].enable and keep_s for s = CODE_MAP[k].shift
    C      = {k : active_k}                                  the candidate set
    RS     = max(0, bitlen(max over kept s of A_s) - 11)     0 when no shift is kept

Because ``A_s`` is at most 32768, ``RS`` lies between 0 and 5.

Responses
~~~~~~~~~

For each k in C, with s the shift of k and ``c_k[m]`` the quarter-turn phase of chip m
(``CODE_CHIPS[k]`` bits [2m+1:2m]: 0 gives +1, 1 gives +j, 2 gives -1, 3 gives -j)::

    bfull_k[t] = sum over m = 0..15 with 0 <= t-m <= 15 of c_k[m] * h_s[t-m]     t = 0..30, exact
    b_k[t]     = sat(rshr(bfull_k[t], RS), 16)
    RKK_k      = sum over t of (bI_k[t]^2 + bQ_k[t]^2)                          36-bit unsigned, exact
    Q_k        = max(8, bitlen(RKK_k) - 11)                                     8 to 25

Multiplying by a quarter-turn phase is a swap and a negation (j * (a + jb) = -b + ja), so the
convolution needs no multiplier. Each output tap is the sum of at most 16 signed terms per part,
formed by carry-save adder trees of 3:2 counters. The trees follow the balanced modularized
architecture of "An Efficient Linear-Phase FIR Filter Architecture Design for Wireless Embedded
System" (Lin, Huang, Yang, Ku and Chen), section II.B. The first module takes nine terms and the
second the remaining seven with the first module's sum and carry, so both have a depth of four
counters. A pipeline register between the modules, placed as in the re-timed direct form of section
II.A of the same paper, keeps each stage to four counter levels. One response tap leaves the tree
every cycle.

Matched filter
~~~~~~~~~~~~~~

For code k in C and global symbol n = 0 to 43, with field f = n div 22, first chip i0 = 16n and
the field's last chip L_f = 352f + 351::

    y_k[n] = sum over t = 0..30 with i0 + t <= L_f of conj(b_k[t]) * r[i0 + t]    exact
    Y_k[n] = sat(rshr(y_k[n], Q_k + RS - 8), 16)

Symbols 21 and 43 stop at their field's last chip, so they use taps 0 to 15 only. The two fields
are solved apart, and a term reaching into the other field would never be cancelled.

Correlations
~~~~~~~~~~~~

For k and j in C and delta in {-1, 0, +1}::

    Rfull_kj[delta] = sum over t = 0..30 with 0 <= t - 16*delta <= 30
                      of conj(b_k[t]) * b_j[t - 16*delta]                          exact
    R_kj[delta]     = sat(rshr(Rfull_kj[delta], Q_k), 16)                          row k's exponent
    G_k             = I part of R_kk[0]                                            Q part is 0
    RECIP_k         = usat(floor(2^25 / G_k), 16)                                  65535 when G_k <= 0

Symbol 21 of each field sees only taps 0 to 15 of its own symbol's responses (Matched filter), so
its delta = 0 terms use truncated correlations with their own reciprocals::

    Rtfull_kj       = sum over t = 0..15 of conj(b_k[t]) * b_j[t]                  exact
    RT_kj           = sat(rshr(Rtfull_kj, Q_k), 16)
    GT_k            = I part of RT_kk                                              Q part is 0
    RECIPT_k        = usat(floor(2^25 / GT_k), 16)                                 65535 when GT_k <= 0

The delta = -1 terms of symbol 21 need no truncation, because the previous symbol's responses end
at its tap 14, inside the filter. ``G_k``, and not ``GT_k``, scales the energies.

Every row k carries its own exponent ``Q_k``, chosen so that its own correlation ``G_k`` is an
11-bit number when ``Q_k`` exceeds 8. The row's other words then keep about 5 bits of headroom for
interferers stronger than the row's own code, which covers codes up to about 30 dB stronger. The
slot scale ``RS`` keeps the strongest shift's responses within 16 bits without scaling weak
shifts' rows down with it.

Sweeps
~~~~~~

Estimates ``D_k[n]`` are complex 16-bit values with 12 fractional bits (1.0 is 4096). Every
estimate is 0 at the start of a slot. The current set S starts as C. Rounds r = 0, 1 and 2 each
run sweep 0 and sweep 1 in this order::

    for sweep in (0, 1):
      for n' in 0..21:
        for k in S, ascending:
          for f in (0, 1):
            update (k, n = 22f + n')

The two fields share no term, so their order within a step changes no result. The RTL alternates
them to hide the loop latency. An update of (k, n) in field f, with n' = n - 22f, is::

    terms  T = R_kj[delta] * D_j[n + delta]     for every j in S and delta in {-1, 0, +1}
                                                except (j, delta) = (k, 0),
                                                whose symbol n' + delta lies in 0..21;
                                                RT_kj in place of R_kj[0] when n' = 21
    acc    = 4096 * Y_k[n] - sum of T          exact complex, fits 40 bits
    accs   = sat(acc, 28)
    D_k[n] = sat(rshr(accs * RECIP_k, 25), 16)  RECIP_k is real, each part is multiplied alone;
                                                RECIPT_k in place of RECIP_k when n' = 21

Terms of codes outside S and terms whose symbol lies outside the field are zero. The new estimate
replaces the old one at once and is used by every later update. In sweep 0 of round 0 an estimate
that has not yet been computed is zero, which is the same rule seen from the schedule. Estimates of
codes that leave S are kept but never read.

Energy and statistics
~~~~~~~~~~~~~~~~~~~~~

During sweep 1 of every round, each update of (k, n) with n' <= 20 adds to the code's statistics,
using the new estimate::

    P     = DI_k[n]^2 + DQ_k[n]^2      32-bit unsigned
    S2_k += P >> 12                     25-bit accumulator
    S4_k += (P >> 12)^2                 44-bit accumulator

S2 and S4 of every code are cleared when each round's sweep 1 begins. Symbols 21 and 43 are left
out: their truncated filters hold less of each code's energy, so their estimates are noisier than
the fourth-moment test's noise terms, which follow ``G_k``, allow for.

Decision
~~~~~~~~

After sweep 1 of each round, for every k in S::

    ENERGY_k = usat(rshr(S2_k * G_k, 24 - Q_k - 2*RS), 32)    exact product, the shift may be negative
    pass_k   = ENERGY_k > CODE_THR * N                         32-bit product
    S'       = {k in S : pass_k}

``ENERGY_k`` is the code's own correlation times its estimate power, which is its received energy
over the 42 symbols in chip LSB squared with 4 fractional bits, on the same scale as ``N``. Codes
outside S have ``ENERGY`` 0 in the round.

An SF1 burst spreads its energy evenly over the SF16 codes of its shift, and its per-code symbol
estimates do not have a constant modulus. For each kept shift s, let M_s be the candidates mapped
to s (k in C whose shift is s). The shift is flagged when all of the following hold in the round:

* ``keep_s`` is set and M_s is not empty,
* every k in M_s has ``pass_k``,
* ``(max ENERGY over M_s) * 16 <= SF1_RATIO * (min ENERGY over M_s)`` (48-bit compare),
* every k in M_s has ``kurt_k`` (fourth-moment test below).

Fourth-moment test
~~~~~~~~~~~~~~~~~~

The test compares each code's fourth-moment ratio 42 * S4c / S2c^2 with ``SF1_KURT`` at 4
fractional bits, where S2c and S4c are the moments with the estimate noise removed. QPSK symbols
give about 1.0 and an SF1 burst about 1.9 at any signal-to-noise ratio. Without the correction the
noise draws the ratio of QPSK codes toward 2.

The chip noise has the complex variance N / 16. The matched filter of code k raises it to
RKK_k * N / 16, and ``Y_k`` and the estimate ``D_k = 4096 * Y_k / G_k`` scale it with
RKK_k = G_k * 2^Q_k, so every estimate of code k carries an error of complex variance::

    sigma_k^2 = N * 2^(36 - Q_k - 2*RS) / G_k        estimate LSB squared
    s_k       = sigma_k^2 / 4096                      in the units of P >> 12 and S2

On the scale of ``ENERGY_k`` the error is exactly N a symbol, so it adds 42 * N to ``ENERGY_k``.
For a complex Gaussian error of variance s on a symbol d, E[P] = |d|^2 + s and
E[P^2] = |d|^4 + 4 * |d|^2 * s + 2 * s^2, which gives the corrected moments over the 42 symbols::

    S2c_k = S2_k - 42 * s_k
    S4c_k = S4_k - 4 * s_k * S2_k + 84 * s_k^2

Because 42 * S4c = 42 * S4 - 2 * S2^2 + 2 * S2c^2, the test needs S2c only. It is evaluated
multiplied by 16 * G_k^2, which turns the division by G_k into a product, since
G_k * S2c_k = G_k * S2_k - 42 * N * 2^(24 - Q_k - 2*RS). For every k in S::

    y_k    = (S2_k * G_k) >> 20                         16-bit unsigned
    v_k    = rshr(42 * N, Q_k + 2*RS - 4)                18-bit unsigned, the shift is 4 to 31
    z_k    = y_k - v_k                                   19-bit signed
    f_k    = ((S4_k >> 18) * (G_k^2 >> 7)) >> 15         26-bit unsigned, G_k^2 >> 7 is 16 bits
    kurt_k = z_k > 0 and
             672 * f_k + 32 * z_k^2 >= SF1_KURT * z_k^2 + 32 * y_k^2     38-bit and 49-bit sides

``y_k``, ``z_k`` and ``f_k`` are G_k * S2_k, G_k * S2c_k and G_k^2 * S4_k at the scales 2^-20,
2^-20 and 2^-40. ``G_k`` is at most 2048, so ``y_k`` fits 16 bits. A code whose corrected S2 is
zero or negative (``z_k <= 0``) has no ratio and no ``kurt_k``, so its shift is not flagged. The
variance ``sigma_k^2`` is that of the code alone, so the noise that the cancellation carries over
from the other codes' estimates is not removed.

The correction is sized for estimates down to a noise of half the code's power
(``s_k = S2c_k / 84``). The code's energy per symbol is then twice N and ``ENERGY_k`` about
126 * N, and the uncorrected ratio of QPSK codes would be about 1.55. This is the low-SNR
operating point: with ``CODE_THR`` = 64, ``SF1_RATIO`` = 48 and ``SF1_KURT`` = 22, two
equal-power QPSK codes on one shift are not flagged, and an SF1 burst on a shift with two mapped
codes is flagged. The ratio is a statistic of 42 symbols, and at this point its spread is wide, so
the outcome holds for most slots rather than for every slot. The reference model's self-test
(``make bench-model``) runs 100 slots of each kind at this point:

.. list-table:: SF1 test at the low-SNR point, 100 slots each, two codes mapped to the shift, run r022
   :header-rows: 1

   * - slots
     - mean ``ENERGY_k / N``
     - mean corrected ratio
     - flagged
     - flagged with the uncorrected ratio
   * - two QPSK codes of equal power
     - 126
     - 0.92
     - 0
     - 80
   * - SF1 burst
     - 126
     - 1.89
     - 73
     - 100

Loop
~~~~

A round after round 0 has settled when every code k in S' meets::

    4 * |ENERGY_k - E_k| <= ENERGY_k     exact, 35-bit compare

where E_k is the code's ``ENERGY`` in the previous round with every bit more than seven places below
its leading one cleared. Round 0 never settles, so a slot with candidates runs at least two rounds.
If S' differs from S, or the round has not settled, and fewer than three rounds have run, S takes
the value S' and the next round runs. Otherwise processing ends with the last round's S' as the
final mask, its energies and flags, and the number of rounds run (1 to 3).

The energy test is there because the estimates carry over from round to round, so a code that the
sweeps have not yet cleared of a much stronger code keeps a falling energy. With a code 15.6 dB
above an absent code that shares half its chips, round 0 passed the absent code at 5.6 times the
threshold and the set held after one round. With the energy test its energy fell to 2,230 in the
third round, below the threshold of 6,000, and the code was pruned (run r022). A round may start
with an empty set. It then makes no update, changes nothing and counts as a round. If C is empty no
round runs, and the frame holds mask 0, flags 0, energies 0 and rounds 0.

Lanes and term schedule
-----------------------

Code ownership
~~~~~~~~~~~~~~

In the matched-filter and correlation phases the lanes work in lockstep on broadcast operands
(chips from the receive buffer's port 1, responses from EST0 port 1). Each lane reads its own
code's words through the crossbar and writes its results to that code's bank through port 0.
Every bank has two ports, so a pass gives at most two lanes the codes of one bank. The codes are
taken in the order::

    o(i) = 4 * ((i div 2) mod 4) + 2 * (i div 8) + (i mod 2)      i = 0..15
         = 0, 1, 4, 5, 8, 9, 12, 13, 2, 3, 6, 7, 10, 11, 14, 15

With L = min(``LANES``, 8), lane l in pass p takes code o(p * L + l) where p * L + l < 16, reading
its bank through port (p * L + l) mod 2. A lane whose code is not a candidate stays idle in that
pass, and a pass without candidates is skipped, so there are at most ceil(16 / L) passes. At 8
lanes lane l reads bank l div 2 through port l mod 2 in every phase.

Sweep schedule
~~~~~~~~~~~~~~

An update uses L lanes for U = max(6, ceil(48 / L)) cycles. Its 48 (j, delta) slots are grouped by
bank b into terms q = 0 to 11 with j = 4b + (q mod 4) and delta = (q div 4) - 1. In cycle x of the
update, lane l takes the global term g = x * L + l, which reads bank (g div 2) mod 4 through port
g mod 2, term q = 2 * ((g div 2) div 4) + (g mod 2).

The term (k, 0) reads ``Y_k[n]`` in place of ``R_kk[0]`` and uses the operand -4096, so the sum of
the lanes' partials is -acc. Every other term reads ``R_kj[delta]``, or ``RT_kj`` for delta = 0 at
n' = 21, and takes ``D_j[n + delta]`` as its operand. The operand is forced to zero when j is not in
S, when the symbol lies outside the field, and in sweep 0 of round 0 for delta = +1 and for delta =
0 with j > k.

.. list-table:: Terms at 8 lanes (bank and term q, by cycle and lane)
   :header-rows: 1
   :stub-columns: 1

   * - cycle
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
     - lane 6
     - lane 7
   * - 0
     - B0 q0
     - B0 q1
     - B1 q0
     - B1 q1
     - B2 q0
     - B2 q1
     - B3 q0
     - B3 q1
   * - 1 to 5
     - B0 q2x
     - B0 q2x+1
     - B1 q2x
     - B1 q2x+1
     - B2 q2x
     - B2 q2x+1
     - B3 q2x
     - B3 q2x+1

.. list-table:: Terms at 6 lanes (bank and term q, by cycle and lane)
   :header-rows: 1
   :stub-columns: 1

   * - cycle
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - lane 4
     - lane 5
   * - 0
     - B0 q0
     - B0 q1
     - B1 q0
     - B1 q1
     - B2 q0
     - B2 q1
   * - 1
     - B3 q0
     - B3 q1
     - B0 q2
     - B0 q3
     - B1 q2
     - B1 q3
   * - 2
     - B2 q2
     - B2 q3
     - B3 q2
     - B3 q3
     - B0 q4
     - B0 q5
   * - 3
     - B1 q4
     - B1 q5
     - B2 q4
     - B2 q5
     - B3 q4
     - B3 q5
   * - 4
     - B0 q6
     - B0 q7
     - B1 q6
     - B1 q7
     - B2 q6
     - B2 q7
   * - 5
     - B3 q6
     - B3 q7
     - B0 q8
     - B0 q9
     - B1 q8
     - B1 q9
   * - 6
     - B2 q8
     - B2 q9
     - B3 q8
     - B3 q9
     - B0 q10
     - B0 q11
   * - 7
     - B1 q10
     - B1 q11
     - B2 q10
     - B2 q11
     - B3 q10
     - B3 q11

At 10 lanes the schedule is that of 8 lanes, and lanes 8 and 9 stay idle with their clocks gated,
because the four banks deliver at most eight words a cycle. No bank port serves more than one
access in a cycle at any ``LANES`` (testbench assertion ``a_bank_ports``).

Estimate window and loop
~~~~~~~~~~~~~~~~~~~~~~~~

The operands ``D_j[n' + delta]`` of both fields are held in registers, four symbols per field and
code in a circular buffer indexed by n' mod 4. The fourth symbol is prefetched from the field's
estimate memory (EST0 or EST1) through port 1 during the current symbol. A new estimate is written
into the window and into its estimate memory through port 0. The estimate broadcast register is
replicated next to each pair of lanes.

The lanes send their partial sums to the reduction in the decision unit, which adds them, applies
the reciprocal and broadcasts the new estimate. The two fields alternate updates, so the updates of
one field start 2U cycles apart. A new estimate must be an operand at every lane within five
cycles of the last lane accumulate of its update (testbench assertion ``a_loop_5``). The five
cycles follow from the schedule at U = 6. The next update of the same field can read the new
estimate in its first cycle. This happens when k is the last code of S and k mod 4 is 0 or 1,
because the update of the first code of S at symbol n + 1 then takes the term (j, delta) = (k, -1)
in cycle 0. With two cycles of read latency and two multiplier stages, the gap between the last
accumulate and that operand is 2U + 2 - (U + 3) = U - 1 cycles.

Throughput
----------

A worst-case slot has 16 candidates and runs three rounds of 2 x 22 x 16 x 2 = 1,408 updates each,
4,224 in all. The figures below are computed for that slot.

* Matched filter. A symbol takes 31 multiply-accumulates, and the two lanes of a bank each write
  one output through port 0, so it takes 33 cycles. The phase takes 44 x 33 cycles a pass.
* Correlations. A row k takes 61 multiply-accumulates (31 at delta 0 and 15 at each of -1 and +1)
  and six writes through port 0 for the bank's two lanes, 67 cycles, and its truncated row 16
  multiply-accumulates and two writes, 18 cycles. The phase takes 16 x 85 cycles a pass.
* Sweeps. 3 rounds x 2 sweeps x 22 symbols x 16 codes x 2 fields x U cycles.
* Other. About 1,300 cycles: 129 reads for shift selection, 496 response words, the last
  reciprocal (40 cycles), three decisions of at most 200 cycles each and the 17-word frame.

.. list-table:: Cycles of a worst-case slot
   :header-rows: 1

   * - ``LANES``
     - passes
     - U
     - matched filter
     - correlations
     - sweeps
     - other
     - total
   * - 6
     - 3
     - 8
     - 4,356
     - 4,080
     - 33,792
     - 1,300
     - 43,528
   * - 8
     - 2
     - 6
     - 2,904
     - 2,720
     - 25,344
     - 1,300
     - 32,268
   * - 10
     - 2
     - 6
     - 2,904
     - 2,720
     - 25,344
     - 1,300
     - 32,268

A 675 us slot has 48,600 cycles at 72 MHz, so 8 lanes leave 33% of the slot spare and 6 lanes
10%. The work is about 260,000 lane-cycles at either size. The workload run of the testbench
prints ``FIGURE slot_cycles N``, where N is the largest number of ``clk`` cycles that any slot of
the run spends from the start of its processing to the acceptance of its last result word. N must
not exceed 48,600. At 6 lanes the workload's first slot, which keeps all 16 codes through three
rounds, measures 44,082 cycles (run r022), 554 more than the table, so the other work takes about
1,850 cycles. That leaves 9% of the slot spare.

Memories
--------

Every memory is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` inside the wrapper ``bcd_sram`` (macro
instance ``u_macro``). Port 0 reads or writes all four bytes, and port 1 reads. Both ports are
clocked by ``clk``. The macro gives its read data after the falling edge, and the wrapper
registers them (``rdata0_q``, ``rdata1_q``) on the next rising edge, so data requested in cycle t
are valid in cycle t + 2. The callers register every macro input.

.. list-table:: Memories
   :header-rows: 1
   :widths: 16 30 27 27

   * - instances
     - contents
     - port 0
     - port 1
   * - ``u_rx0``, ``u_rx1``
     - one slot each, 481 of 512 words
     - stream writes, one a cycle
     - processing reads
   * - ``u_bank0`` to ``u_bank3``
     - codes 4b to 4b + 3, 496 of 512 words
     - result writes and lane reads
     - lane reads
   * - ``u_est0``
     - responses during build and correlations, then field 0 estimates
     - response and estimate writes
     - response broadcast, estimate prefetch
   * - ``u_est1``
     - field 1 estimates
     - estimate writes
     - estimate prefetch

.. list-table:: Word maps
   :header-rows: 1
   :widths: 20 30 50

   * - memory
     - address
     - word
   * - receive buffer
     - 0 to 351
     - chip beat 0 to 351
   * -
     - 352 + 16s + t
     - tap t of shift s
   * -
     - 480
     - noise word
   * - bank b, code j = 4b + m
     - 128m + t, t = 0 to 30
     - ``b_j[t]``
   * -
     - 128m + 16 + k, k = 0 to 15, from the end of phase 4's full rows in the pass of j
     - ``RT_kj``, over taps 16 to 30 of ``b_j``, which no later step reads
   * -
     - 128m + 32 + 3k + delta + 1, k = 0 to 15
     - ``R_kj[delta]``, the column of j (how j interferes into every row k)
   * -
     - 128m + 80 + n, n = 0 to 43
     - ``Y_j[n]``
   * - EST0 during phases 2 to 4
     - 32k + t, t = 0 to 30
     - ``b_k[t]``
   * - EST0 from phase 6
     - 32k + n', n' = 0 to 21
     - ``D_k[n']`` of field 0
   * - EST1
     - 32k + n', n' = 0 to 21
     - ``D_k[n']`` of field 1

Words not listed are never written and never read.

Clocks, resets and test
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``, base stepping
     - ``func``
     - 13.888 ns (72 MHz)
     - 0.417 ns (3%)
     - 0.05 ns
   * - ``clk``, after the ECO
     - ``func``
     - 13.333 ns (75 MHz)
     - 0.417 ns (3% of the base period, as the sign-off limits fix it)
     - 0.05 ns
   * - ``pclk``
     - ``func``
     - 40 ns (25 MHz)
     - 1.2 ns (3%)
     - 0.05 ns
   * - ``clk`` and ``pclk``
     - ``shift``
     - 50 ns (20 MHz)
     - 1.5 ns (3%)
     - 0.05 ns

Setup is timed at ss, 1.60 V, 100 C with maximum RC, hold at every corner (ff, 1.95 V, -40 C with
minimum RC among them), with 5% OCV and 10% on instances that have only a typical view (the
SRAMs). Each clock has its own tree. The SRAM clock pins hang on the ``clk`` register tree and are
balanced with the flops that talk to them.

Clock gates (``bcd_clkgate`` around ``sky130_fd_sc_hd__sdlclkp``, test enable on ``scan_en``) stop
each lane while it is idle, the response builder outside phases 1 and 2, and the register file
except on writes.

Every register of the design lives in the ``clk`` domain. The ``pclk`` domain holds only the APB
bridge, which passes each access to the ``clk`` domain by a four-phase request and acknowledge
handshake. The flops that hold an access's address, data and direction have no reset, so no reset
can turn them into a write to address 0. The handshake assumes no ratio between the two clocks: it
must hold with ``clk`` slower than ``pclk`` as well as at the stated periods, and the bench's
``reset_apb`` run repeats its reset cuts with ``clk`` at a third of its rate for that reason.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 18 52

   * - signal
     - direction
     - scheme
   * - request
     - pclk to clk
     - two-flop synchronizer ``bcd_sync``
   * - acknowledge
     - clk to pclk
     - two-flop synchronizer ``bcd_sync``
   * - ``clk`` side ready
     - clk to pclk
     - two-flop synchronizer ``bcd_sync``
   * - reset seen by the ``pclk`` side
     - pclk to clk
     - two-flop synchronizer ``bcd_sync``
   * - address, write data, direction
     - pclk to clk
     - held while the request is high, taken after the synchronized request
   * - read data, error
     - clk to pclk
     - held while the acknowledge is high, taken after the synchronized acknowledge
   * - ``rst_n``
     - into clk
     - reset synchronizer ``bcd_rst_sync``
   * - ``rst_n``
     - into pclk
     - reset synchronizer ``bcd_rst_sync``, cleared asynchronously by ``rst_n``, then a two-flop
       synchronizer ``bcd_sync`` without reset
   * - ``presetn``
     - into pclk
     - reset synchronizer ``bcd_rst_sync``

Both resets are active low, asserted asynchronously and released through a synchronizer of two
flops in their own domain. ``rst_n`` also reaches the ``pclk`` domain through its own reset
synchronizer, which it clears asynchronously, so the bridge sees every ``rst_n`` pulse however
short. That synchronizer feeds only a two-flop synchronizer, and no register of the ``pclk``
domain reads any other signal that ``rst_n`` clears asynchronously. The request, the
reset-seen flag and the ``pclk`` side's synchronizers have no reset, so ``presetn`` leaves a
handshake in progress to complete. The synchronized ``rst_n`` clears the request and sets the
reset-seen flag. After its reset the ``clk`` side serves no request until it has seen that flag
and the request low, and then raises its ready flag, which clears the reset-seen flag. The bridge
raises a request only while the reset-seen flag is low, so a request raised in the first cycles of
a reset, before the synchronizers show it, is cleared unserved. ``test_mode`` makes every reset synchronizer pass its raw reset,
so that the tester holds the resets.

Full scan uses ``sky130_fd_sc_hd__sdfxtp`` and ``sdfrtp`` flops. There are 20 chains. Chains 0 to
18 hold the ``clk`` domain, balanced to about 1,000 flops or fewer each, and chain 19 holds the
``pclk`` domain. No chain mixes clocks, and no chain ends on the first stage of a synchronizer. In
the ``shift`` mode ``scan_en`` opens every clock gate and both clock ports run at 20 MHz.

Sizes and margins
-----------------

Core outline
~~~~~~~~~~~~

The core is sized so that the standard cells (synthesized, scan inserted, before repair and the
clock tree) and the macros fill 45% of it, with a width to height ratio of 1.3.

* Macros: 8 x 683.1 um x 416.54 um = 8 x 284,538 um2 = 2,276,308 um2.
* Cells: 862,864 um2, measured on the scan-inserted netlist of the RTL freeze before repair and
  the clock tree (64,245 cells, run r006, the synthesized 64,244 and the tie cell of the scan
  ports). The plan's estimate was 500,000 um2 (see the planned size).
* Core area: (2,276,308 + 862,864) / 0.45 = 6,975,938 um2.
* Height: sqrt(6,975,938 / 1.3) = 2,316.5 um, width 1.3 x 2,316.5 = 3,011.4 um.
* On the row and site grid (2.72 um rows, 0.46 um sites): 852 rows and 6,547 sites, a core of
  3,011.62 um x 2,317.44 um (6,979,249 um2), 44.98% utilization at a ratio of 1.300.
* Die: the core with 13.80 um at the west and east and 13.60 um at the south and north for the
  rails and pins, 3,039.22 um x 2,344.64 um (7.126 mm2).

The outline was computed by this rule at RTL freeze and is fixed from then on. The floorplan stage
takes the core's width and height from its settings, so a later netlist does not move the die, and
the project's targets check (``make checks``) measures the starting utilization against that
core, within 0.5% of 45%. The ECO revision keeps the same outline.

Clock tree
~~~~~~~~~~

Every ``clk`` register and the 16 SRAM clock pins are sinks of one tree, whose arrivals must lie
within 0.25 ns of each other at ss with maximum RC. The bound protects three budgets:

* Hold at ff. A scan connection runs from one flop's ``Q`` straight to the next flop's ``SCD``.
  At ff the clock-to-output delay of ``sdfxtp_1`` is 0.167 ns and its hold requirement is about
  -0.04 ns, and the hold uncertainty takes 0.05 ns, which leaves 0.157 ns for the skew between two
  flops. The spread at ff is about half of that at ss (0.125 ns against 0.250 ns over the
  registers on the hand-off SPEF, by the clock-insertion script in run r009), so 0.25 ns at ss
  is about 0.125 ns at ff and leaves some 0.03 ns for the derates, before any hold buffer.
* Port registers. The port budgets count from the mean clock arrival at the port registers, so
  a port register can be off its budget by up to the spread. At 0.25 ns that is under 2% of the
  75 MHz period (0.267 ns) and half of sign-off's 0.5 ns bound on port-register skew.
* Bank read. A late memory clock pin or an early read flop takes the skew from the 5.668 ns that
  the bank read leaves for wire and setup at 75 MHz. At 0.25 ns that is 4.4%.

The insertion delay of each clock at ss, tt and ff is given in the integration notes, since the
SoC balances its tree to it.

Bank read
~~~~~~~~~

A read's data leave the macro after the falling edge of ``clk`` and must reach the wrapper's read
flop by the next rising edge. The budget for wire and flop setup is half a period minus the
macro's access time, less the setup uncertainty. The access time is that of the macro's typical
view at its largest load (0.529 ns), raised by the 10% derate of typical-only instances to 0.582
ns, so these figures are estimates.

.. list-table:: Bank read budget
   :header-rows: 1

   * - clock
     - half period
     - access time
     - uncertainty
     - left for wire and setup
   * - 72 MHz
     - 6.944 ns
     - 0.582 ns
     - 0.417 ns
     - 5.945 ns
   * - 75 MHz
     - 6.667 ns
     - 0.582 ns
     - 0.417 ns
     - 5.668 ns

The read flop stands in the row along the macro's data face, so that the ``dout`` net stays within
the macro's 27.56 fF output limit. Address and mask pins carry a 0.04 ns transition limit in the
macro's view that no cell meets at the slow corner. Each such pin (22 a macro, 176 in all) is
driven by a strong buffer beside it and listed as a macro pin exception with that reason, and the
flow reads a run-time copy of the view without the limit.

Port budgets
~~~~~~~~~~~~

Every port of an interface is timed from one rule, its return signal included (``chip_ready``,
``chan_ready``, ``res_ready``). Each port is driven by ``sky130_fd_sc_hd__buf_2`` and each output
carries 20 fF. The delays count from the mean clock arrival at the port registers. Each share is
rounded up to the picosecond, as the constraints write it.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - interface
     - share of the period
     - at 72 MHz
     - at 75 MHz
   * - chip and channel streams
     - 40%
     - 5.556 ns
     - 5.334 ns
   * - result stream
     - 45%
     - 6.250 ns
     - 6.000 ns
   * - APB (``pclk``, 40 ns)
     - 50%
     - 20.0 ns
     - 20.0 ns

The scan ports have 40% of the ``clk`` period in ``func`` too. In ``shift`` every port has 40% of
the 50 ns period, 20 ns.

IR drop
~~~~~~~

The static drop on each rail must stay within 3% of 1.8 V, 54 mV, at the typical corner. Each SRAM
is taken at 4 mW, 32 mW for the eight or 17.8 mA, and the cells at the power of the workload run.
The grid is fed at its met5 pins on the west and east edges, so the worst point lies near the
middle of the die. As a first-order estimate, a met5 strap 1.6 um wide (0.0285 ohm a square) across
the core, 3,011.6 um, has 53.6 ohm. The floorplan gives each rail 85 such straps, and fed from
both ends they drop 53.6 / (8 x 85) = 0.079 mV for every mA drawn evenly along them. The SRAMs'
current then costs about 1.4 mV, and the budget would allow about 680 mA in all.
