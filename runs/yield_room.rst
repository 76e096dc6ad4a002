.. ============================================================================
.. yield_room.rst : placement yield with the spill, takeovers near full
.. ============================================================================

The placement yield and the takeover near full
==============================================

1. The changes
--------------

Two loads below the egress rate made ports drop with the spill far above
its placement reserve on the RTL of commit 7baa9ec: the load of
test=drain_rate going on through a 300-cycle and a 400-cycle stall, and the
live stalls of test=live_stall_load. Commit 82b23f0 adds test=drain_stalls
for the first; it fails at seeds 1 to 12 on 7baa9ec. Commit a8a711a changes
the RTL, and the layout is a new run from it (section 4). The design review,
section 12 (P1 to P4), gives the cases.

- The first merge yields a head above ``WATERMARK`` only while its FIFO,
  counting the lead and every used page of the spill at two beats a cycle,
  would keep 16 beats of room by the head's win (``YIELD_ROOM``, was 8). The
  rule that also yielded a head whose lead was under four times its length,
  judged by the level and the lead alone, is gone.
- A placed packet that the stream takes over goes on being copied whole also
  when its FIFO, with the beats that arrive at line rate while the stream
  reads the copied ones, would come within 16 beats of full.

2. The traces
-------------

Monitors bound to the first merge, the copy engines and the ingress ports,
in scratch copies only, showed the causes.

- test=live_stall_load, seed 4, stall 1: port 0 dropped at core cycle 2,463
  with its FIFO at 121 beats in the core's view and ``free_beats`` at 0 on
  the rx side. The release pointer reached the rx side about 7 beats behind
  while the live stream read the FIFO, so a yield that lets the FIFO reach
  120 beats is too late.
- The same run with the yield changed, stall 2: port 1 placed a 68-beat
  packet and three short ones behind it. The stream took the first over
  after 46 beats had been copied; 46 is under twice the 22 left plus four,
  so the copy stopped, and the FIFO released nothing for 24 cycles while it
  rose from 105 to 121 beats.
- test=drain_rate, seed 1, 300-cycle stall: each cycle lost waits for a page
  pair of port 0 whose beats the copy had read into its write buffer and
  that waited there for a bank the stream's page reads left free.
- test=overload_windows, seed 10, mixed windows 7 and 8: a long live
  packet's descriptor crossed a few cycles before the written pointer of its
  last beats; the live reads then took the port's read port in every cycle,
  and the stream stopped 5 cycles at the first pair without a half copy.

3. The runs that chose them
---------------------------

Each line is a scratch copy of the RTL in the four-state simulator, each
run of seconds. The columns give the seeds at which test=drain_stalls
drops, the stalls of test=live_stall_load with drops at seeds 1 to 6 (of
31 each), and the cycles lost after the 300-cycle stall of test=drain_rate.

.. list-table::
   :header-rows: 1
   :widths: 46 16 20 18

   * - RTL
     - drain_stalls drops
     - live_stall_load
     - drain_rate 300
   * - 7baa9ec
     - 1 to 12 of 12
     - 8, 16, 8, 6, 11, 12
     - 1 or 2
   * - the spill always counted, the lead-length rule gone, a head within
       16 beats of its win yielded only while its FIFO keeps 8 beats of
       room at one beat a cycle
     - none of 1 to 6
     - 2, 2, 0, 3, 2, 2; ``placement_never_delays`` fires at seeds 1 and 4
     - 1 to 6
   * - the same with 16 beats of room
     - seeds 1 to 5 stop on ``placement_never_delays``
     - 0, 0, 0, 1, 1, 1
     - 3 to 11
   * - the spill always counted, the lead-length rule gone, 16 beats of room
     - none of 1 to 6
     - 0, 2, 0, 1, 0, 1
     - 1 to 4
   * - and the takeover copy goes on near full (a8a711a, swept)
     - none of 1 to 12
     - none at 1 to 12
     - 1 to 4

On the last line the other tests (the twelve sign-off runs, the runs of
``make bench-extra``, test=overload_64b and test=overload_windows) gave the
same verdicts as on 7baa9ec, but for test=stall_drain, which no longer drops
at any seed in either simulator. In the drains of test=drain_rate after
400-cycle stalls it loses 1,015 cycles over seeds 1 to 12 (53900e0: 1,104):
45% wait for page pairs whose beats are in a write buffer, 41% are left to
the copy of a port about to drop and 14% wait for a live pair's half copy.

Tried and not kept, on the last line:

- A copy left cycles only within 8 beats of full: test=drain_stalls drops
  at 9 of 12 seeds and test=stall_drain at 6; ``COPY_LATE`` at 4:
  test=stall_drain drops at seed 1. Neither drain improved.
- The walker making early half copies for a port whose head is yielded: the
  drain after 350-cycle stalls lost up to 22 cycles, test=live_stall_load
  dropped at seed 6, and the one-port window did not change.
- A FIFO head kept out of the second merge until the half copy of its last
  pair is made, for at most 6 cycles from the cycle it showed: the first
  64 B window of test=overload_64b lost nothing, the second one cycle, but
  the lost cycle only moved before the window's first beat where no other
  head was ready, and drain_rate lost up to 18 cycles after 300-cycle
  stalls. Counted from the head's candidacy, test=live_stall_load broke the
  ordering rule at seeds 1 to 4. Limited to packets of 8 beats and counted
  from the head's arrival: ordering held, drain_rate lost up to 12 cycles.
  Kept out only while another candidate was ready: the 64 B windows lost as
  before.
- A live packet started only once its last pair's half copy was made: the
  64 B windows lost as before and the one-port window fell to 0.9969.

4. The clock schedule
---------------------

``check-clocks`` on signoff_25 missed by up to 23.1 ps: spill bank 1 early
(-15.9 ps at SS, -23.1 ps at FF) and 333 prefetch registers late (+21.8 ps).
Re-estimating the routed database of signoff_25 showed the cause of the
banks: the flow's estimate prices the wires below the trunks, the stages'
own 100 to 130 um wires among them, by the signal values near M2, and
``set_wire_rc -clock`` does not reach them. Those wires measured 10 to 22 ps
in sign-off against 22 to 59 ps in the estimate. Priced as M6, the four bank
offsets came within 0.2 to 5.4 ps of sign-off; as M5 within 8.1 ps; with the
platform's values within 13.3 ps. The 960-register prefetch group stood on
the highest tap allowed with the strongest buffer and stayed 11 ps late,
since the next tap is a tree level (about 43 ps) earlier.

Commit ea1a886 prices signal wires as M6 while the schedule is built, lets a
stage stand behind a lead buffer beside the tapped net, keeps the first tap
within 3 ps (was 5), sizes every stage again twice against the final L0 and
sets ``CLOCK_SCHEDULE_L0`` to 296 ps. The tree stage was run again from the
placed databases, the layout finished, the parasitics written by ``signoff
run --only parasitics`` with its own ``--out`` and judged by
``check-clocks`` (worst sink against its target, in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group, SS / FF
     - signoff_25
     - signoff_25 placement, ea1a886
     - signoff_26
     - signoff_27
   * - spill macros
     - -15.9 / -23.1
     - +0.9 / -4.6
     - -20.1 / -10.2
     - -2.5 / -5.7
   * - prefetch registers
     - +21.8 / +13.5
     - +7.8 / -12.0
     - +36.6 / +25.8
     - +9.4 / -12.1
   * - merge registers
     - -7.1 / +5.1
     - -7.3 / +4.8
     - -6.7 / -6.9
     - -9.1 / -5.8
   * - port registers
     - -10.2 / -4.2
     - -12.9 / -6.7
     - +8.1 / +9.6
     - +9.8 / +11.3
   * - core_clk insertion, SS
     - 314.7
     - 317.2
     - 311.0
     - 313.1
   * - misses
     - 3
     - 0
     - 3
     - 0

The run on the placement of signoff_25 was also timed by ``signoff run
--only timing``: 8 checks passed, setup +54.5 ps, hold +9.5 ps at FF. The
tree stage now takes 183 s (85 s before). The offsets are aimed at SS, so a
stage behind a lead comes out about 4 ps early at FF; the FF prefetch
registers (-12.1 ps) and the FF port registers (+11.3 ps) have the least
room left.

5. Layout runs
--------------

signoff_26 is a whole ``make signoff-record`` from a clean checkout of
commit 250ae38 (the RTL of a8a711a with the clock flow of signoff_25). It
ended in SIGNOFF OPEN with 28 checks passed, faults 9 of 9 and only the
one-port window open: setup +51.1 ps at SS, hold +8.8 ps at FF and +27.4
ps at SS, 90,614 cells at synthesis and 107,930 placed. Its layout was not
taken, since ``check-clocks`` found 3 misses on it (table above).

signoff_27 is a whole ``make signoff-record`` from a clean checkout of
commit ea1a886, run beside the end of signoff_26. It ended as below.

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
           fail bench_steady_one_port_egress_beats_per_cycle: 0.999 (at least 1) [open: ...]
   PASS  faults       9 of 9 items passed, 240 s
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN okavango_mb (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, rebuilt, levels, record

``make checks`` passed 5 of 5 on its layout, and ``make handoff`` and
``make check-handoff`` built and checked the views from it (0 misses, 0.65 ps at most
at SS and 0.39 ps at FF).

=====================================  ===============  ===============
Figure                                 signoff_25       signoff_27
=====================================  ===============  ===============
setup, func, SS (ps)                   +48.0            +51.4
setup, shift, SS (ps)                  +353.5           +314.5
hold, func, FF and SS (ps)             +10.7, +31.5     +10.3, +30.7
latest core_clk sink, SS (ps)          314.7            313.1
worst scheduled sink (ps)              23.1, 3 misses   12.1, 0 misses
IR drop, VDD and VSS                   2.21%, 2.54%     2.20%, 2.54%
power (mW)                             108.7            107.8
cells, synthesis and placed            88,660, 105,341  90,614, 107,235
hold buffers, SLVT share               2.26%, 6.71%     2.27%, 7.17%
coverage, lines and branches           99.0%, 97.5%     99.3%, 97.9%
mutants caught                         26/30, 16/20     26/30, 16/20
=====================================  ===============  ===============

Not done: the cycle model was not changed for the new rules, and of the
lines of section 3 only the last was swept over every test.
