r011: review case S4 built, the base signed off again
======================================================

Run r011 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 73e9655, with
an empty build folder, started at 11:45. That commit holds the RTL change after freeze for design
review S4 (commit 36187a3): symbol 21 of each field uses truncated offset-0 correlations with
their own reciprocals, in the specification, the model and the RTL.

This record was written at landing, while the run was still in its second sign-off. What it
states below is what had ended by then.

Netlist and layout
------------------

Synthesis gave 65,546 cells, 15,611 of them registers (64,938 before the change). The outline
is the frozen one: starting utilization 45.22% (targets check, on the same layout in the working
build, whose final DEF has the same SHA-256 as the run's). The flow's final timing of the base was
+1.109 ns setup at ss and +0.103 ns hold at ff. The ECO round at 13.333 ns found no failing path
(+0.505 ns at ss before the round) and changed nothing: 0 added, 0 resized, 0 moved of 76,748
cells.

Base sign-off
-------------

::

    PASS  drc          3 of 3 items passed, 5231 s
    SIGNOFF PASS bcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +1.998 ns at ss in ``func`` (+21.8 ns in ``shift``), hold +0.068 ns at ff (+0.192 ns at
tt, +0.426 ns at ss), clk spread 0.375 ns by sign-off's ``clocks`` figure (it passed the
command's limit), port skew 0.147 ns, clock slew 125 ps, 153.5 mW for the workload (64.0 mW in
the SRAMs, an estimate), IR drop 0.303% (5.45 mV), 98.9% of lines and 97.9% of branches covered,
29 of 30 mutants caught (control logic 20 of 20), 41,961 cycles for the workload's slot.

Hold at ff fell from +0.112 ns (run r010) to +0.068 ns on the new netlist.

Not finished at landing
-----------------------

* The sign-off of the ECO revision (``signoff/bcd_eco.toml``) had passed every check that had
  ended by 14:54, ``frozen`` among them (8 of 8: no change to logic, ports, pins, outline, clock
  tree, met5 or via4), and was still in DRC. Its verdict is not known here.
* ``make checks``, the last step of the run, had not started. The targets check was run on the
  working build's identical layout (``make own-targets``): 6 passed, 1 failed, the clk spread,
  0.368 ns over 15,523 registers and 16 SRAM clock pins at ss with maximum RC (4.729 to 5.097 ns),
  against 0.304 ns on the previous netlist. ``signoff/pending`` carries the figure.
* The record that ``--record`` renews (``runs/signoff.csv``) is not committed: the run had written
  the base's rows only, and a record half of one netlist and half of another would mislead the
  release bars. The release run on this netlist is not done.

Other runs on commit 73e9655 and its successors
------------------------------------------------

* ``make bench-lanes``: 30 of 33 runs pass; ``symbol_21`` fails at 6, 8 and 10 lanes on the same
  slot (path at delay 8, chip noise 0.3, trial 1): code 8 kept at ENERGY 33,556 (36,502 before
  the change), code 1 39.7% low (39.9% before). Model and RTL frames agree in every run.
* The run's diagnosis continues that slot's round 0 in the model: code 8's energy falls to
  15,490, 7,749 and 4,083 after sweeps 3, 4 and 5, and the mask equals the codes sent after sweep
  5 (``FIGURE symbol_21_sweeps_to_converge 5``). No chip was clipped. The miss lies in the two
  sweeps of a round against a code 15.6 dB above the others, not in symbol 21's correlations.
* ``make bench-model``: 147 passed, 0 failed.
* ``make bench-faults`` (commit 385c704): 12 of 12 caught, the new ``full_correlation_21`` on the
  workload run, whose frames differ from the model's.
* ``make check-faults`` on the working build's layout: 5 of 5 caught.

Run r012 later built the same layouts from a clean checkout of commit 62a52b3 and signed off
both revisions; its record has the ECO revision's verdict and ``make checks``.
