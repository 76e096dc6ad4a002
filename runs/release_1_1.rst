.. ============================================================================
.. release_1_1.rst : closure runs and the release run of release 1.1
.. ============================================================================

Closure runs of release 1.1
===========================

1. Timing audit time-out
------------------------

In signoff_9 the timing audit behind the checks clocks, sdc, constrained and
exceptions ran past its time-out of 60 minutes. The audit traces the paths of
each of the 1,330 ports before and after the exceptions, on one thread, and it
had traced 646 of them a second time when it was stopped. Commit c8ebd1e sets
``patience = 3`` in the sign-off configuration, which triples the time-out of
every tool the command runs. No check or limit changes with it.

2. signoff_10, the frozen outline
---------------------------------

``make signoff`` ran on a clean clone of commit c8ebd1e, whose RTL is that of
9c19c3d and whose floorplan keeps the frozen outline of 265.68 x 177.12 um.
The flow rebuilt the layout of final_live_4: +26.7 ps at SS by the flow's own
timer, no router violation, 106,901 cells, and 10,720 hold buffers (4.75% of
the cell area), 5,735 of them on scan hops. Twenty checks passed, among them
slack (36 of 36 items), electrical, equiv, rtl, crossings, lvs, bench,
coverage and power. The run was stopped after 103 minutes, before the checks
ir, routing, gatesim, drc, mutants and the timing audit, because the faults of
section 4 changed the RTL. The audit has no result from this run.

3. Hold buffers on scan hops
----------------------------

The chains were stitched by location alone, in bands and 5 um strips, so they
wove between clock-gate branches and between the early-clocked prefetch
registers and their neighbours. On the final layout of signoff_9, with its FF
latencies, 13,470 of the 26,792 flop-to-flop hops joined flops below two
different clock gates and took 3,048 hold buffers, although the capture clock
came at most 2.8 ps after the launch clock in nine hops of ten. The 5% derate
on the two separate branches, which reconvergence pessimism removal does not
credit, made up the rest. None of the 7,873 hops between flops on one leaf
net had a buffer. Hops out of the prefetch registers, which the schedule
clocks 40 ps before L0, took 1,113 buffers on 354 hops, and hops from gated
into ungated flops, which were clocked 8 ps later on average, took 426.

Commit f28a223 gathers each domain's flops by the net on their clock pins at
stitch time, the clock-gate output or the root net, and takes the branches in
four classes from the latest clock to the earliest: ungated flops, gated
flops, ungated and gated prefetch registers. A hop between classes therefore
never captures later than it launches. Branches follow their centres, and the
flops of a branch follow 5 um strips. Chain lengths within a domain differ by
one flop at most, the chain ends stay beside the scan pins and off the first
stages of synchronizers, and branch changes along the chains fell from about
17,000 to 249. The chain check of the placed layout and the shift simulation
of all 16 chains pass.

The change was judged on the same netlist (RTL of 9c19c3d) against signoff_10,
first at the clock-tree stage and then on the final layout of the flow.

======================================  ===============  ===============
Figure                                  signoff_10       hold_order_1
======================================  ===============  ===============
hold buffers after the tree             6,969            2,849
scan-hop hold buffers after the tree    3,396            78
flop-to-flop scan wiring                55 mm            129 mm
tracks over adjusted capacity, GRT      92               74
setup at SS, flow's final report        +26.7 ps         +23.1 ps
hold buffers, final layout              10,720 (4.75%)   4,788 (2.44%)
scan-hop hold buffers, final layout     5,735            227
cells, final layout                     106,901          100,692
======================================  ===============  ===============

Every edge over the global router's adjusted capacity still had free tracks, and the detailed router left no violation in either layout. A check of slack on the layout
of hold_order_1 was stopped after its functional-mode timing at SS and FF, to
give the machine to signoff_11, so it has no verdict. Its timing table read
+10.3 ps of hold at FF, on a scan hop inside ``u_merge2``, against +5.1 ps in
signoff_9.

4. Faults found by the late-commit traffic
------------------------------------------

Commit 5233d80 added two phases to test=late_commit: 512 to 1,536 B packets on
every port at 0.45 of line rate while ``tx_tready`` is low 12 cycles of every
40, then 20 of every 60. They catch mutant 28 of the ``all`` draw (a link
page shown ready with only its first beat written). Commit 7d60ef8 repeats the
third phase with ``tx_tready`` low 14 cycles of every 48, the pattern of the
phases' first draft. On the RTL of 9c19c3d the seeds 3, 4 and 7 of the run
failed, while seed 1, which sign-off runs, passed.

- Seed 3 hung the egress. A taken-over run winner of port 3 (1,535 B) was
  still reading its copied pages when the conversion of its live stretch
  ahead was answered, in the same cycle as the issue of pair 38, the last
  pair before the stretch. ``ahead_switch`` looked only at the registered
  ``ahead_valid``, which rose a cycle later, so the stream moved to beat 40
  on the old page, whose fill stops at 8, and waited there for good. Commit
  38e2f98 also switches on a conversion answer with the stretch still ahead,
  taking the page from the answer, and adds the assertion
  ``ahead_before_stretch``, which fails at 3,129 ns of seed 3 on the old RTL.
- Seeds 4 and 7 fail the assertion ``placement_never_delays``: an urgent
  port's head that is the oldest candidate is placed before the first merge
  sheds, and the decision waits two cycles for its placement and pop. The
  specification, sections 2.4 and 4.5.4, allows this, and the plan's rule
  that would prevent it (placement only with an older candidate ahead) drops
  4 packets in the model's E2 burst. The assertion and the failing seeds stay
  in, and the case is open in the design review, case L2.

After 38e2f98 the twelve runs pass at seeds 1 to 3, and test=late_commit at
seeds 1 to 8 except 4 and 7, with the figures of seed 1 unchanged. The new
netlist has 83,083 cells at synthesis against 85,416, since synthesis
balanced the whole design differently after the one-file change. Its
placement read -41.4 ps at SS against -68.1 ps for the RTL before the fix,
on paths out of ``u_merge1``. No failing path ran through the changed logic.

5. signoff_11, the release run
------------------------------

``make signoff`` ran on a clean clone of commit cb6691c, with the chain order
of section 3 and the fixes of section 4, in an empty build folder, at 8
threads for the flow and 4 sign-off jobs. It took 160 minutes, of which the
flow to GDS took about 15, and ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3800 s
   PASS  gatesim      24 of 24 items passed, 8117 s
   PASS  drc          3 of 3 items passed, 8458 s
   PASS  clocks       22 of 22 items passed, 9038 s
   PASS  sdc          24 of 24 items passed, 9047 s
   OPEN  goals        3 of 5 items passed, 0 s
         fail bench_steady_egress_beats_per_cycle: 0.9971 (at least 1)
         fail bench_steady_one_port_egress_beats_per_cycle: 0.9735 (at least 1)
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The timing audit of the functional mode finished in 88 minutes, under the new time-out of 180, and the
checks clocks, sdc, constrained and exceptions passed. The die, 47,057 um2,
meets the frozen outline. The only open items are the mixed and one-port
overload windows, whose causes are unchanged (specification, section 4.5.4).
The main figures are given in the following table, with those of signoff_9
and release 1.0's signoff_6.

=================================  ============  ============  ============
Figure                             signoff_6     signoff_9     signoff_11
=================================  ============  ============  ============
setup, func, SS                    +41.2 ps      +39.9 ps      +42.0 ps
hold, func, FF                     +7.3 ps       +5.1 ps       +8.1 ps
hold, func, SS                     +27.1 ps      +29.8 ps      +29.0 ps
setup, shift, SS                   +280.9 ps     +342.9 ps     +331.5 ps
static drop, VDD and VSS           2.15, 2.48%   2.23, 2.66%   2.17, 2.52%
cells at synthesis                 82,184        85,404        83,071
cells in the final layout          105,084       105,139       102,270
hold buffers (check-cells)         5.85%         4.26%         3.38%
power, test=workload, TT           105.8 mW      106.7 mW      106.4 mW
mutants                            29/30, 17/20  28/30, 16/20  29/30, 16/20
coverage, lines and branches       98.8, 97.1%   98.9, 97.5%   98.9, 97.5%
die                                47,057 um2    48,173 um2    47,057 um2
=================================  ============  ============  ============

The margins of release 1.0 are kept: +42.0 ps of setup at SS against +41.2,
and +8.1 ps of hold at FF against +7.3.

6. Paths
--------

The worst functional setup paths at SS are given below, from the sign-off
timing tables. The first three are port paths from ``tx_tready`` into the
streamer's port registers, which stand at L0 in the schedule.

========  ====================================  ====================================
Slack     Start point                           End point
========  ====================================  ====================================
+42.0 ps  ``tx_tready``                         ``u_streamer.skid_count[0]``
+45.1 ps  ``tx_tready``                         ``u_streamer.tx_tdata[53]``
+49.2 ps  ``u_copy[2].pos[2]``                  ``u_copy[2].walk_end[0]``
+52.7 ps  ``u_port_fifo[3].walk_index_q[0]``    ``u_copy[3].buffer_credit[1]``
+52.8 ps  ``u_merge2.winner_index[1]``          ``u_merge2.cand_run_desc[68]``
========  ====================================  ====================================

The worst hold paths at FF are a scan hop between the read data registers of
two spill banks (+8.1 ps, ``u_spill.g_bank[1].rdata[2]`` to
``g_bank[0].rdata[100]``), an ingress beat into a FIFO macro's write data
(+10.2 ps), a scan hop inside the second merge's candidate registers
(+10.2 ps) and a chain's first flop after its ``scan_in`` port (+10.6 ps).

The live beat's path and the paths that the live-rate ranking added are
given below with their worst setup slack at SS. Their registers all belong to
the unscheduled group at L0, except the second merge's (merge registers, also
at L0) and the prefetcher's, which none of them reach.

====================================  ========  ==========================================
Path                                  Slack     Worst path
====================================  ========  ==========================================
into ``u_streamer.live_beat``         +154.0    ``stage_port[2]`` to ``live_beat[31]``
shedding in the first merge           +180.6    ``u_merge1.shedding`` to ``hold_pages[2]``
early half copies (walker)            +49.2     ``u_copy[2].pos[2]`` to ``walk_end[0]``
written pointer and drop count        +96.4     ``written_pointer[1]`` to ``level[6]``
live stretch ahead (streamer)         +207.4    ``page_from[3]`` to ``ahead_valid``
====================================  ========  ==========================================

7. Project checks
-----------------

``make checks`` on the layout and parasitics of signoff_11 passed four of
five checks: check-cells (hold buffers 6,971 cells, 3.38% of cell area, 248 of
them on scan hops; SLVT 6.20% of cells), scan-sim (16 of 16 chains shift,
0 mismatches) and reset-sim on the RTL and on the synthesized netlist.
check-clocks failed on one group, as the lines below from its report show.

.. code-block:: text

   pass  core_clk insertion delay 321.0 ps (at most 350)
   pass  unscheduled core_clk skew 38.5 ps (at most 80)
   pass  spill macros 223.4 ps against 225.5 (within 15)
   MISS  prefetch registers 241.1 ps against 265.5 (within 15); min 231.3 max 286.1 n 2313
   pass  merge registers 303.2 ps against 305.5 (within 15)
   pass  port registers 318.0 ps against 305.5 (within 15)
   MISS  prefetch registers 159.2 ps against 176.6 (within 15)        (FF)

Of the 2,313 prefetch flops, 2,160 sit behind 24 clock gates, which the tree
script moved as three stages of 540, 540 and 1,080 flops. All three were fed
from ``clknet_1_0_0_core_clk``, the second net below the root, and measured
234.9 to 241.1 ps. The script chose each stage's feed net by the arrival at
the stage's input less the offset, and so never saw the gates and the lighter
load between the stage and the flops. The other 14 stages carry 153 flops
and measured 267.7 to 285.8 ps. In signoff_9 the same rule happened to land
within 7.5 ps. The miss stands in ``signoff/pending``.


8. Prefetch stages by the arrival at the registers
--------------------------------------------------

Commit ac82632 tries each prefetch stage on every feed net up the tree and in
each buffer size, as the spill stages are, and judges it by the mean
estimated arrival at the registers that it clocks, behind the clock gates
included. The lowest net within 5 ps is taken, the target is read again from
the unscheduled registers for each feed net, the strong sizes are offered in
all three threshold voltages, no stage may slow the sink slew beyond the
worst register slew of the tree, and the root buffer's net is never tapped.
A last pass sizes the stages again against the final L0.

The flow's final layout of that commit, with sign-off parasitics at SS, read
as follows against signoff_11. The FF parasitics of that layout were not
extracted before the run was stopped, so it had no FF figure; signoff_12
(section 9) gives both corners.

======================  ==================  ==================
Group (SS)              signoff_11          ac82632, flow
======================  ==================  ==================
prefetch registers      241.1 vs 265.5 ps   263.7 vs 262.9 ps
spill macros            223.4 vs 225.5 ps   221.0 vs 222.9 ps
merge registers         303.2 vs 305.5 ps   300.3 vs 302.9 ps
port registers          318.0 vs 305.5 ps   315.5 vs 302.9 ps
prefetch spread         231.3 to 286.1 ps   256.6 to 282.2 ps
hold buffers            3.38%               3.09%
flow's final setup      +38.1 ps            +21.8 ps
======================  ==================  ==================

The flow's worst setup path on that layout ran from ``tx_tready`` to the
streamer's skid buffer, 16.3 ps worse than before; its cause was not found
on that layout, whose build folder was lost when the machine stopped.

The build folder of signoff_11 was lost at the same time. Its hand-off views
had been built by ``make handoff`` (the layout, netlist and constraints were
found to be the files that the run read), but ``make check-handoff`` had not
ended, and the views have no check.

9. signoff_12, the release run
------------------------------

``make signoff`` ran on a clean clone of commit d6a4a96, which adds the
prefetch stages of section 8 to cb6691c, in an empty build folder, at 8
threads for the flow and 4 sign-off jobs. It took 88 minutes, of which the
flow to GDS took 5, and ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2048 s
   PASS  ir           2 of 2 items passed, 3569 s
   PASS  clocks       22 of 22 items passed, 4330 s
   PASS  gatesim      24 of 24 items passed, 4816 s
   PASS  drc          3 of 3 items passed, 4959 s
   PASS  mutants      2 of 2 items passed, 5295 s
   OPEN  goals        3 of 5 items passed, 0 s
         fail bench_steady_egress_beats_per_cycle: 0.9971 (at least 1)
         fail bench_steady_one_port_egress_beats_per_cycle: 0.9735 (at least 1)
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The timing audit of the functional mode took 38 minutes. ``make checks`` on
its layout passed all five checks, check-clocks with 0 misses at SS and FF.
The main figures are given below against signoff_11.

=================================  ============  ============
Figure                             signoff_11    signoff_12
=================================  ============  ============
setup, func, SS                    +42.0 ps      +31.4 ps
hold, func, FF                     +8.1 ps       +9.5 ps
hold, func, SS                     +29.0 ps      +28.7 ps
setup, shift, SS                   +331.5 ps     +326.1 ps
prefetch registers, SS             241.1 ps      263.7 ps
  (target)                         (265.5 ps)    (262.9 ps)
prefetch registers, FF             159.2 ps      167.4 ps
  (target)                         (176.6 ps)    (174.3 ps)
core_clk insertion, SS             321.0 ps      318.6 ps
static drop, VDD and VSS           2.17, 2.52%   2.17, 2.52%
cells in the final layout          102,270       101,419
hold buffers (check-cells)         3.38%         3.09%
SLVT cells                         6.20%         6.35%
power, test=workload, TT           106.4 mW      106.3 mW
mutants                            29/30, 16/20  29/30, 16/20
coverage, lines and branches       98.9, 97.5%   98.9, 97.5%
=================================  ============  ============

The clock schedule is met: every group lies within 12.6 ps of its target at
both corners, and the prefetch row leaves ``signoff/pending``.

The setup margin of release 1.0 (+41.2 ps) is not kept. The worst setup
paths at SS all start at ``tx_tready``:

========  ================================  =================================
Slack     Start point                       End point
========  ================================  =================================
+31.4 ps  ``tx_tready``                     ``u_streamer.tx_tdata[53]``
+33.7 ps  ``tx_tready``                     ``u_streamer.skid_tail[1]``
+39.1 ps  ``u_merge2.winner_index[2]``      ``u_merge2.cand_run_desc[525]``
+39.7 ps  ``tx_tready``                     ``u_streamer.skid_head[0]``
========  ================================  =================================

The path to ``tx_tdata[53]`` carries four hold buffers (131 ps at SS), two
placed by the hold repair after the tree and two by the repair at global
routing, and the path to ``skid_tail[1]`` carries five (148 ps). At FF the
same two paths keep +54.0 and +53.6 ps of hold, so the buffers give them
about 45 ps more hold than the limit and the flow's margin of 10 ps need.
The egress registers are clocked up to 21.6 ps after the mean arrival that
the input delay counts from (the port-skew limit is 45.5 ps), which is why
these inputs need hold buffers at all. The layout of signoff_11 was lost, so the
buffers on these paths there are not known. The two paths were timed again at FF on the
flow's databases, with both corners loaded as in the flow and the flow's own
constraints:

=========================  ======================  ======================
Database                   ``tx_tdata[53]``        ``skid_tail[1]``
=========================  ======================  ======================
after the tree, placement  +25.6 ps, 2 buffers     +17.1 ps, 2 buffers
  parasitics
after global routing and   +44.9 ps, 4 buffers     +45.4 ps, 5 buffers
  its repair
final, extracted           +53.6 ps, 4 buffers     +56.2 ps, 5 buffers
=========================  ======================  ======================

At global routing the clock reached both the reference register and the
capture registers about 20 ps later than after the tree, and the two
buffers that the repair there added were worth about 24 ps, so without them
the paths would still have read about +21 ps, over the flow's hold margin of
10 ps. Why that repair took them as hold misses was not traced. A scripted
stage that takes the surplus hold buffers off such paths on the routed
database was not written.

The worst hold paths at FF are scan hops: ``u_merge2.cand_run_desc[13]``
to ``cand_run_desc[461]`` and ``u_spill.g_bank[1].rdata[2]`` to
``g_bank[0].rdata[100]`` (+9.5 ps each), then ``u_copy[3].walk_end[1]`` to
``walk_end[6]`` and ``u_port_fifo[0].head_ts[28]`` to ``next_ts[28]``
(+10.4 ps).

``make hold-classes`` on the final layout sorts the 6,187 hold buffers by
what their chains join.

============  ======  =======  =========
Class         Chains  Buffers  Of cells
============  ======  =======  =========
scan hop      206     245      0.11%
macro output  0       0        0.00%
functional    1,928   5,942    2.98%
============  ======  =======  =========

The paths of the live beat and of the live-rate ranking are given below
from ``make policy-paths`` with the run's parasitics at SS. Their registers
belong to the unscheduled group at L0, except the second merge's (merge
registers, at L0 too).

====================================  ========  ==============================================
Path                                  Slack     Worst path
====================================  ========  ==============================================
into ``u_streamer.live_beat``         +166.3    ``stage_port[2]`` to ``live_beat[77]``
shedding in the first merge           +108.5    ``u_merge1.shedding`` to ``hold_tail_le[2]``
early half copies (walker)            +46.7     ``u_copy[1].walk_end[2]`` to ``walk_address[2]``
written pointer and drop count        +68.5     ``written_pointer[0]`` to ``u_copy[0].inflight_row[3]``
live stretch ahead (streamer)         +193.9    ``page_from[3]`` to ``ahead_valid``
====================================  ========  ==============================================

10. Hand-off from signoff_12
----------------------------

``make handoff`` on the layout and parasitics of signoff_12 found the final
DEF, GDS, synthesized netlist and both mode constraints to be the files that
the run read, and wrote the 13 views with their checksums in 5 minutes.
``make check-handoff`` then timed the hand-off netlist flat at each corner
and compared it with the timing models.

.. code-block:: text

   == SS
   setup  1796 rows, largest difference +0.269 ps (ahb_haddr[11] setup rise against hclk)
   hold   1792 rows, largest difference -0.065 ps (ahb_haddr[10] hold rise against hclk)
   late    808 rows, largest difference +0.557 ps (tx_tdata[185] late fall against core_clk)
   early   808 rows, largest difference -0.797 ps (scan_out[7] early rise against hclk)
   0 misses
   == FF
   hold   1792 rows, largest difference -2.746 ps (tx_tready hold fall against core_clk:
          model 143.260, flat 146.006)
   MISS  tx_tready hold fall against core_clk: model 143.260, flat 146.006, off by -2.746
   1 misses

The FF model asks 2.7 ps less hold of a falling ``tx_tready`` than flat
timing does, 0.7 ps outside the tolerance of 2 ps, so the model is
optimistic on that one arc. ``tx_tready`` reaches 368 registers through a
buffer tree with hold buffers, and the model keeps one hold value for each
edge over a table of slews. The record "Hold of tx_tready in the FF timing
model" traces the difference to an arc of a full adder that the model writer
does not follow. The miss stands in ``signoff/pending``, and the integration
notes, section 7, give the margin to add.
