r018: clk spread by clock gate, and a sizing round on the routed tree
=====================================================================

The clk spread holds the specification's 0.25 ns on the flow's own placement draw only (0.237
ns), and global placement seeds 2 and 3 give 0.430 and 0.347 ns with the same scripts (runs r014
and r016). Run r016 named a round on the routed tree, with its own extraction, as the remaining
way to correct what routing adds to the builder's estimate. This run measured where the spread
lies on the three routed layouts and tried the cheapest such round, a sizing of clock buffers,
before building any stage, and one change of the tree builder's own.

Where the spread lies
---------------------

``scripts/clock_stages.tcl`` was run on the working build's final DEF (the r016 layout) with
the targets check's maximum RC SPEF, and its tables for seeds 2 and 3 were those of run r016.
``scripts/clock_groups.py`` now also splits the sinks by the clock gate above them::

    view  sinks behind  count  min    max    spread  gates  gate input     gate to sinks  one gate p50 max
    own   1104 leaf nets, spread inside one net p50 0.002 max 0.013
    own   no gate         8098 4.230  4.423  0.192
    own   a gate          7441 4.251  4.467  0.216     141  2.732-3.607  0.792-1.579    0.015 0.063
    b2    939 leaf nets, spread inside one net p50 0.002 max 0.016
    b2    no gate         8098 4.151  4.570  0.418
    b2    a gate          7441 4.140  4.383  0.243     141  2.263-3.341  0.852-1.914    0.010 0.130
    b3    1416 leaf nets, spread inside one net p50 0.001 max 0.010
    b3    no gate         8098 4.151  4.498  0.347
    b3    a gate          7441 4.168  4.383  0.215     141  2.661-3.342  0.915-1.571    0.019 0.094

On every draw the sinks of one leaf net lie within 16 ps of each other, so the spread lies
between leaves. Below the 141 clock gates the tree is between 0.79 and 1.91 ns deep, and the
builder makes up for it by tapping the gates 2.26 to 3.61 ns after the pin. The sinks behind a gate
spread by 0.215 to 0.243 ns on their own on every draw. On the flow's draw the latest sinks are
those of the window's gates, and on seed 2 the earliest are. On seeds 2 and 3 the sinks without
a gate spread by 0.418 and 0.347 ns, because the channel subtrees of the macro columns come out
late, as run r016 found.

Sizing probe
------------

``scripts/clock_sizing_probe.tcl`` (commit fcc71b7) takes the routed database and its SPEF, and changes one clock
buffer or inverter at a time to another drive (1 to 16) in the three levels above the 40 earliest
and 40 latest sinks. Each step keeps the change that narrows the spread most, until none does. The
wires stay as routed, so new pin positions and routes are not seen.

.. list-table:: clk spread at ss with maximum RC, ns
   :header-rows: 1

   * - draw
     - routed
     - after sizing
     - changes kept
     - latest sink after sizing
   * - the flow's own
     - 0.237
     - 0.223
     - 3
     - behind a window gate
   * - seed 2
     - 0.430
     - 0.355
     - 3
     - in the channel 0 subtree
   * - seed 3
     - 0.347
     - 0.309
     - 9
     - SRAM ``u_est1`` ``clk1``, channel 4 subtree

One more probe let the tree builder copy clock gates where it saw fit (14 copies), which should
shorten the deepest gated subtrees. On the flow's draw the routed spread rose to 0.256 ns, and it
was not tried on the other draws.

The sizing round gains 14 ps on the flow's draw and leaves seeds 2 and 3 over the bound. The late end on
each draw is a subtree that sizing cannot move as a whole: a window gate with two inverter levels
below it, or a channel subtree behind its root. The probe was not made a stage of the flow.

What limits the spread
----------------------

The tree builder balances the gated subtrees and the channel subtrees against the rest on its
estimate, and routing moves each such subtree as a group by up to 0.17 ns. The subtrees below the
gates differ in depth by a factor of two. A tree that holds 0.25 ns on any draw would need gated
subtrees of one depth and channel subtrees that route as estimated. Neither was tried in this
run.

Not run
-------

No layout was changed and no stage was rebuilt. The sized trees were not rerouted, and their
setup and hold were not timed.
