r017: sweep schedules against the symbol_21 miss
================================================

The bench's ``symbol_21`` run has failed since run r008. With the path of shift 3 at delay 8 and
chip noise 0.3, code 0 is sent 15.6 dB above the other codes, and absent code 8, which shares its
first eight chips with code 0, keeps enough of it to pass the energy test. The truncated offset-0
correlations of design review S4 (run r011) did not change that. The model gives the same mask as
the RTL, and continuing round 0 in the model puts the mask right after 5 sweeps. Round 0 keeps
code 8, so the set holds and no second round runs. The specification (Sweeps) fixes a round at
two sweeps.

This run asked whether another order or start of the two sweeps resolves the slot. Each schedule
below is a standard way to speed up Gauss-Seidel iteration, and none needs more memory or more
lane cycles than the specified one. They were written on the model alone
(``model/bcd_sweep_variants.sv``, ``make sweep-variants``), with the update arithmetic of the
specification, and decide the same slots:

* 30 slots of the ``symbol_21`` plan with the path at delay 8 and chip noise 2.0, 30 at delay 8
  and 0.3, and 30 at delay 0 and 0.3. A slot counts as resolved when its mask equals the codes
  sent and every sent code's ENERGY is within the bench's 15%.
* 80 detection slots and 40 loaded slots (sixteen candidates on four shifts, twelve sent), drawn
  as the model test draws them. A slot counts as resolved when its mask equals the codes sent.

The specified schedule gives the model's own frame on all 210 slots, which the run requires. The
run fails when that does not hold: with the strongest-first order planted in the specified
schedule, 199 slots differed and ``make sweep-variants`` exited 1.

Results
-------

``make sweep-variants`` at commit 27c9de5:

.. list-table:: slots resolved, and the worst ENERGY error of the symbol_21 groups
   :header-rows: 1

   * - schedule
     - delay 8, noise 2.0
     - delay 8, noise 0.3
     - delay 0, noise 0.3
     - ordinary
     - loaded
   * - specified: symbols in order, codes ascending, estimates start at 0
     - 30 of 30 (9.7%)
     - 11 of 30 (41.1%)
     - 30 of 30 (7.3%)
     - 80 of 80
     - 33 of 40
   * - codes by falling matched-filter energy
     - 30 of 30 (9.3%)
     - 11 of 30 (41.1%)
     - 29 of 30 (23.7%)
     - 80 of 80
     - 38 of 40
   * - symmetric: sweep 1 runs the symbols backwards
     - 24 of 30 (20.8%)
     - 11 of 30 (60.8%)
     - 18 of 30 (28.5%)
     - 80 of 80
     - 33 of 40
   * - code-major: every symbol of one code before the next code
     - 30 of 30 (7.3%)
     - 13 of 30 (22.7%)
     - 30 of 30 (7.1%)
     - 80 of 80
     - 33 of 40
   * - estimates start at the matched filter times the reciprocal
     - 28 of 30 (101.9%)
     - 9 of 30 (112.3%)
     - 30 of 30 (8.0%)
     - 80 of 80
     - 35 of 40
   * - over-relaxation by 1.25
     - 30 of 30 (8.6%)
     - 0 of 30 (27.8%)
     - 23 of 30 (25.8%)
     - 80 of 80
     - 27 of 40
   * - over-relaxation by 1.5
     - 17 of 30 (107.2%)
     - 0 of 30 (147.1%)
     - 2 of 30 (76.0%)
     - 74 of 80
     - 8 of 40
   * - specified, 3 sweeps a round
     - 30 of 30 (6.4%)
     - 13 of 30 (28.3%)
     - 30 of 30 (2.3%)
     - 80 of 80
     - 36 of 40
   * - specified, 4 sweeps a round
     - 30 of 30 (7.4%)
     - 24 of 30 (19.6%)
     - 30 of 30 (1.6%)
     - 80 of 80
     - 40 of 40
   * - specified, 5 sweeps a round
     - 30 of 30 (8.4%)
     - 30 of 30 (1.5%)
     - 30 of 30 (1.6%)
     - 80 of 80
     - 40 of 40

No schedule of two sweeps resolves more than 13 of the 30 slots at delay 8 and chip noise 0.3, and
only five sweeps a round resolve all of them. Ordering the codes by strength changes nothing there,
because code 0, the strong one, is already first. It does resolve five more loaded slots, but it
also lost one slot at delay 0. The symmetric sweep, the matched-filter start and over-relaxation
make the miss worse. At delay 0 the specified schedule resolves all 30 slots, so the miss needs the
path at delay 8 as well as the strong code.

The specified schedule leaves 19 of 30 such slots unresolved in the model, more than the one slot in
three that the bench's own three slots show. Three slots are a small sample.

``make bench`` at commit 5dbe131, whose RTL is that of run r011, passed 10 of its 11 runs and
failed ``symbol_21`` on the same slot as r011. The two slots that pass run two rounds, because
round 0 prunes code 8, and the failing slot stops after one::

    frame of slot 9 (path at delay 8, chip noise 0.3, trial 1) matches: mask 0387 flags 00 rounds 1 realign 0, 8992 cycles
    path at delay 8, chip noise 0.3, trial 1: mask 0387, largest energy error 39.73% (code 1), code 8 energy 33556, threshold 6000
    BENCH FAIL symbol 21: 2 misses, the first: path at delay 8, chip noise 0.3, trial 1: mask 0387, the stimulus sends 0287

Decision
--------

No schedule was changed. The ``symbol-21`` row stays in ``signoff/pending`` as a listed miss: the
truncated correlations of case S4 and the six two-sweep schedules above are the attempts, and the
cause is the two sweeps a round of the specification against a code 15.6 dB above a code that
shares half its chips. The bench keeps the run unchanged.

Not run
-------

None of the schedules was built in the RTL or taken through layout. The figures are the model's,
whose update arithmetic is the specification's. The design files, and so the netlist, the layout
and the sign-off results of run r016, are unchanged.
