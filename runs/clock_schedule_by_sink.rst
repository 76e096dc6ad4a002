.. ============================================================================
.. clock_schedule_by_sink.rst : release 1.3 schedule judged sink by sink
.. ============================================================================

Release 1.3 schedule judged sink by sink
========================================

1. The run
----------

``check-clocks`` had passed each scheduled group on the mean of its sinks,
while the specification's rule holds every sink within 15 ps of the group's
target. Once the check judged each sink, the layout of signoff_17 was
rebuilt with ``make final`` at commit 43deb46, whose layout inputs equal those
of b86a991 (signoff_17), using two threads. Its base DEF equals
signoff_16's byte for byte (sha256 ``b6c1b34f...``). Sign-off extracted the
parasitics alone (``signoff run --only parasitics``, 3 of 3 passed in
1,716 s), and ``check-clocks`` read them.

2. Result
---------

Every insertion delay, L0, group mean and spread repeats the tables of
the specification, section 7.2, within 0.1 ps. The check judged by mean finds
0 misses on the same latency tables, and the check judged by sink finds 3, as
the lines below from its report show.

.. code-block:: text

   == SS
   MISS  spill macros worst sink u_spill.u_bank[3].u_ram/clk 208.9 ps against 224.0, offset -15.1 (within 15), 1 outside
   MISS  merge registers worst sink u_merge2.winner_held[47]$_DFF_P_/CLK 283.3 ps against 304.0, offset -20.7 (within 15), 228 outside
   == FF
   MISS  prefetch registers worst sink u_prefetch.g_run[1].g_slot[2].slot_data[58]$_DFF_P_/CLK 155.7 ps against 174.7, offset -19.1 (within 15), 246 outside
   3 misses

The worst sink of each group and corner is given in the following table,
as its offset from the target in ps.

====================  ========  ========  =========  =========
Group                 Mean, SS  Worst SS  Mean, FF   Worst FF
====================  ========  ========  =========  =========
spill macros          -4.3      -15.1     -3.5       -11.4
prefetch registers    -1.3      -12.3     -7.7       -19.1
merge registers       -7.8      -20.7     -4.2       -14.1
port registers        -0.5      -11.0     +2.7       +9.5
====================  ========  ========  =========  =========

Every sink outside its window is early, and no sink lies more than 11.5 ps
late. The three misses stand in ``signoff/pending``.

3. Not run
----------

Only the parasitics of sign-off ran on this layout, and neither its timing
nor ``make checks`` was repeated, because the layout is that of signoff_17.
The tree was not changed to meet the window.
