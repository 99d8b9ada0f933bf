r021: the testbench at commit 5d29e7a
=====================================

``make bench`` (11 runs at ``LANES`` = 6, clk period 13.888 ns) in the working build at commit
5d29e7a, whose RTL is that of design review S4 (commit 36187a3) and of releases 1.1 and 1.2. It
renews the figures of the two directed runs that sign-off's bench list does not hold,
``symbol_21`` and ``dynamic_range``, whose last runs were r017 and r008. Simulation time 32.3 s.

::

    build/bench/lanes6 workload              pass    2.8 s  FIGURE slot_cycles 41961
    build/bench/lanes6 reset_rst_mid         pass    2.9 s
    build/bench/lanes6 reset_apb             pass    1.0 s
    build/bench/lanes6 reset_first_access    pass    1.0 s
    build/bench/lanes6 cfg_during_slot       pass    1.3 s
    build/bench/lanes6 edge_sets             pass    3.8 s
    build/bench/lanes6 sf1                   pass    7.6 s
    build/bench/lanes6 stalls                pass    2.5 s
    build/bench/lanes6 apb_regs              pass    0.9 s
    build/bench/lanes6 symbol_21             FAIL    6.5 s  BENCH FAIL symbol 21: 2 misses, the first: path at delay 8, chip noise 0.3, trial 1: mask 0387, the stimulus sends 0287 (at 2078679.5 ns, clk cycle 149674)
    build/bench/lanes6 dynamic_range         pass    2.0 s  FIGURE dynamic_range_db 26.4
    10 passed, 1 failed

``make`` exited 2, as it must while ``symbol_21`` fails. The bound checkers ``a_bank_ports`` and
``a_loop_5`` reported their counts in every run (in ``dynamic_range``, 90,290 cycles with shared
ports in use, and 4,752 estimates at 14,256 lane inputs).

symbol_21
---------

The miss is that of runs r011 and r017, on the same slot. Of the twelve slots, eleven give the
stimulus's mask ``0287``. Slot 9 (path at delay 8, chip noise 0.3, trial 1) stops after one round
with mask ``0387``::

    path at delay 8, chip noise 0.3, trial 1: mask 0387, largest energy error 39.73% (code 1), code 8 energy 33556, threshold 6000

The largest energy errors of the other slots are 0.43% to 7.58%. The row ``symbol-21`` of
``signoff/pending`` stands as it was.

dynamic_range
-------------

Code 9 on shift 5 beside code 0 on shift 2, the interferer raised in 2 dB steps, 26 frames, every
frame equal to the model's:

.. list-table:: ``ENERGY_9`` against the stimulus
   :header-rows: 1

   * - code 0 above code 9 (by the stimulus)
     - error
     - ``G_9``
     - ``RECIP_9``
   * - -0.4 to 24.5 dB (13 steps)
     - -2.30% (at 13.1 dB) to +0.86%
     - 803 to 1,990
     - 16,861 to 41,786
   * - 26.4 dB
     - -5.19%
     - 487
     - 65,535
   * - 28.6 dB
     - -76.59%
     - 253
     - 65,535
   * - 35.9 dB and above
     - code 9 pruned (mask ``0001``)
     - 54 and below
     - 65,535

The points at 24.5, 26.4, 28.6 and 35.9 dB are those of run r008, which the interface
specification's table gives. Up to 24.5 dB this run reads errors of up to 2.30%, where run r008's
record says within 1%. Both are inside the testbench's 15% bound.
