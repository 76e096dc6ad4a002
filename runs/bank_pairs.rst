.. ============================================================================
.. bank_pairs.rst : drain, 64 B, one-port and mixed inputs; RTL trials
.. ============================================================================

The drain below the egress rate, the start of overload, and the read port
=========================================================================

No layout was run for this record, and the RTL is that of commit a8a711a, the
RTL of signoff_27. It gives the figures of four testbench inputs added in
commit a2d7038, the traces of their lost cycles, and three RTL changes that
were tried on scratch copies and not kept.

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

4. What stands
--------------

No RTL change was taken, so the layout stays that of signoff_27 (commit
ea1a886). The specification, section 4.5, the interface specification,
section 4.3, and the README give the figures of section 1 as those the
design reaches. A mend of the one-port and mixed stops needs the walker of
the port ahead of its next FIFO packet's win; the read port that serves a
port's live stream and its whole copies is also the only one for its half
copies, and the trials above, which only change how its reads and bank
writes are shared, did not close the windows of section 2.
