.. ============================================================================
.. bank_pairs.rst : drain, 64 B, one-port and mixed inputs; RTL trials
.. ============================================================================

The drain below the egress rate, the start of overload, and the read port
=========================================================================

It gives the figures of four testbench inputs added in commit a2d7038 on the
RTL of commit a8a711a, the RTL of signoff_27, the traces of their lost cycles,
the RTL changes tried on scratch copies, the one built at commit 694ab22 (a
live pair without its half copy read whole from the FIFO), and its two
layouts, signoff_28 and signoff_29. Neither layout was taken, and commit
27c03cd takes the change back, so the RTL at the head is that of a8a711a and
the layout stands at signoff_27.

1. The inputs
-------------

Each input is a generated case of the testbench (``model/generate_cases.py``)
and a test that fails on any lost cycle of its windows, counted as the
specification, section 4.5, defines them, and on any drop.

- test=drain_cycles: four ports send packets of 64 to 256 B, each after 6 to
  14 idle rx_clk cycles (0.73 of the egress), throughout. ``tx_tready`` is
  high for 1,500 cycles, then low for 250, 300, 350, 250, 300 and 350
  cycles, each stall followed by a drain until ``FREE_PAGES`` reads 39 and
  ``OPEN_RUNS`` 0, and 1,500 cycles more.
- test=start_64b: fourteen windows in which all four ports start
  back-to-back 64 B packets at the same edge from idle, with 2,150 idle
  cycles between windows.
- test=one_port_windows: three windows from idle in which port 0 sends
  back-to-back 64 B packets and ports 1 to 3 back-to-back 1,518 B packets.
- test=mixed_episodes: five episodes from idle of back-to-back packets of
  mixed lengths (half 64 to 127 B, three in ten 128 to 700 B, the rest 701
  to 1,518 B), with ``tx_tready`` low for 700 cycles 400 cycles in, then
  high for about 5,400 cycles.

Seeds 1 to 12 of the four-state simulator (F) and of the sign-off's
simulator (V), RTL of a8a711a, bench of a2d7038; all four fail at every
seed that loses a cycle and are listed misses (``make bench-misses``):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - F
     - V
   * - drain_cycles
     - 47 of 72 drains lose 356 cycles, worst 0.9533 (seed 9)
     - 50 of 72 lose 363, worst 0.9435 (seed 8, 317 beats in 336 cycles)
   * - start_64b
     - 17 of 168 windows lose one cycle, worst 0.9998
     - 19 of 168 lose 20 cycles, worst 0.9996 (seed 9)
   * - one_port_windows
     - 36 of 36 windows lose 464 cycles, worst 0.9926 (seed 1)
     - 35 of 36 lose 472, worst 0.9933 (seed 10)
   * - mixed_episodes
     - 13 of 60 windows lose 5 cycles each, worst 0.9990
     - 8 of 60 lose 5 each, worst 0.9990

After stalls of 250, 300 and 350 cycles the drain windows of
test=drain_cycles lose 0 to 4, 0 to 11 and 1 to 19 cycles over both
simulators. No port drops in any of these runs.

2. Traces
---------

``scripts/lost_cycles.py`` on runs with the egress trace bound in (the bench
and trace files of ``make egress-trace``, seeds of F):

- test=start_64b, seed 1, windows 9 and 11, and seeds 2 to 4: each lost
  cycle is the window's third. The second 64 B winner, of another port, waits
  for the half copy of its first pair.
- test=one_port_windows, seed 1, window 2 (32 of 4,306 cycles lost): two
  cycles at the window's start (no winner, then a winner taken into an idle
  streamer) and 30 while a 1,518 B packet of port 3 streams. The packet
  before it on port 3 had been placed, was taken over at cycle 10,158 with
  its copy going on whole, and left from its pages. The next packet won as
  the FIFO head with half copies made for its first 42 of 95 beats, since
  the port's read port had served the whole copy, and its live reads then
  took the read port in every cycle. From beat 42 it stopped 5 cycles in
  every 10, while the walker made the next 4 or 5 pairs. A monitor on port
  3's copy engine, in a scratch copy, showed the rest: the packet before
  had been half-copied whole as it arrived, and was placed when its
  descriptor was loaded with the FIFO near full (the window's start, all
  three long ports full together, no shedding yet), so the read port read
  its 95 beats again. The walker waits while a whole copy is pending and is
  off while the port's heads are placed, so the next packet's half copies
  started only when that copy ended, 30 cycles before the packet won, and
  the walker made 20 pairs in them, losing cycles to its buffer slots.

3. RTL trials
-------------

Each trial is a scratch copy of the RTL of a8a711a, swept over the twelve
sign-off runs, the runs of ``make bench-extra`` and the listed misses at
seeds 1 to 12 in F (each run takes seconds), and where named also in V.
Figures are the worst window and, in brackets, the cycles lost over all
seeds.

Bank pairs swapped. A run packet whose FIFO start has bit 2 set and whose
length is no multiple of four beats is written with bank bit 1 of each beat
inverted, so that the short last rows of run packets fall on both bank
pairs alike and no longer always on the first. The copy engine takes the
swap into the bank of each whole-copy beat (``copy_room``, the beat's
buffer slot) and out of the page offset that it reports; the streamer reads
the pair ``cur_beat[1]`` inverted for such a packet and selects the read
data by it. Half copies are not swapped.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window
     - a8a711a, F and V
     - swapped, F
     - swapped, V
   * - drain_rate
     - 0.8995 (1,446); 0.8907 (1,548)
     - 0.9496 (452)
     - 0.9455 (490)
   * - drain_stalls
     - 0.8886 (9,346); 0.8886 (9,408)
     - 0.9520 (3,127)
     - 0.9528 (3,000)
   * - drain_cycles
     - 0.9533 (356); 0.9435 (363)
     - 0.9680 (148)
     - 0.9680 (166)
   * - overload_windows, one port
     - 0.9983 (99); 0.9978 (112)
     - 0.9976 (107)
     - 0.9964 (127)
   * - overload_windows, mixed
     - 0.9991 (88); 0.9991 (75)
     - 0.9982 (50)
     - 0.9982 (55)
   * - back_to_back, one port
     - 0.9983 (61); 0.9978 (52)
     - 0.9971 (61)
     - 0.9983 (47)
   * - one_port_windows
     - 0.9926 (464); 0.9933 (472)
     - 0.9926 (464)
     - 0.9933 (472)
   * - mixed_episodes
     - 0.9990 (65); 0.9990 (40)
     - 0.9990 (40)
     - 0.9990 (55)

The swap takes 58 to 69% of the drain's lost cycles away (F) and no port
drops, but the worst one-port and mixed overload windows get worse. Their losses
come in stops of 5 cycles where a long live packet reaches its last pair
with a half copy: with the swap, test=overload_windows F 11, one-port window
3, loses 10 cycles where a 1,518 B packet of port 1 stops at beats 80 and
90, with ``half_done`` equal to the release pointer, so the walker had made
no pair ahead of the stream. The swap moves which windows meet such stops;
it does not remove them, so it was not kept.

The walker on during placement. Half copies made also while the port's
heads are placed: test=live_stall_load drops at seeds 3, 5, 6, 8 and 12,
drain_rate 0.8807 (1,954), drain_cycles 0.9242 (422), mixed
overload_windows 0.9974; one_port_windows unchanged. Not kept.

The walker in cycles that a whole copy cannot use. A half copy read also
while a whole copy waits for its buffer slot: drain_rate 0.8877 (1,653),
drain_cycles 0.9462 (395), one-port overload_windows 0.9974 (130),
one_port_windows 0.9926 (475). Not kept.

Pairs read whole from the FIFO. A live pair without its half copy is read
with two FIFO reads, its first beat in one cycle, which carries no egress
beat, and its second in the next, instead of waiting for the walker, which
has no read while the stream reads its port. Three rules were swept; the
figures are F, with a8a711a first:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Window
     - every pair
     - every pair but a winner's first
     - from the third pair on
   * - back_to_back, 64 B (0 cycles lost)
     - 12 windows lose 1
     - 0
     - 0
   * - back_to_back, one port (0.9983)
     - 0.9983
     - 0.9976
     - 0.9983
   * - start_64b (17 windows lose)
     - 108 windows lose
     - 20
     - 17
   * - overload_windows, one port (0.9983)
     - 0.9976
     - 0.9986
     - 0.9986
   * - overload_windows, mixed (0.9991)
     - 0.9995
     - 0.9995
     - 0.9995
   * - mixed_episodes (0.9990, 65 lost)
     - 0.9992 (35)
     - 0.9990 (40)
     - 0.9990 (40)
   * - one_port_windows (0.9926)
     - 0.9937
     - 0.9933
     - 0.9942

Reading a packet's first pairs whole started the packet a few cycles earlier,
and a 64 B packet whose second pair then had no half copy either lost the
cycle inside its window, where before it was lost before the window's first
beat (test=back_to_back seed 9: the window started at cycle 8,031 instead of
8,037 and lost 10 cycles instead of 5). The third rule was built (commit
694ab22).

A written pointer crossed as a Gray-coded count of written beats, synchronized
in each core cycle, with the offset to the pointer carried in the handshake's
bundle, on top of the third rule: test=mixed_episodes lost 8 cycles (0.9996)
and test=overload_64b 42 (0.9993), but the 64 B packets of test=start_64b
started earlier and 101 of 168 windows lost a cycle, the 64 B window of the
sign-off runs lost a cycle at every seed (0.9998) and test=steady_one_port
fell to 0.9974. Not kept.

The bank-pair swap on top of the third rule: the drains kept their gain
(test=drain_rate 485 cycles lost in F, 471 in V; test=drain_cycles 0.9680 in
both), but test=overload_windows fell to 0.9971 (one port, V 2) and 0.9981
(mixed, V 3; F 5), where a long packet read 11 and 12 pairs whole. A monitor
on port 1's copy engine (V 2's clock phases in F) showed the cause: its four
buffer slots held store writes that no bank granted for about 40 cycles,
while the stream and the other engines took the banks, so the walker stood and the packet won with half copies
of 70 of its 95 beats. Not kept.

4. The change built
-------------------

Commit 694ab22 read a live pair without its half copy whole from the FIFO,
from the packet's third pair on (copy engine: ``live_half``, one beat a
read; streamer: ``issue_low`` and ``high_q``, the pair's first beat held in
``live_first`` beside its second). Assertions: a first half is always
followed by its second (``split_high_follows``, ``half_pair_whole``) and is
taken only for a live pair of two beats (``split_live``); both fired on a
scratch copy whose second half was suppressed for some pairs. Seeds 1 to 12, a8a711a against 694ab22,
worst window and cycles lost in all:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Window
     - F
     - V
   * - back_to_back, one port
     - 0.9983 (61) to 0.9983 (55)
     - 0.9978 (52) to 0.9986 (43)
   * - steady_one_port
     - 0.9976 (108) to 0.9986 (68)
     - 0.9976 (77) to 0.9986 (53)
   * - overload_windows, one port
     - 0.9983 (99) to 0.9986 (73)
     - 0.9978 (112) to 0.9978 (84)
   * - overload_windows, mixed
     - 0.9991 (88) to 0.9995 (32)
     - 0.9991 (75) to 0.9995 (20)
   * - mixed_episodes
     - 0.9990 (65) to 0.9990 (40)
     - 0.9990 (40) to 0.9992 (27)
   * - one_port_windows
     - 0.9926 (464) to 0.9942 (408)
     - 0.9933 (472) to 0.9937 (416)
   * - drain_rate
     - 0.8995 (1,446) to 0.8986 (1,419)
     - 0.8907 (1,548) to 0.9026 (1,447)
   * - drain_stalls
     - 0.8886 (9,346) to 0.9006 (8,667)
     - 0.8886 (9,408) to 0.8891 (8,763)

test=drain_cycles, test=start_64b, test=overload_64b, the refusal and 64 B
windows and the mixed window of test=workload give the same worst figures, and
every other test the same verdict, in both simulators (test=order fails at F
11 and V 9 on a drop at the placement reserve, as before). The drain's
worst after 400-cycle stalls in F moved from 0.8995 to 0.8986, above the
0.891 that both simulators gave before. Of the cycles without a beat after
400-cycle stalls in F (982, were 1,015), 46% wait for a page pair in a
copy's write buffer and 54% are left to a copy about to drop; none waits for
a half copy (was 14%).

5. The layout runs
------------------

signoff_28 is a whole ``make signoff-record`` from a clean checkout of commit
e61e86c, the RTL of 694ab22 with the trace change. The layout finished, and
the sign-off passed size, placement, structure, grid, design, crossings,
lvs, equiv, macros, coverage, bench, parasitics, slack (setup +47.8 ps at SS,
hold +9.1 ps at FF), corners and rtl, and failed electrical: one inverter of
the smallest drive (INVxp33) on a long net gave 0.447 ns of slew on 4 pins at
SS, against 0.32 ns. The flow's report after global route had shown no pin
over the limit, and its final report showed the same 5. The run of the mutant
check on the same tree in continuous integration caught 25 of 30 mutants
against 26: the new draw holds mutant 4, a port-2 crossing out of run page
40 that never writes the page's link. The run was stopped by hand before the
remaining checks.

Two changes answered these, and the layout was built again from the RTL in
one run, signoff_29:

- ``SLEW_MARGIN`` 20 (commit bda32ea): repair_design keeps 20% of the slew
  limit in hand at placement and at global route. The flow's final report of
  signoff_29 showed no pin over the limit.
- test=reset_core_live as an extra bench of the coverage and mutant checks
  (commit 91e29f9). The twelve runs cross out of few pages near the top of
  the spill: a monitor in a scratch copy counted 153 of the 192 port and
  page pairs at F seeds 1 to 3, and 0 to 20 of the 64 pairs with pages 32 to
  47 in each run. test=reset_core_live crosses out of page 40 with port 2 and
  fails on mutant 4 at the sign-off's seed (V 1, port 2's 1,518 B packet
  read with wrong data). ``signoff run --only design,bench,coverage,mutants``
  on that tree: 26 of 30 and 16 of 20. The extra bench does not count at a
  release, where the check would read 25 of 30.

signoff_29 is a whole ``make signoff-record`` from a clean checkout of
commit bda32ea. It ended in SIGNOFF OPEN with 27 checks passed and only the
one-port goal open (0.9990 in the sign-off's own run): electrical, slack
(+51.6 ps at SS, hold +10.1 ps at FF), clocks, gatesim, faults (9 of 9) and
mutants (26 of 30 and 16 of 20 with the extra bench) among them. ``make
checks`` on its layout found 3 misses in
``check-clocks``: the merge register u_merge2.cand_run_desc[130] 18.5 ps
late at SS (18.1 ps at FF), and 29 prefetch registers up to 17.0 ps early
at FF, against the 15 ps that the requirements give each scheduled group.
signoff_27 has 0 misses and 12.1 ps at most. A layout that misses the
schedule is not taken, as signoff_26 was not, and no further layout was
run. Commit 27c03cd takes back the change and
the two that answered signoff_28; a layout of the change needs a clock
schedule that holds on its netlist, with the slew margin and the extra bench
again.

