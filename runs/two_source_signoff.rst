.. ============================================================================
.. two_source_signoff.rst : whole sign-off runs of the two-source egress path
.. ============================================================================

Whole sign-off runs of the two-source egress path
=================================================

1. Before the runs
------------------

The RTL of the two-source egress path passed the twelve testbench runs on
commit 3e76dbf. Synthesis gave 79,737 cells (65,449 before the change) and
21,248 um2. The first placement of that netlist missed setup at SS by
197.2 ps (TNS -2,516 ps), all of it in the copy engines' half-copy walkers,
whose next-packet length came through a 32-to-1 mux of the descriptor entries
into an adder in one cycle. The port FIFO now looks the length up a cycle
ahead, for the walker's index and the one after; the next placement missed by
29.2 ps (TNS -103 ps), in the second merge's compare loop and the streamer's
readiness, which the flow's repair then closed.

The live beat's path was planned with the floorplan: the FIFO read data of
the four ports are selected by the port of the read and registered in the
streamer's ``live_beat`` register, level with the bank read data. Placement
put that register next to the streamer in the east strip, so the long wire
lies between the FIFO macros and the register. At placement the path into it
had +152.5 ps and the path from it to the output register +229.4 ps.

2. signoff_4, commit d063476
----------------------------

``make signoff`` on a clean clone of d063476 (70 minutes) ended as follows.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 3188 s
           fail synth/test=long_stall: fails from seed2: BENCH FAIL: 4 errors, first: live stall 1:
           port 0 dropped 1 packets during the stall, with 20 spill pages free at its end
   OPEN  mutants      1 of 2 items passed, 3948 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF FAIL okavango_mb (not signed off): 25 passed; failed: gatesim; open: mutants, goals;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing, layout, grid, drop, DRC and LVS check passed (setup +28.1 ps at
SS, hold +7.8 ps at FF, drop 2.17% VDD and 2.51% VSS). The gate-level runs
use seed 2, and the RTL bench failed the same way on seeds 2, 4 and 5: a
FIFO-head winner waits in the winner register when ``tx_tready`` falls, its
FIFO holds the 95-beat packet and 19 beats of the next one, which the level
does not count, so the port is not urgent, and the conversion after 8 cycles
without credit came too late for 14 beats of room. Commit 26e9faa converts a
winner that has not started after two cycles without credit; long_stall then
passed on seeds 1 to 8 and all twelve runs on seeds 1 to 3. The mutant check
caught 23 of 30; commit 78c114c adds checks that catch 29 of 30 (run 3
below).

3. signoff_5, commit 26e9faa
----------------------------

``make signoff`` on a clean clone of 26e9faa (73 minutes) ended as
follows.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3424 s
   PASS  drc          3 of 3 items passed, 3755 s
   OPEN  mutants      1 of 2 items passed, 4130 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN okavango_mb (not signed off): 26 passed; open: mutants, goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check of timing in both modes at SS, TT and FF, the clocks and port
budgets, the grid and drop, routing, DRC, LVS, equivalence, crossings and the
gate-level runs passed. The worst setup path at SS runs through the half-copy
walker's adder of ``u_copy[2]`` (+41.2 ps) and the worst hold path at FF is a
scan hop between two descriptor entries of ``u_port_fifo[3]`` (+7.3 ps). Open
are the overload goals (0.9075 and 0.7299 against 1) and the mutant check
(23 of 30 with the testbench of that commit).

The main figures are given in the following table, with signoff_3, the last
run of the design before the change.

=====================================  =================  =================
Figure                                 signoff_3          signoff_5
=====================================  =================  =================
setup slack, func, SS                  +34.8 ps           +41.2 ps
hold slack, func, FF and SS            +7.3, +28.6 ps     +27.1 ps SS, +7.3 ps FF
setup slack, shift, SS                 +335.5 ps          +280.9 ps
worst setup path, func, SS                                u_copy[2].walk_end[0] to walk_end[4]
static drop, VDD and VSS               1.90%, 2.03%       2.15% VDD, 2.48% VSS
power at the workload (TT)             103.7 mW           105.8 mW
cells at synthesis                     65,437             82,196
die                                    249.7 x 166.3 um   265.7 x 177.1 um
placed cells, cell area                83,224, 14,696     105,084, 17,832
bench: drain, 64 B, mix, one port      1.000, 0.72, 0.93  1.000, 0.730, 0.908, 0.855
=====================================  =================  =================

``make checks`` on the same layout and parasitics passed all five checks:
hold buffers 5.85% of cell area, SLVT cells 5.12%, 0 schedule misses at SS
and FF (core_clk insertion 339.1 ps at SS against 350, unscheduled skew
58.1 ps, port registers within 11.9 ps of their mean), all 16 chains shifted,
and the reset simulation on the RTL and the synthesized netlist with every
egress field known from the core reset on. The tightened reset check was seen
to fail on the RTL of commit 419c637, whose ``tx_tkeep`` and ``tx_tdata``
stayed unknown until the first packet (2,137 and 2,193 unknown samples).

4. Bench and mutants on commit 78c114c
--------------------------------------

``signoff run --only lock,design,bench,mutants,coverage`` on commit 78c114c,
whose RTL is that of 26e9faa, passed every check: mutants 29 of 30 and 17 of
20, lines 98.8% and branches 97.1%. The survivor only removes a protective
bubble after a takeover answer, which no rule at the ports fixes.

5. What is open
---------------

The three overload windows stay under one beat a cycle (0.730, 0.908, 0.855),
and test=order with seed 4 drops a long packet while the spill has room. Both
are listed in ``signoff/pending`` and in the design review (cases M1 and M3).
The RTL is frozen as of commit 26e9faa.
