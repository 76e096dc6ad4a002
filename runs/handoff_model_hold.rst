.. ============================================================================
.. handoff_model_hold.rst : hold of tx_tready in the FF timing model
.. ============================================================================

Hold of tx_tready in the FF timing model
========================================

1. Miss
-------

``make check-handoff`` on the views of signoff_12 found one arc of the FF
model outside the tolerance of 2 ps. Every other arc at SS and FF was within
0.80 ps.

.. code-block:: text

   MISS  tx_tready hold fall against core_clk: model 143.260, flat 146.006, off by -2.746

Both figures were reproduced from the routed database and parasitics of
signoff_12. ``scripts/timing_model.tcl`` wrote SS and FF models that are
identical byte for byte to the hand-off files, and flat timing of the
hand-off netlist gave 146.006 ps again, at ``u_streamer.alive[2]``.

2. Cause
--------

A falling ``tx_tready`` reaches ``u_streamer.alive[2]`` through the full
adder ``_132449_`` (FAx1), entering at its carry input CI. The shortest path
runs from CI to the inverted carry output CON, whose net has no load, and on
from CON to the sum output SN. That last arc starts at an output pin, and
the cell's Liberty view gives it for each input state. Flat timing follows
it, both in sign-off's timer and in the router's own. The model writer does
not, so it times only the direct arcs from CI to SN. On the direct arc, D of
``alive[2]`` rises instead of falling, and a rise there needs 11.8 ps less
library hold but arrives only 9.0 ps earlier.

The table below gives both paths at FF, in ps, as the check's timer reports
them for the two edges at D.

==============================  =======  =============  ============  =========
Path into ``alive[2]``          Arrival  Clock latency  Library hold  Hold need
==============================  =======  =============  ============  =========
CI, CON, SN, D falls            82.530   220.901        +7.635        146.006
CI to SN directly, D rises      73.507   220.901        -4.187        143.207
FF model                                                              143.260
==============================  =======  =============  ============  =========

The following runs, each on the signoff_12 data at FF, tie the model's figure
to the missing arc. The first four time the block flat in the router, next
to a model written in the same session.

- With the arcs from CI to SN of that one adder disabled, flat timing reads
  146.060 ps through CON, but the model loses the path to ``alive[2]``
  altogether and reads 128.90 ps, the figure of ``alive[1]``.
- With the arcs from CI to CON disabled instead, flat timing reads 143.242 ps
  and the model 143.24 ps.
- With a buffer added on the CON net and the arcs from CI to SN disabled,
  flat timing reads 142.818 ps through CON and the model again 128.90 ps, so
  the load on CON plays no part.
- The model's table lies 2.80 ps under flat timing at every data slew from 0
  to 160 ps and every clock slew from 0 to 80 ps, so neither the slew nor
  the table lookup plays a part. The rising edge of ``tx_tready``, through
  the same register, clock path and derates, agrees to 0.03 ps.
- The check's flat timing of every port, with all arcs into CON of the 430
  full adders disabled, moves one row of the 5,204 at FF, this one, to
  143.207 ps, and the model then agrees with every row within 0.30 ps.

At SS the path through CON needs 169.697 ps and the direct one 172.926 ps.
The direct path decides there, so the SS model is right to 0.05 ps, and
disabling the arcs into CON moves no row at SS.

3. Outcome
----------

The writer takes no option for such arcs, and its figure stays at 143.26 ps
whether the router times the inputs of a gate on one net together or one at
a time. No constraint can add an arc to the cell, so the model cannot be
corrected where it is written. The miss stays open in ``signoff/pending``,
and the integration notes, section 7, give the margin that a top level must
add. The half adder HAxp5 carries the same kind of arcs but is not used in
the block.

Not checked: the port paths of signoff_13, which had no hand-off views
built. The writer's behaviour is inferred from the models it wrote, since
its source is not at hand.
