.. ============================================================================
.. release_1_0.rst : release run signoff_6 and its hand-off views
.. ============================================================================

Release run signoff_6
=====================

1. The run
----------

``make signoff`` ran on a clean clone of commit c8f39b8, whose RTL, flow and
constraints are those of signoff_5 (commit 26e9faa) and whose testbench has
the checks of commit 78c114c. It took 75 minutes and ended as follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3610 s
   PASS  drc          3 of 3 items passed, 4054 s
   PASS  mutants      2 of 2 items passed, 4284 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The flow rebuilt the final DEF of signoff_5 byte for byte, so every layout,
timing, grid and drop figure repeats. The mutant check now passes with the
newer testbench: 29 of 30 caught in the ``all`` draw and 17 of 20 in the
``control`` draw, with lines 98.8% and branches 97.1% covered. The only open
item is the overload goals (0.9075 with the mix and 0.7299 with 64 B packets,
against 1). ``signoff run --release`` was not run, because it bars every open
item.

2. Paths
--------

The worst functional setup paths at SS are given below, from the sign-off
setup report.

========  ================================  ================================
Slack     Start point                       End point
========  ================================  ================================
+41.2 ps  ``u_copy[2].walk_end[0]``         ``u_copy[2].walk_end[4]``
+42.3 ps  ``u_copy[2].walk_address[1]``     ``u_copy[2].done_count[6]``
+43.2 ps  ``u_merge2.winner_index[1]``      ``u_merge2.cand_run_desc[465]``
+43.3 ps  ``u_copy[0].pos[1]``              ``u_copy[0].walk_index[0]``
+44.1 ps  ``u_copy[3].pos[2]``              ``u_copy[3].walk_address[6]``
========  ================================  ================================

The half-copy walkers' end-address adders and the second merge's refill of a
run candidate after a win limit setup. The worst hold paths at FF are all
scan hops between descriptor entries of ``u_port_fifo[3]`` on rx_clk, from
+7.3 ps (``g_entry[20].ts[6]`` to ``g_entry[24].ts[6]``) to +7.8 ps, where
the flow's hold margin of 10 ps was spent on short scan wires.

The live beat's path, from the FIFO macros' read data through the port select
into the streamer's ``live_beat`` register, has +167.4 ps of setup slack at SS
(from ``u_streamer.stage_port[3]``), and +177.5 ps from the read data of
``u_port_fifo[0].u_ram_low``. Both rest on the typical-only macro views.

3. Project checks and hand-off views
------------------------------------

``make checks`` on the same layout and parasitics passed all five checks
with the figures of signoff_5: hold buffers 5.85% of cell area, SLVT cells
5.12%, 0 schedule misses at SS and FF (the report equals that of signoff_5
line for line), all 16 chains shifted, and the reset simulation on the RTL
and the synthesized netlist. ``make picture`` drew the README picture again,
equal to the committed one.

``make handoff`` built every view from this run, and ``make check-handoff``
found 0 misses at both corners, as given below.

======  ==============================================  ========================
Corner  Largest arc difference                          Pin capacitance
======  ==============================================  ========================
SS      +0.706 ps (``tx_tuser[20]`` clock to output)    0.000 fF on 1,330 pins
FF      +0.426 ps (``ahb_hsel`` setup)                  0.000 fF on 1,330 pins
======  ==============================================  ========================

Sign-off wrote one extraction for the three corners, so the SS, TT and FF
parasitic files are identical.

4. What is open
---------------

The three overload windows stay under one beat a cycle (0.730, 0.908 and
0.855), and test=order with seed 4 drops a long packet while the spill has
room. Both stand in ``signoff/pending`` and in the design review (cases M1
and M3). Five policy sets were tried, the last two in the cycle model only,
and the specification, section 4.5, gives why one beat a cycle in continuing
overload conflicts with no drop while the spill has room.
