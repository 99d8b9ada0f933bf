r008: noise-corrected SF1 test, and the symbol 21 and dynamic range measurements
================================================================================

These runs close review case S3 and measure S4 and S6 of the design review. The RTL change after
freeze is S3's. The bench figures below come from ``make bench`` and ``make bench-model`` on the
RTL, model and testbench of commit 9f5a374, at 6 lanes and 13.888 ns.

S3: fourth-moment ratio at low SNR
----------------------------------

Before the change the fourth-moment ratio 42 * S4 / S2^2 was taken on the raw estimates. Each
estimate carries the matched filter's noise, and at an estimate noise of half the code's power the
ratio of two equal-power QPSK codes rose from 1.0 to about 1.55, so most such pairs passed the SF1
test. The specification now removes the noise terms of each code's own estimate (its variance
follows from ``N``, ``Q_k``, ``RS`` and ``G_k``) from S2 and S4 before the ratio, and states a
low-SNR operating point: ``ENERGY_k`` about 126 N, ``CODE_THR`` 64, ``SF1_RATIO`` 48 and
``SF1_KURT`` 22. The model and then the decision unit follow it (commits 86c36af, b18ba57,
90e7138 and 1f0ffd1). The decision unit forms the three products of each code (S2 * G, SF1_KURT * z^2 and the
fourth-moment product) in turn on its one shared multiplier, so no multiplier was added.

.. list-table:: SF1 test at the low-SNR point
   :header-rows: 1

   * - run
     - slots
     - flagged before the correction
     - flagged after
   * - model self-test, 100 slots of each
     - two QPSK codes of equal power
     - 80
     - 1
   * - model self-test, 100 slots of each
     - SF1 burst, two codes mapped
     - 100
     - 72
   * - bench ``sf1``, 12 slots of each
     - two QPSK codes of equal power
     - 9
     - 0
   * - bench ``sf1``, 12 slots of each
     - SF1 burst, two codes mapped
     - 12
     - 9

The bench's figures before the correction come from its fault ``no_noise_correction`` (``make
bench-faults``), which takes 42 N as 0 in the decision unit, so that ``v_k`` = 0 and ``z_k`` =
``y_k``. The ``sf1`` run then fails on QPSK pairs flagged as SF1 in 9 of 12 slots. The fault's
first form left ``v_k`` in the sum that gives ``y_k`` back, so nothing was flagged and the run
failed on the SF1 bursts instead; it was rewritten to plant what it names. All 11 bench faults
are caught. The test statistic is
a ratio over 42 symbols, so at this point it separates most slots rather than every slot. The
specification says so, and the bench's bounds are the counts above.

The decision unit's added logic put its state register to the shared multiplier's sum on the
longest path after synthesis (0.01 ns to spare by synthesis's estimate). After layout the base has
+0.541 ns of setup slack by the flow's extraction at 13.888 ns, and the ECO database +0.232 ns at
13.333 ns, both with derates. Synthesis gives 64,938 standard cells, 694 more than the frozen netlist.

S4: symbol 21 with full-length correlations
-------------------------------------------

The ``symbol_21`` run sends a path at delay 8 on shift 3, which puts half of each symbol 21 outside
its truncated matched filter, with absent code 8 sharing its first eight chips with code 0, and
present codes 7 and 9 beside it and codes 1 and 2 on the shifts around it. Each slot has a twin
with the path at delay 0, where nothing is truncated. Three slots of each are sent at chip noise
2.0 and three at 0.3::

    path at delay 8, chip noise 0.3, trial 1: mask 0387, largest energy error 39.90% (code 1), code 8 energy 36502, threshold 6000
    FIGURE symbol_21_energy_error_pct 39.90 at delay 8, 6.18 at delay 0; masks changed in 1 and 0 of 6 slots
    BENCH FAIL symbol 21: 2 misses, the first: path at delay 8, chip noise 0.3, trial 1: mask 0387, the stimulus sends 0287

The model gives the same mask, so the RTL follows the specification and the miss is the
algorithm's. One slot in six at delay 8 keeps the absent code, which also takes energy from code 1,
and none at delay 0. This is a changed decision, so the case asks for the truncated offset-0
correlations. They are not built in this release: a truncated offset-0 column needs 16 more words
per code, and each code's 128-word region of its bank holds 124 words already. The run stays in
``make bench`` as a failing test, listed in ``signoff/pending`` (``symbol-21``); the sign-off
bench does not run it.

S6: dynamic range of the word formats
-------------------------------------

The ``dynamic_range`` run sends code 9 on shift 5 and code 0 on shift 2 and raises code 0's shift
in 2 dB steps up to 50 dB. Code 9's energy stays within 1% of the stimulus's up to 24.5 dB and is
5.2% low at 26.4 dB, where ``G_9`` falls to 487 at ``Q_9`` = 8 and ``RECIP_9`` saturates. At 28.6
dB it is 77% low, and from 35.9 dB code 9 is pruned. The reciprocal limits the range before the
correlation words saturate. The Dalton-BCD interface states the range (Dynamic range), and the
run reported::

    interferer 24 dB above: 24.5 dB by the stimulus, mask 0201, code 9 energy 271358 against 270540 (0.30%), RS 3, Q 8, G 803, RECIP 41786
    interferer 26 dB above: 26.4 dB by the stimulus, mask 0201, code 9 energy 155184 against 163680 (-5.19%), RS 3, Q 8, G 487, RECIP 65535
    interferer 28 dB above: 28.6 dB by the stimulus, mask 0201, code 9 energy 20035 against 85569 (-76.59%), RS 3, Q 8, G 253, RECIP 65535
    FIGURE dynamic_range_db 26.4

Other lane counts
-----------------

``make bench-lanes`` ran the eleven runs at 6, 8 and 10 lanes: 30 passed and the three
``symbol_21`` runs failed on the same slot, with the same mask, at every lane count. The workload's
slot took 41,080 cycles at 6 lanes and 30,642 at 8 and at 10. The sign-off bench runs neither
``symbol_21`` nor ``dynamic_range``.
