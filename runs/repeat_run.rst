.. ============================================================================
.. repeat_run.rst : whole sign-off run signoff_7, a repeat of signoff_6
.. ============================================================================

Sign-off run signoff_7
======================

1. The run
----------

``make signoff`` ran on a clean clone of commit 2987743 with an empty build
folder, followed by ``make checks``, ``make handoff`` and ``make
check-handoff`` on its layout. The commit differs from c8f39b8, the commit of
signoff_6, only in documents, run records and the cycle model with its tests,
so the run shows whether the build and the sign-off repeat from committed
files. The sign-off took 83 minutes and ended as follows.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4401 s
   PASS  mutants      2 of 2 items passed, 4715 s
   OPEN  goals        1 of 3 items passed, 0 s
         fail bench_steady_egress_beats_per_cycle: 0.9075 (at least 1)
         fail bench_steady_64b_egress_beats_per_cycle: 0.7299 (at least 1)
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` equals signoff_6's,
so the file is unchanged. The first 16 hex digits of the SHA-256 sums of its
main files are given in the following table, for a later run to compare.

=============================================  ==================
File                                           SHA-256, first 16
=============================================  ==================
``build/flow/synth/okavango_mb.v``             291ec4a156e030e4
``build/flow/final/okavango_mb.def``           cdc974fbfdb3a810
``build/flow/final/okavango_mb.gds``           a49b4e28215c9bbd
=============================================  ==================

2. Checks and views
-------------------

``make checks`` passed 5 of 5, as on signoff_6. ``make handoff`` built every
view, and ``make check-handoff`` compared both timing models with flat timing
of the hand-off netlist at its ports, as the lines below from its output show.

.. code-block:: text

   == SS
   late           808 rows, largest difference +0.706 ps (tx_tuser[20] late fall against core_clk)
   0 misses
   == FF
   setup         1796 rows, largest difference +0.426 ps (ahb_hsel setup rise against hclk)
   0 misses

Each model was written in a run of the router with only its own corner's
libraries and parasitics loaded, and from the constraints without their
driving cells, so the FF model carries the fast corner's clock-to-output
delays and no driver delay on the clock ports.

3. Result
---------

The layout, its timing and the open items repeat those of signoff_6, and the
figures of the README and of release 1.0 stand for commit 2987743 as well.
Nothing was changed in the design, and the overload goals stay open for the
reasons of the specification, section 4.5.
