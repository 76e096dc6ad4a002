.. ============================================================================
.. live_rate_signoff.rst : placements and sign-off of the live-rate RTL
.. ============================================================================

Live-rate RTL: placements and sign-off run signoff_9
====================================================

1. Placements
-------------

The live-rate RTL (shedding, half copies of arriving packets with the
written-pointer crossing, whole copies first, conversions by room) was taken
through placement before a whole run. The first placement, on commit c7bf367,
missed core_clk at SS by 65.0 ps, nearly all on one port's walker, as the
lines below from its report show.

.. code-block:: text

   start unit -> end unit                           ends   worst ps     total ps
   u_port_fifo[2] -> u_copy[2]                        23      -65.0       -994.8
   u_merge1 -> u_run_manager                           5      -24.9       -101.6
   u_streamer -> u_streamer                            1      -18.3        -18.3

The path ran from ``u_port_fifo[2].desc_visible`` through the walker's
visible-descriptor test, the early-copy test, the walker's read and its
end-of-packet test into ``walk_address``. An early read needs an unloaded
walker and the end test matters only for a loaded one, so commit 464e840
makes the end test count loaded reads alone, which removes the path without
changing behaviour. The second placement read -13.1 ps, on the streamer's
``ready_q`` (page fill lookup, -13.1 ps) and the first merge's page count into
the run manager (-6.7 ps), both paths of release 1.0 that the clock schedule
serves.

========================  =============  =============  ===========
Placement                 WNS (ps)       TNS (ps)       Cells
========================  =============  =============  ===========
place_live_1, c7bf367     -65.0          -1114.7        93,597
place_live_2, 464e840     -13.1          -20.8          94,215
========================  =============  =============  ===========

2. Whole run signoff_9
----------------------

``make signoff`` ran on a clean clone of commit 9c19c3d with an empty build
folder. Its RTL is that of 464e840. An earlier whole run, signoff_8 on commit
8194026 with the same RTL, was stopped after its layout and 20 checks had
passed, to give the machine to signoff_9, whose testbench held the later
tests; it decided nothing that signoff_9 does not show. signoff_9 took 166
minutes, while a second run and continuous integration shared the machine,
and ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 4267 s
   PASS  ir           2 of 2 items passed, 5886 s
   FAIL  gatesim      22 of 24 items passed, 8110 s
         fail synth/test=reset_min: fails from seed2: BENCH FAIL: 2 errors, first: packet 87
         (port 3, ts 5a0016000000000c, 64 B) never left, and a later packet of its port did
   ERROR sdc          0 of 1 items passed, 8524 s
   ERROR exceptions   0 of 1 items passed, 8524 s
   ERROR constrained  0 of 1 items passed, 8524 s
   ERROR clocks       0 of 1 items passed, 8524 s
         run error openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   PASS  mutants      2 of 2 items passed, 9334 s
   FAIL  goals        2 of 5 items passed, 0 s
         fail die_area_um2: 48173 (at most 47060)
         fail bench_steady_egress_beats_per_cycle: 0.9971 (at least 1)
         fail bench_steady_one_port_egress_beats_per_cycle: 0.9735 (at least 1)
   SIGNOFF FAIL okavango_mb (not signed off): 22 passed; failed: gatesim, clocks, sdc,
   constrained, exceptions, goals

Three causes stand behind the failures.

- The gate-level run of test=reset_min with seed 2 failed on the synthesized
  and the final netlist, and the RTL with seed 2 fails the same way. A last
  beat sampled less than half a drive delay before ``core_rst_n`` falls was
  recorded after the fall, when the testbench had already marked the committed
  packets as lost, so packet 87 stayed expected although the flush lost it.
  Commit 6b7d5a7 fixes the testbench. The RTL with seeds 2 to 6 then passes.
- The timing audit behind the checks clocks, sdc, constrained and exceptions
  did not finish within its time-out. These checks passed in signoff_7. The
  run shared the machine with another whole run and with continuous
  integration, and the audit was not repeated on a quiet machine in this
  run (section 3).
- The floorplan sized the die from the netlist at 53% utilization, so the
  larger netlist grew it to 48,173 um2 against the frozen outline of 47,060
  um2. Commit bfd164a keeps the outline of 265.68 x 177.12 um. The netlist
  then starts at 53.34%, and its placement reads -75.6 ps at SS, on paths from
  ``u_merge2`` to ``u_copy[0]`` (the live order), against -13.1 ps in the
  larger die (place_live_3). Those paths have not been closed, and the layout
  in the frozen outline has had no sign-off.

The other figures of signoff_9 are given in the following table, with those of
signoff_6, the run of release 1.0.

=================================  ================  ================
Figure                             signoff_6         signoff_9
=================================  ================  ================
setup, func, SS                    +41.2 ps          +39.9 ps
hold, func, FF                     +7.3 ps           +5.1 ps
hold, func, SS                     +27.1 ps          +29.8 ps
setup, shift, SS                   +280.9 ps         +342.9 ps
static drop, VDD and VSS           2.15%, 2.48%      2.23%, 2.66%
cells at synthesis                 82,184            85,404
cells in the final layout          105,084           105,139
hold buffers (check-cells)         5.85%             4.26% (9,446 cells)
power, test=workload, TT           105.8 mW          106.7 mW
mutants                            29/30, 17/20      28/30, 16/20
coverage, lines and branches       98.8%, 97.1%      98.9%, 97.5%
64 B overload window               0.7299            1.0000
mixed overload window              0.9075            0.9971
one-port overload window           0.8545            0.9735
=================================  ================  ================

The worst setup path at SS runs from ``u_copy[3].walk_index[5]`` to
``u_copy[3].buffer_credit[1]``, which belongs to the early half copies, and
the worst hold path at FF is a scan hop between descriptor epochs of
``u_port_fifo[2]`` (``g_entry[23].epoch[2]`` to ``g_entry[20].epoch[1]``).
The macros have typical-only views, so paths through them, the power and the
drop are estimates. The first 16 hex digits of the SHA-256 sums of the run's
main files are ``d7528c6331617e74`` (synthesized netlist),
``9836bd622522c6e9`` (final DEF) and ``07708f9e85d97c19`` (GDS).

3. Hold buffers
---------------

``make hold-classes`` on the final layout of signoff_9 classes the 9,446 hold
buffers by what their chains join: 5,240 cells (402.4 um2) on scan hops,
4,206 cells (367.6 um2) on functional paths, and none behind a macro output.
Most scan-hop cells sit within one unit, the port FIFO logic (1,635 cells),
the streamer (767) and the prefetcher (435) first. About 2,265 of the
functional cells are on paths from the rx ingress ports. No class was reduced
in this run.

4. Layout in the frozen outline
-------------------------------

The flow was then run to the final layout in the frozen outline on the
netlist of the same RTL (final_live_4). The flow's own timer reads +26.7 ps
setup and 0 TNS at the end, against +25.1 ps for the layout of signoff_9 by
the same timer, and the router left no violation. The die is 265.68 x 177.12
um. This layout has had no sign-off run.

5. Not run
----------

The checks clocks, sdc, constrained and exceptions, and the gate-level runs
with the fixed testbench, were started again on the layout of signoff_9 with
their own output folder, and stopped unfinished to give the machine to
continuous integration. They have no result. ``make checks`` passed 5 of 5 on
the layout of signoff_9. The hand-off views were not rebuilt.
