.. ============================================================================
.. copy_slots.rst : copy writes by bank, the takeover copy, the clock taps
.. ============================================================================

Copy writes by bank, the takeover copy and the clock taps
=========================================================

1. The changes
--------------

Two RTL changes were laid out in signoff_24, a whole ``make signoff-record``
from a clean checkout of commit 53900e0, and with a change of the clock tree
stages in signoff_25, the same from a clean checkout of commit 5d7cf60. The
design review, section 11 (D2 and D3), gives the RTL cases.

- Commit f5b4b1f: each copy engine keeps the four beats of its write buffer
  in one slot for each bank and asks every bank for which it holds a beat
  that can be written, the first beat and page beats behind it on the first
  one's page. It is granted the banks that the stream, the prefetcher and
  the descriptor writes leave free, up to four beats a cycle. A port within
  16 beats of full with its copy waiting makes the streamer leave it a cycle
  only when the stream's pair holds its first beat and no beat behind it can
  go instead, and every second cycle within 8 beats of full
  (``COPY_LATE``). It replaces commit 4011c08, which did the same with a
  second write port.
- Commit 53900e0: a placed packet that the stream takes over while its whole
  copy has read at least twice as many beats as remain, plus four, goes on
  being copied whole, so that its FIFO keeps being released.
- Commit 5d7cf60: the clock stages of the spill banks and the prefetch
  registers stand beside the nearest cell of the tree net that they tap, not
  beside their sinks, and no spill bank taps the root buffer's net
  (specification, section 7.2).

2. The runs that chose them
---------------------------

Each line is a scratch copy of the RTL run in the four-state simulator at
seeds 1 to 12, each run of seconds: the cycles without an egress beat in the
drains of test=drain_rate after stalls of 400, 350 and 300 cycles, summed
over the seeds, the stalls of test=live_stall_load with drops (of 372), and
the seeds at which test=stall_drain drops with pages above its reserve. On
the lines with a full sweep (marked "swept"), the other tests (the twelve
sign-off runs, the runs of ``make bench-extra`` and test=overload_64b) gave
the same verdicts as on 69f8647; the other lines ran the three tests shown.

.. list-table::
   :header-rows: 1
   :widths: 46 24 12 18

   * - RTL
     - drain_rate 400 / 350 / 300
     - live_stall_load
     - stall_drain drops
   * - 69f8647 (signoff_21, swept)
     - 2,945 / 1,088 / 74
     - 170
     - 11
   * - any buffered beat behind the first as the look-ahead write
     - seed 1 only: 155 of 1,241 at 400 (195 of 1,293 before)
     - not run
     - not run
   * - and a second write port for a second beat (swept)
     - 2,062 / 866 / 62
     - 152
     - 6
   * - and the stream held only when the first beat waits for its pair (swept)
     - 1,407 / 699 / 31
     - 155
     - 3
   * - and the engines see the page read issued in the cycle (swept)
     - 968 / 526 / 22
     - 144
     - 2, 3, 8
   * - and every second cycle within 8 beats of full (4011c08, swept)
     - 960 / 526 / 22
     - 145
     - 3
   * - one slot and one request for each bank (f5b4b1f, swept)
     - 1,111 / 553 / 22
     - 130
     - 6, 9
   * - the same without the hold for a first beat behind the pair
     - 676 / 318 / 7
     - 132
     - 9 of 12 seeds
   * - the same without any cycle left to the copies
     - 766 / 330 / 7, with drops in 3 drains
     - 134
     - 6 of 12 seeds
   * - the takeover copy goes on (53900e0, swept)
     - 1,104 / 589 / 22
     - 108
     - 2, 6

Two earlier scratch lines, on the second write port, took the hold of the
stream away altogether or held it only within 8 beats of full: test=stall_drain
then dropped with pages above its reserve at seeds 2, 3 and 4 of 1 to 4, and
at 1 to 6 of 1 to 6. A count of the beats held by placed packets in place of
16 beats for each used page in the first merge's room test changed no count
of lost cycles at seeds 1 and 2 and was not taken.

Bank probes in the 400-cycle drain at seed 1 read 1.45 copy writes a cycle
on 69f8647 and 1.43 on f5b4b1f, about the ports' 1.46 beats a cycle, with
0.71 and 0.68 banks a cycle free and asked for by no engine: the copies keep
up on average on both, and what the slots gain is the catch-up of a copy
that has fallen behind.

The synthesis of 4011c08 came to 92,771 cells and an area of 23,179.0, missed
the clock by 169 ps in its estimate before layout, on a path from an engine's
buffer pointer through its entry selection to a bank's write data, and gave
56.3% in the frozen outline. Its sign-off run, signoff_22, stopped at the
floorplan check (53 +- 3%). The slots by bank came to 87,957 cells, 22,596.9
and 20 ps (69f8647: 90,012 cells, 22,768.2 and 41 ps). signoff_23, from a
clean checkout of f5b4b1f, passed its first nine checks and was stopped to
take commit 53900e0 into the same layout.

3. The clock taps
-----------------

signoff_21 missed the core_clk insertion limit (369.6 ps at SS against 350)
and several group windows, and its flow log showed the estimated mean of the
core_clk registers rising from 306.5 to 371.6 ps in the stage after the
tree. The tree stage alone was run again, in a scratch folder, from the
placed database of signoff_24 (about 2.5 minutes a run), with the figures
of the flow's own estimate:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - post_cts.tcl
     - estimated mean arrival (ps)
   * - as committed (5d7cf60's parent)
     - 310.7 before the stages, 389.8 after
   * - prefetch stages beside the tapped net's nearest cell
     - 376.5 after
   * - the same, printed step by step
     - 372.4 already after the macro stages; spill banks 2 and 3 tapped
       the root buffer's net from beside the banks
   * - spill bank stages placed the same way too
     - 315.3 after the macro stages, 319.6 after all stages

The last line was then built from the RTL of 53900e0 to GDS (5.5 minutes,
+45.1 ps of setup in the flow's final report), timed by ``signoff run
--only timing`` with its own ``--out`` (50 minutes beside signoff_24) and
checked by ``check-clocks`` on those parasitics: core_clk insertion 312.1
ps at SS and 212.7 at FF, L0 296.8 and 195.3 ps, merge and port registers
within their windows, unscheduled skew 32.9 ps; spill bank 0, still fed
from the root buffer's net, 76.7 ps early at SS and bank 1 16.3 ps early;
the prefetch registers 9.7 ps late in the mean at SS, 329 of them outside
the window (worst +22.8 ps), and within it at FF. Setup was +51.1 ps at SS,
hold +28.2 ps at SS and +10.0 ps at FF. Commit 5d7cf60 adds the rule that no
spill bank taps the root buffer's net. The flow's L0 setting stays at 308
ps, measured on signoff_19; it scales the offsets only.

4. Layout runs
--------------

signoff_24 is a whole ``make signoff-record`` from a clean checkout of
commit 53900e0, with the flow of signoff_21. It ended in SIGNOFF OPEN with
28 checks passed and only the one-port window open (0.9990): setup +47.6 ps
at SS, hold +8.5 ps at FF and +28.3 ps at SS, IR drop 2.54%, 88,660 cells
at synthesis and 106,619 placed. Its tree stage raised the estimated mean of
the core_clk registers from 310.7 to 389.8 ps, as in signoff_21, so its
layout was not taken; ``make checks`` was not run on it. The sign-off's own
bench binary of this run gave the sweeps of the sign-off's simulator at
seeds 1 to 12 (specification, section 4.5).

signoff_25 is a whole ``make signoff-record`` from a clean checkout of
commit 5d7cf60, beside CI and part of the clock runs above, in 121 minutes.
It ended as below.

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_steady_one_port_egress_beats_per_cycle: 0.999 (at least 1) [open: ...]
   FAIL  faults       7 of 9 items passed, 300 s
           fail hold_buffers_upsized: the command exited with 0 and did not print 'MISS  hold buffers'
           fail eco_hold_without_own_delay: the command exited with 0 and did not print 'eco: the edits take hold to'
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL okavango_mb (not signed off): 27 passed; failed: faults; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, record

The two faults were no longer bad inputs on this layout: every hold buffer
upsized to BUFx16f gave 7.57% of the cell area, under the 8% limit, and the
ECO selection bug had one hold buffer within the stage's 60 ps window to
remove, so hold stayed at 11.0 ps. Commit 50a03d0 takes BUFx24 (10.04%) and
widens the window to 250 ps in the fault's patch; without the bug, the stage
with that window removed 697 buffers and kept hold at 11.0 ps, with it hold
fell to -2.8 ps. ``signoff run --only faults`` with its own ``--out`` on the
build of signoff_25 and a checkout of 50a03d0 then passed 9 of 9.

=====================================  ===============  ===============
Figure                                 signoff_21       signoff_25
=====================================  ===============  ===============
setup, func, SS (ps)                   +50.8            +48.0
hold, func, FF and SS (ps)             +9.8, +25.1      +10.7, +31.5
latest core_clk sink, SS (ps)          369.6            314.7
worst scheduled sink (ps)              63.2, 7 misses   23.1, 3 misses
IR drop, VDD and VSS                   2.20%, 2.54%     2.21%, 2.54%
cells at synthesis, final              90,000, 107,494  88,660, 105,341
hold buffers, SLVT                     2.69%, 5.81%     2.26%, 6.71%
power (mW, estimate)                   109.5            108.7
mutants caught                         26/30, 17/20     26/30, 16/20
coverage, lines and branches           99.0%, 97.4%     99.0%, 97.5%
one-port window, seed 1                0.9990           0.9990
=====================================  ===============  ===============

``make checks`` on its layout passed check-cells, scan-sim and reset-sim on
the RTL and on the synthesized netlist, and failed check-clocks on three
misses: spill bank 1 15.9 ps early at SS and 23.1 ps at FF, and the prefetch
registers at SS, 333 of them up to 21.8 ps late. They stand in
``signoff/pending``. ``make handoff`` built the views from signoff_25, and
``make check-handoff`` found 0 misses, the largest difference being 0.64 ps
at SS and 0.30 ps at FF.

5. Not run or not met
---------------------

signoff_25 ran with ``--record``, so its record check did not compare its
figures with the earlier ``runs/signoff.csv``, and no second run compared
them. Its faults check failed; the rerun of that check alone on its build
passed, and no whole run has passed it with the new fault inputs. The
sign-off's proof of the netlist against the RTL rests for 45 of 87,161
compare points, the bits of the second merge's lead sums, on 20,000 random
cycles. No second clock iteration was run for the spill banks and the
prefetch registers. test=drain_rate, test=live_stall_load and
test=overload_64b fail as listed misses. Mutants 3, 19, 23, 26, 92, 100, 104
and 108 survive without a better test. CI (``.ci/run`` on a clean clone of
commit 43fdcb7, which holds the RTL and flow of signoff_25, with an empty
HOME) passed 12 of 12 steps in 28.8 minutes beside signoff_25, over the
20-minute aim.
