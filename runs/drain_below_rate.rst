.. ============================================================================
.. drain_below_rate.rst : the drain below the egress rate in one new layout
.. ============================================================================

The drain below the egress rate in one new layout
=================================================

1. The faults and their mends
-----------------------------

Four faults were reported at the ports on the RTL of commit 9fc7c7c, the RTL
of signoff_19. Each now has a run of the project's own testbench that fails
on that RTL at every seed tried. The mends went into the RTL of commit
69f8647, which was laid out once, as signoff_21. The design review, section
11, gives each case.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Mend
     - Test, on 9fc7c7c and now (four-state simulator, seeds 1 to 12)
   * - The copy cycles halve the drain of a stall backlog at 0.73 of the
       egress, the spill sits at its reserve and ports drop
     - No broad copy cycles; a head is placed only where its FIFO could
       fill before it wins; copies write one beat a cycle beside the
       stream; a port about to drop gets every second cycle
     - test=drain_rate: the spill never empties before the load ends and
       ports drop; now no drop, but the drains after 300 to 400 cycles
       still lose cycles (listed miss)
   * - Drops after live stalls of one or two ports at line rate
     - as above
     - test=live_stall_load: drops in 23 to 25 of 31 stalls; now 10 to 19
       (listed miss)
   * - A pick held from a stall is placed in the drain with idle ports
     - a held pick is placed only while its head is still usable; the
       switch to a converted stretch costs no cycle
     - test=chain_drain: fails at seeds 1 to 11, passes at 1 to 12
   * - The yield misses the next winner after a decision and after a
       refusal
     - a head within 16 beats of its win, by the second merge's lead, is
       not placed outside a stall
     - test=placement_yield: fails at 1 to 12, passes at 1 to 12
   * - The 64 B windows lose a cycle at their start
     - none
     - test=overload_64b: 1 to 4 cycles lost in each window, before and
       now (listed miss)

2. The bank budget and the runs that chose the mends
----------------------------------------------------

While the spill still holds packets older than the FIFO heads, every beat
that arrives beyond the FIFOs' room must be copied whole, so the drain at
0.73 of the egress needs the stream's 2 bank slots a cycle, about 1.46
copy writes and 0.3 descriptor writes and reads: 3.8 of the 4 slots. A
bank probe over 200 cycles of the 400-cycle drain read 94% of the slots in
use, with every engine asking each cycle and getting one in three. A whole
copy beside a full-rate stream got two writes in three cycles, because its
beats follow the banks in order while the stream alternates between the
two bank pairs. The testbench runs below, each of seconds, compared the
candidate mends on the new tests and the earlier ones. Figures are the
drain after 350 and 400 cycles of test=drain_rate at seed 1 and the stalls
with drops in test=live_stall_load at seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - drain_rate 350 / 400
     - live_stall_load
   * - 9fc7c7c
     - spill not empty before the load ends, drops
     - 24, 25, 23, 23 of 31
   * - no copy cycles, copy look-ahead, lead yield
     - 477 of 521, 789 of 881 cycles, 3 drops; test=stall_drain drops
       with room at seed 4
     - 9, 15, 9, 9
   * - and a port 8 beats from full holds the stream
     - 477 of 521, 819 of 933, 2 drops; test=stall_drain drops with room
       at 7 of 12 seeds
     - 9 (seed 1 only)
   * - the same at 16 beats
     - 679 of 777, 1,366 of 1,601, no drop
     - 9, 19, 12
   * - the same at 24 and at 32 beats
     - slower drains
     - 13 to 20
   * - 16 beats, every second cycle (69f8647)
     - 591 of 675, 1,098 of 1,293, no drop
     - 12, 14, 13, 17

Holding the stream while a port was 16 beats from full drained the spill
faster at seed 1, but at four-state seeds 2 and 5 and sign-off simulator
seeds 3 and 5 the 400-cycle drain began at the placement reserve, the
stream stopped as often as a placement was made, and, since only the stream
frees pages there, every port dropped 23 to 27 packets at half the egress
rate. Gating the hold by 14 free pages or more avoided that but let
test=stall_drain drop with 10 to 23 pages free at 11 of 12 seeds. Every
second cycle kept pages coming at the reserve and let the copies catch up,
with test=stall_drain failing at one seed of twelve, as on 9fc7c7c.

Placing long heads (over 16 beats) whenever their port was urgent cut the
stalls with drops in test=live_stall_load to 7 to 12 of 31, but slowed the
400-cycle drain to 0.51 beats a cycle at seed 2, so it was not taken.

3. Layout runs
--------------

The flow ran once from the RTL of commit 35a9599, before the every-second-
cycle change, to GDS in 8 minutes: +26.3 ps of setup slack at global route
and +45.3 ps in the flow's final report at SS, so the new logic of the
second merge's lead, the look-ahead write and the bank priorities fitted
the cycle. A whole sign-off, signoff_20, was started from a clean checkout of
commit a381efa and stopped in the flow, when the drain of test=drain_rate
at the placement reserve was seen to starve at two seeds; its mend went
into commit 69f8647 first.

signoff_21 is a whole ``make signoff-record`` from a clean checkout of
commit 69f8647. It took 103 minutes and ended as below.

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_steady_one_port_egress_beats_per_cycle: 0.999 (at least 1) [open: ...]
   PASS  faults       9 of 9 items passed, 201 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN okavango_mb (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, record

The table below compares it with signoff_19, the layout of the RTL of
9fc7c7c.

=====================================  ===============  ===============
Figure                                 signoff_19       signoff_21
=====================================  ===============  ===============
setup, func, SS (ps)                   +50.6            +50.8
hold, func, FF and SS (ps)             +9.3, +27.3      +9.8, +25.1
latest core_clk sink, SS (ps)          336.8            369.6
worst scheduled sink (ps)              17.6, 3 misses   63.2, 6 misses
IR drop, VDD and VSS                   2.19%, 2.53%     2.20%, 2.54%
cells at synthesis, final              87,906, 104,002  90,000, 107,494
hold buffers, SLVT                     2.41%, 5.73%     2.69%, 5.81%
power (mW, estimate)                   107.4            109.5
mutants caught                         26/30, 16/20     26/30, 17/20
coverage, lines and branches           99.2%, 98.0%     99.0%, 97.4%
one-port window, seed 1                0.9988           0.9990
=====================================  ===============  ===============

``make checks`` on its layout passed check-cells, scan-sim, reset-sim on
the RTL and on the synthesized netlist, and failed check-clocks on seven
misses, which stand in ``signoff/pending``. The core_clk tree came out about
30 ps longer than in signoff_19. The flow's log gives the step: after the
tree, the prefetch stages raised the estimated mean of the core_clk
registers from 306.5 to 371.6 ps, where signoff_19's rose from 313.6 to
334.5 ps, so the stages loaded the tree's trunk more. The schedule's L0
setting of 308 ps, measured on signoff_19, then lies below the new tree.
``make handoff`` rebuilt the views from signoff_21, and ``make
check-handoff`` found 0 misses, the largest difference being 0.82 ps at SS
and 0.40 ps at FF.

4. Not run or not met
---------------------

The run ran with ``--record``, so its record check did not compare its
figures with the earlier ``runs/signoff.csv``, and no second run compared
them. The sign-off's proof of the netlist against the RTL rests for 45 of
87,113 compare points, the bits of the second merge's lead sums, on 20,000
random cycles. No flow change was tried for the longer clock tree, so the
insertion delay and the per-sink schedule are missed. test=drain_rate,
test=live_stall_load and test=overload_64b fail as listed misses. Mutants
3, 18, 22, 24, 94, 103 and 108 survive without a better test.
