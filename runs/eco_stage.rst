.. ============================================================================
.. eco_stage.rst : ECO stage on the routed layout, and signoff_14
.. ============================================================================

ECO stage on the routed layout
==============================

1. Cause
--------

signoff_13 read +24.5 ps of setup at SS against the +41.2 ps of release 1.0.
Its worst paths start at ``tx_tready`` and reach the egress registers through
the hold buffer ``hold13039`` (41.5 ps at SS), which the tree stage put on the
port's net. Timed with the sign-off parasitics, the same paths keep 31.4 ps of
hold at FF, and the buffer's early delay there is 15.8 ps. The estimate of the
tree stage read far less hold on them than the routed layout has (run record
"Closure runs of release 1.1", section 9), so the buffer is not needed once
the layout is routed.

.. code-block:: text

   signoff_13, func, SS
   Startpoint: tx_tready (input port clocked by core_clk)
   Endpoint: u_streamer.alive[2]$_DFF_P_
     0.4550    0.7606 v input external delay
     0.0415    0.8049 v hold13039/Y (BUFx4_ASAP7_75t_R)
     0.0195    0.8244 v input1426/Y (BUFx3_ASAP7_75t_SL)
     ...
                                        0.0245   slack (MET)

The next paths, at +30.9 to +36.9 ps, run through the done count and walk
address of the copy engines and carry no hold buffer.

2. Stage
--------

The ECO stage runs on the routed database in two steps of the flow. Extraction
drops the router's patches from the database in memory, so the first step,
after the fill step, only chooses the edits and writes them to a list
(``6_1_eco.txt``). The second, ahead of the final report, makes them on the
saved database and routes the touched nets again.

1. The routed layout is extracted and timed at both corners with the flow's
   constraints.
2. Each hold buffer on a path within 60 ps of setup slack is a candidate, in
   order of setup slack. It is taken out if its paths keep 12 ps of hold at
   FF without its early delay, counting every buffer already taken out of the
   same cone, and if each of those keeps 12 ps as well.
3. With those buffers out, setup repair may only swap threshold voltages, of
   combinational cells only, up to 45 ps of setup slack in the flow's
   extraction. A swap keeps the cell's footprint and pins. Registers and hold
   buffers keep their cells, because a faster flop takes hold slack from scan
   hops that have about 10 ps.
4. The step fails if setup repair adds or removes a cell, or if the worst hold
   after the edits falls below both the worst before them and 12 ps.
5. The second step swaps the listed cells, takes the buffers out in an
   incremental global route, routes the touched nets in detail and places the
   fillers again. It fails on any router violation and on a line of the list
   that it cannot read; a list with a line ``resize hold13039
   BUFx2_ASAP7_75t_R`` added stopped it with "eco: unread line".

The margins are set in ``flow/config.mk``. The flow's extraction has no via
resistance and reads these paths differently from sign-off: ``tx_tready`` to
``alive[2]`` at +28.7 ps against +24.4 ps, and ``u_copy[0].done_count[6]`` at
+19.9 ps against +30.9 ps. The 45 ps target therefore keeps a few ps over the
margin of release 1.0 on the paths that the flow reads fast.

3. Trials on the layout of signoff_13
-------------------------------------

Both trials ran the two steps on a copy of signoff_13's routed database, and
sign-off's ``slack`` and ``electrical`` checks judged the result.

===========================  ==============  ==============  ==============
Figure                       signoff_13      eco_trial_1     eco_trial_2
===========================  ==============  ==============  ==============
edits                        none            53 buffers out  53 out, 47 swaps
setup, func, SS              +24.5 ps        +31.0 ps        +53.3 ps
hold, func, FF               +9.6 ps         +9.6 ps         +9.6 ps
hold, func, SS               +28.1 ps        +28.1 ps        +28.1 ps
router violations            0               0               0
===========================  ==============  ==============  ==============

eco_trial_1 took the buffers out only, and the done count paths then bounded
setup. In the first try of the swaps, setup repair also swapped a register,
which took a scan hop's hold from 10.2 to 9.0 ps, and added a hold buffer to
mend it. The step stopped there ("setup repair added hold18069"), since an
added cell is not in the list. Registers and hold buffers were then kept out
of the swaps.

4. signoff_14 and signoff_15
----------------------------

signoff_14 ran ``make signoff`` on a clean clone of commit 0c90df5, the RTL
of signoff_13 with the stage, at 8 threads for the flow and 4 sign-off jobs.
The flow made the same edits as eco_trial_2, and the run ended in SIGNOFF
OPEN with 27 checks passed and only the two overload windows open.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1846 s
   PASS  drc          3 of 3 items passed, 4889 s
   PASS  mutants      2 of 2 items passed, 5195 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ============  ============
Figure                             signoff_13    signoff_14
=================================  ============  ============
setup, func, SS                    +24.5 ps      +53.3 ps
hold, func, FF                     +9.6 ps       +9.6 ps
hold, func, SS                     +28.1 ps      +28.1 ps
setup, shift, SS                   +268.0 ps     +268.0 ps
static drop, worst rail            2.50%         2.50%
cells in the final layout          101,016       100,963
cell area                          17,820 um2    17,815 um2
power, test=workload, TT           106.2 mW      106.1 mW
=================================  ============  ============

``make checks`` was not run on signoff_14's layout, and no hand-off views were
built from it, because the RTL changed before it ended (design review, change
C8).

signoff_15 ran on a clean clone of commit 695250c, which holds that change.
Its layout gave 440 candidates, and the first step stopped on its own guard:
the worst hold in the flow's extraction fell from 10.7 to 9.8 ps after the
edits, at ``u_merge2.cand_run_desc[78]``. Three hold buffers of one chain on
that path had been taken out, each counted with the smaller of its rise and
fall delays, while the path's falling edge lost the larger ones (16.4, 16.7
and 11.9 ps). Commit bf2ef76 counts the larger delay. On a copy of
signoff_15's routed layout the step then took out 235 of the 440 buffers,
made 158 swaps and kept the worst hold at 10.7 ps.

5. signoff_16
-------------

signoff_16 ran ``make signoff`` on a clean clone of commit bf2ef76, at 8
threads for the flow and 4 sign-off jobs, beside the tail of signoff_14.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1756 s
   PASS  gatesim      24 of 24 items passed, 4757 s
   PASS  drc          3 of 3 items passed, 5146 s
   PASS  mutants      2 of 2 items passed, 5384 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ============  ============
Figure                             signoff_14    signoff_16
=================================  ============  ============
RTL                                de04b4f       5ad4ff0
hold buffers out, swaps            53, 47        235, 158
setup, func, SS                    +53.3 ps      +50.6 ps
hold, func, FF                     +9.6 ps       +10.5 ps
hold, func, SS                     +28.1 ps      +28.8 ps
setup, shift, SS                   +268.0 ps     +308.5 ps
static drop, VDD and VSS           2.17, 2.50%   2.17, 2.50%
cells at synthesis                 85,318        84,964
cells in the final layout          100,963       101,180
cell area                          17,815 um2    17,743 um2
power, test=workload, TT           106.1 mW      106.3 mW
=================================  ============  ============

The worst setup paths at SS now run inside the copy engines, from
``u_copy[2].walk_index[3]`` into ``walk_address[7]`` (+50.6 ps) and from
``u_copy[1].buffer_head[1]`` into ``half_done[5]`` (+53.3 ps). The
``tx_tready`` paths have left the top of the list. The worst hold path at FF
runs from ``tx_tready`` into ``u_streamer.packet_sent`` (+10.5 ps), followed
by ``u_merge1.hold_prior_le`` into ``u_run_manager.g_run[1].open_flag``
(+10.6 ps).

``make checks`` passed all five checks on its layout: hold buffers 2.84% of
the cell area (5,662 cells, 235 of them on scan hops), SLVT 5.74% of the
cells, the 16 chains shift with 0 mismatches, no unknown output after reset
on the RTL and the synthesized netlist, and check-clocks with 0 misses. Every
scheduled group lies within 7.8 ps of its target at SS and FF, core_clk's
insertion delay is 325.6 ps at SS and 212.8 ps at FF, and the port registers
of each clock lie within 15.3 ps of their mean. The paths of the live beat
and of the live-rate ranking read as follows at SS, by ``make policy-paths``
with the run's parasitics.

====================================  ========  ==============================================
Path                                  Slack     Worst path
====================================  ========  ==============================================
into ``u_streamer.live_beat``         +147.2    ``stage_port[3]`` to ``live_beat[103]``
shedding in the first merge           +107.4    ``u_merge1.shedding`` to ``hold_tail_le[4]``
early half copies (walker)            +50.6     ``u_copy[2].walk_index[3]`` to ``walk_address[7]``
written pointer and drop count        +54.2     ``written_pointer[0]`` to ``u_copy[3].store_count[1]``
live stretch ahead (streamer)         +317.9    ``cur_port[0]`` to ``ahead_page[0]``
====================================  ========  ==============================================

All these registers belong to the unscheduled group at L0.

``make handoff`` built the views from signoff_16, and ``make check-handoff``
found 0 misses at both corners.

.. code-block:: text

   == SS
   hold   1792 rows, largest difference -0.163 ps (tx_tready hold fall against core_clk:
          model 223.230, flat 223.393)
   early   808 rows, largest difference -0.543 ps (tx_tuser[65] early fall against core_clk)
   0 misses
   == FF
   setup  1796 rows, largest difference +0.393 ps (ahb_hsel setup rise against hclk)
   0 misses

The FF model's hold check of a falling ``tx_tready``, 2.7 ps optimistic on
signoff_12, now agrees with flat timing within 0.4 ps. The layout and the
hold buffers on that port differ from signoff_12's, and which path now binds
that check was not traced.
