.. ============================================================================
.. stall_shedding.rst : drops after a long stall, and signoff_13
.. ============================================================================

Drops after a long stall
========================

1. Failing seeds
----------------

The twelve testbench runs were swept over seeds 1 to 12 on the RTL of
release 1.1 (commit 38e2f98). Sign-off runs seed 1 only. test=order failed
at seeds 5 and 9, and the assertion ``placement_never_delays`` failed at
eight seeds (design review, case L2). test=order runs its traffic at 0.2 of
line rate on every port while ``tx_tready`` follows random intervals of 50 to
300 core cycles at 0, 30, 50, 70, 90 or 100% ready, and it allows no drop.

.. code-block:: text

   seed 5: ERROR at 6754.305 ns [order]: packet 70 (port 2, ts 5a000200000012ac, 155 B)
           never left, and a later packet of its port did
           order: port 2 dropped 1 packets at 0.2 of line rate
   seed 9: packets 70, 74 and 76 of port 2 and 71 of port 3 (1536 B) dropped

2. Cause
--------

At seed 5, ``tx_tready`` fell at 5,949 ns and stayed low for about 500
cycles. Every stall cycle counted as pressed, so the first merge began to
shed at 6,064 ns, 128 cycles into the stall. The stall placed six packets
into one run and left the spill at its placement reserve of 8 pages, which
is correct. When the stall ended at 6,458 ns, shedding stayed on, because the
drain of the backlog accepts an egress beat in every cycle while ports 2 and
3 hold more than ``SHED_MARK`` beats, and port 2 rose over ``WATERMARK``. The
drain then freed pages (from 9 to 37), but no head could be placed while
shedding with ``tx_tready`` high, and port 2 dropped packet 70 for want of
FIFO beats at 6,634 ns with 33 pages free. Seed 9 ran a stall of about 740
cycles. Its packet 70 dropped inside the stall with 9 pages free against the
13 that it needed, which the specification allows, and packets 74, 71 and 76
dropped after it with 19 to 28 pages free, as at seed 5.

The specification's policy counted stall cycles as pressed (section 4.5.2,
point 1), while its ranking (section 4.5.1), its spill mode (section 2.1) and
the interface's drop rule (section 3.2) allow a drop with room only in
continuing overload with ``tx_tready`` high. A drain at one beat a cycle of a
backlog that 0.2 of line rate built is not such an overload. The same
seeds fail on the RTL of commit 9c19c3d. Release 1.0 has no shedding, and
its RTL under the present testbench drops nothing at seed 5 and packets 70
and 71 at seed 9.

3. Fix
------

Commit bb59dcc leaves stall cycles out of the pressed count in the first
merge::

   assign pressed = ~stall_now & (~tready_q | (tvalid_q & filling_q) | over_q);

A stall now ends shedding after ``SHED_QUIET`` cycles, and the drain of its
backlog starts with the count at zero. Placements in a stall were already
allowed, so the stall itself behaves as before. The specification, section
4.5.2, the interface specification, section 3.2, and the design review,
change C7, state the rule. The cycle model still counts stall cycles, and its
figures in the specification are from before the change.

The sweep of the twelve runs at seeds 1 to 12 gave the following.

==================  ==========  ==================================================
RTL                 Passing     Failing runs
==================  ==========  ==================================================
38e2f98 (1.1)       134 of 144  order 5 and 9; the assertion in late_commit 4, 7,
                                11 and 12, back_to_back 10, reset_ahb 8,
                                workload 6 and 11
bb59dcc             137 of 144  order 9 (2 drops); the assertion in late_commit 4,
                                7, 11 and 12, back_to_back 10, reset_ahb 8
==================  ==========  ==================================================

Seed 9 still drops packets 70 and 71, both with the spill at its reserve
(9 pages free against 13 needed, and 8 to 11 against 12), which the
specification allows and test=order does not. The test is kept as it is,
and the seed is a listed miss. After the stall of seed 9 the drain started
shedding again 129 cycles later, so a longer backlog can still shed and drop
with room. The goal figures of seed 1 are unchanged. Over the twelve seeds of
test=workload the mixed window moved from a mean of 0.9969 to 0.9981.

The rule costs rate in one case. The cycle model, with stall cycles left out
of the count (``stall_pressed`` off), carries 0.9888 beats a cycle instead
of 1.0000 in case ``stall_in_overload``, where a stall comes in continuing
overload: after the stall the core places heads for 128 cycles before it
sheds again. The testbench has no window of that kind. A strict expected
failure of the model's tests holds the figure. A second rule was tried in
the RTL, in which stall cycles leave the count, the quiet count and the
shedding state as they were, so that shedding from before a stall goes on
after it. It keeps the model's case at 1.0000, but in the sweep it still
failed test=order at seeds 5 and 9, with the same drops, and failed the
assertion ``placement_never_delays`` in test=workload at seeds 2 and 4, so it
was not kept.

4. signoff_13
-------------

``make signoff`` ran on a clean clone of commit de04b4f, the merge of the fix,
at 8 threads for the flow and 4 sign-off jobs, beside signoff_12. It took about 90
minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1730 s
   PASS  gatesim      24 of 24 items passed, 4638 s
   PASS  drc          3 of 3 items passed, 4919 s
   PASS  mutants      2 of 2 items passed, 5219 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN okavango_mb (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ============  ============
Figure                             signoff_12    signoff_13
=================================  ============  ============
setup, func, SS                    +31.4 ps      +24.5 ps
hold, func, FF                     +9.5 ps       +9.6 ps
hold, func, SS                     +28.7 ps      +28.1 ps
setup, shift, SS                   +326.1 ps     +268.0 ps
static drop, VDD and VSS           2.17, 2.52%   2.17, 2.50%
cells at synthesis                 83,071        85,318
cells in the final layout          101,419       101,016
hold buffers (check-cells)         3.09%         2.55%
SLVT cells                         6.35%         5.79%
power, test=workload, TT           106.3 mW      106.2 mW
mutants                            29/30, 16/20  29/30, 16/20
coverage, lines and branches       98.9, 97.5%   98.9, 97.5%
=================================  ============  ============

The one-line change moved synthesis by 2,247 cells, as a small change has
before (run record "Closure runs of release 1.1", section 4), and no failing path runs through the
changed logic. The worst setup paths at SS start at ``tx_tready`` again, into
``u_streamer.alive[2]`` (+24.5 ps), ``skid_count[2]`` (+27.8 ps) and the clock
gates of the skid entries (+30.1 ps), for the reason given in the run record
"Closure runs of release 1.1", section 9. The worst hold paths at FF are scan hops inside
``u_merge2`` and ``u_port_fifo[1]`` (+9.6 ps).

``make checks`` on its layout passed all five checks: hold buffers 2.55% of
the cell area, SLVT 5.79% of the cells, the 16 chains shift, no unknown
output after reset, and check-clocks with 0 misses. Every scheduled group
lies within 9.1 ps of its target at SS and FF, core_clk's insertion delay is
321.9 ps at SS and 210.0 ps at FF, and the core_clk port registers lie within
13.4 ps of their mean. The paths of the live beat and of the live-rate
ranking read as follows at SS, by the script of ``make policy-paths`` with the
run's parasitics.

====================================  ========  ==============================================
Path                                  Slack     Worst path
====================================  ========  ==============================================
into ``u_streamer.live_beat``         +183.9    ``stage_port[3]`` to ``live_beat[29]``
shedding in the first merge           +159.0    ``u_merge1.shedding`` to ``hold_tail_le[1]``
early half copies (walker)            +36.0     ``u_copy[0].walk_address[0]`` to ``walk_address[7]``
written pointer and drop count        +73.9     ``written_pointer[0]`` to ``u_copy[0].inflight_half[1]``
live stretch ahead (streamer)         +281.7    ``cur_port[1]`` to ``ahead_valid``
====================================  ========  ==============================================

The hand-off views were not built from signoff_13, and release 1.1 stays
that of signoff_12.
