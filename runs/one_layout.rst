.. ============================================================================
.. one_layout.rst : faults of release 1.3 mended in one new layout
.. ============================================================================

Faults of release 1.3 mended in one new layout
==============================================

1. The faults and their mends
-----------------------------

Six faults were found at the ports, in the crossings and in the project's
own checks on the RTL of release 1.3 (commit a5150c7). Each mend changes the
RTL, the constraints' crossing entries or a check, and all of them reach the
chip in one new layout from the RTL, signoff_19, instead of a further ECO on
the layout of release 1.2. The design review, sections 8 to 10, gives each
case with its fix and test.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Fault
     - Mend
     - Test, on release 1.3 and now
   * - A later packet of a port whose timestamps fall wins while an earlier
       one stands in a run: wrong data, lost pages, a stopped egress
     - A placement number per port in the descriptor; a candidate competes
       only as its port's earliest packet not yet won; a fall gets its run
       to itself
     - test=falling_timestamps, NUM_RUNS 6 and 12: fails at seeds 1 to 12,
       passes at 25 of seeds 1 to 30 (the other five were case L2, now
       fixed)
   * - Drops with free pages in the drain after a stall at 0.73 of the
       egress
     - Pressure from a count of every arriving beat against two a cycle;
       urgent heads placed only for receiving ports; the copies get every
       second cycle while a placement waits for them
     - test=stall_drain: fails at every seed, passes at seeds 1 to 12 of
       the testbench build of sign-off's simulator
   * - Lost egress cycles in the drain, with 64 B packets, one fast port,
       the mix and one refusal in twenty
     - As above, and the oldest candidate is not placed just before a
       decision (case L2)
     - windows of test=workload, back_to_back and stall_drain; section 4.5
       of the specification gives the worst of seeds 1 to 12
   * - ``MAX_OPEN_RUNS`` below ``OPEN_RUNS`` in one capture
     - the maximum takes the run count of the capture cycle
     - test=capture_runs: 4 failing captures of 400, now none
   * - The committed pointer crossed as a Gray code that jumps a packet
     - the pointer crosses as the held word of a handshake of its own
     - ``make crossing-skew``: all twelve tests fail, now all pass
   * - The schedule check judged each group by its mean
     - every sink against its target
     - tests/test_clock_schedule.py: 11 bad inputs passed the old script

2. Flow runs
------------

The layout is built from the RTL again, so the flow's own steps ran once
more and three changes to the clock tree came out of the runs below, each a
full run to GDS followed by sign-off's slack and electrical checks and
``scripts/clock_schedule.py`` on sign-off's parasitics.

The first full run, of the RTL of release 1.3, met timing (+51.6 ps setup at
SS, +5.2 ps hold at FF) but its latest core_clk sink arrived at 349.1 ps at
SS, 0.9 ps under the limit, and spill bank 3, fed from a trunk near the root,
arrived 39.0 ps before its target. A clock path showed the cause: stages of
the tree's trunk took 59 to 70 ps each at SS, because the router had laid
the clock nets on M2 and M3 while the tree builder sized them for M5. With
the clock nets on M5 to M7 (``set_routing_layers -clock``), the latest sink
came to 326.4 ps and L0 fell from 330.7 to 305.9 ps, but 68 of the 1,025
merge registers lay up to 26.3 ps early at SS.

A skew bound on the tree builder (``-max_skew 20``) made it worse: the
latest sink reached 365.4 ps, over the limit, and the merge and port
registers missed by 22.9 and 23.8 ps, so it was dropped. Moving the
u_merge2 sinks of every leaf whose mean lies more than 6 ps from L0 to a
copy of the leaf, sized to L0 in the estimate, brought the merge registers
to -11.1 ps at SS, while a spill bank fed from a level-2 trunk measured
20.2 ps early where the estimate gave 9.6 ps. The spill feed tolerance went
from 10 to 5 ps, and L0 from 291 to the measured 308 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Run
     - Setup SS
     - Hold FF
     - Latest sink
     - Schedule, worst sink at SS and FF
   * - RTL of release 1.3
     - +51.6
     - +5.2
     - 349.1
     - spill bank 3 -39.0 and -32.6: 2 misses
   * - clock nets on M5 to M7
     - +52.5
     - +9.6
     - 326.4
     - merge registers -26.3 at SS: 1 miss
   * - and ``-max_skew 20``
     - +51.5
     - +9.6
     - 365.4
     - insertion delay, merge, port and prefetch registers: 5 misses
   * - merge registers by leaf
     - +50.0
     - +9.9
     - 326.1
     - spill bank 3 -20.2 at SS: 1 miss
   * - every RTL mend, before the merge schedule
     - +53.7
     - +9.2
     - 322.0
     - worst -11.2 (prefetch, FF): 0 misses
   * - signoff_19
     - +50.6
     - +9.3
     - 336.8
     - prefetch +15.4 (SS) and -17.6 (FF), merge +15.4 (SS): 3 misses

Slack is in ps from sign-off's slack check; the latest sink and the
schedule are in ps from ``check-clocks`` on the same run's parasitics. Each
run has a row in ``runs.csv``.

A whole sign-off, signoff_18, started from a clean checkout of commit 33bccd6
and was stopped after lock, size, placement, structure, design, grid,
crossings, equivalence and LVS had passed, because a sweep of test=live_stall_mid
then showed a drop with 24 to 35 unreserved pages (design review, case O7).
Its mend went into the RTL before the layout was built again.

3. signoff_19
-------------

signoff_19 is a whole ``make signoff-record`` from a clean checkout of
commit 282dd84, which holds every mend above and the mend of case O7. It
took 122 minutes, the flow to GDS about 8 of them, and ended as below.

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_steady_one_port_egress_beats_per_cycle: 0.9988 (at least 1) [open: ...]
   PASS  faults       9 of 9 items passed, 207 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN okavango_mb (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, record

The table below compares it with signoff_17, the layout of release 1.3.

=====================================  ===============  ===============
Figure                                 signoff_17       signoff_19
=====================================  ===============  ===============
setup, func, SS (ps)                   +45.0            +50.6
hold, func, FF and SS (ps)             +10.5, +28.7     +9.3, +27.3
latest core_clk sink, SS (ps)          325.6            336.8
worst scheduled sink (ps)              20.7, 3 misses   17.6, 3 misses
IR drop, VDD and VSS                   2.17%, 2.51%     2.19%, 2.53%
cells at synthesis, final              85,204, 101,244  87,906, 104,002
hold buffers, SLVT                     2.84%, 5.81%     2.41%, 5.73%
power (mW, estimate)                   106.3            107.4
one-port window, seed 1                0.9928           0.9988
mixed window, seed 1                   0.9977           1.0000
=====================================  ===============  ===============

``make checks`` on its layout passed check-cells, scan-sim, reset-sim on
the RTL and on the synthesized netlist, and failed check-clocks on the three
sink misses above, which stand in ``signoff/pending``. ``make handoff`` rebuilt the views from it, and ``make
check-handoff`` found 0 misses, the largest difference being 0.68 ps at SS and
0.36 ps at FF.

4. Not run or not met
---------------------

The run ran with ``--record``, so its record check did not compare its
figures with the earlier ``runs/signoff.csv``, and no second run compared
them. The frozen check has nothing to judge, since the layout is a new run
and not an ECO. Mutants 3, 18, 22, 93, 95, 104 and 109 and the older 24
survive without a better test. The per-sink schedule misses by up to
2.6 ps, and the one-port window by up to five cycles. Drops at the
placement reserve remain after long stalls (design review, case O6).
