=========================
Okavango-MB specification
=========================

1 Design
========

Okavango-MB is the two-level timestamp merge buffer for one group of four 100G ports of the packet
recorder. Four ingress ports (128-bit AXI4-Stream at 800 MHz, without TREADY) write four port FIFOs.
A second-level merge sends the oldest packet held in the block, judged by the 64-bit timestamp that
each packet carries on its first beat, to one 256-bit AXI4-Stream master at 1.1 GHz. When the
capture writer behind that master stalls, or the ports outrun it, a first-level merge sorts the
FIFO contents into runs in a 16 KiB spill buffer, and the second-level merge then picks from the
run heads and the FIFO heads together. An AHB-Lite slave holds the configuration, status and
counters.

The block is built in ASAP7 for 1.1 GHz at SS (0.63 V, 100 C) as one flat level, ``okavango_mb``,
with 12 SRAM macros. The core_clk skew schedule spans the spill, prefetch and merge groups without a
boundary, so no partition is needed. Timing, the schedule and IR drop are signed off on the flat
layout, and flat timing across a hierarchy does not apply.

The sizing parameter ``NUM_RUNS`` is the number of open runs. It bounds how far the timestamps
of the ports may fall out of step, not the rate (section 2.3). It may be set between 6 and 12 after
the first synthesis, to bring the cell count nearest the requirements' estimate of 50,000 cells.
Each run costs about 3,500 cells, and the trial synthesis gave 62,762 cells at 6, 69,793 at 8 and
83,846 at 12, so ``NUM_RUNS`` is 6. The excess over 50,000 lies mostly in the descriptor FIFOs, which
are kept in flops (4 x 32 entries), and in the second merge's compare of every candidate
pair. The planned size is therefore about 65,000 cells at synthesis, plus the two-source egress path
of section 2.7. The 50,000 cells were an estimate, and no function is cut or added to reach a size.

Ports, registers, packet rules and the ordering guarantee are given in the Okavango-MB interface
specification and are not repeated here.

2 Function and pipeline
=======================

2.1 Data flow
-------------

Each ingress port writes the beats of a packet into its FIFO as they arrive and commits the packet
at its last beat, or rolls the FIFO back to the packet's first beat when the packet is dropped.
The committed packet's descriptor (timestamp, byte length and FIFO start address) goes into a
32-entry descriptor FIFO beside the data.

A port FIFO's read port gives one 128-bit beat a cycle, half an egress beat. The copy engine of
each port therefore copies ahead, in FIFO order, the second beat of every pair of each committed
packet (the half copy) into a store of that port in the spill. A packet that wins the second merge
while it is still in its FIFO is read from two sources: in each cycle the streamer reads the first
beat of a pair from the FIFO (the live beat) and the second from the store, and sends them as one
egress beat. Such a beat costs one bank write, one bank read and two FIFO reads spread over time,
where a beat that passes through a run costs two bank writes and two bank reads.

Spill mode starts when ``tx_tready`` has stayed low for ``STALL_CYCLES`` cycles or when the level
of a port FIFO exceeds ``WATERMARK`` (both fields of the CONFIG register), and lasts while either
condition holds or a run still holds a packet. The exact rule is given with the ``SPILL_MODE`` bit
in the interface specification, section 6.2. In spill mode the first merge assigns FIFO heads to
sorted runs, and their copy goes whole into that run's pages. Every packet leaves its FIFO by one
of two ways, live or by a whole copy, and a packet can change from one to the other at a pair
boundary (section 2.5). A stall of the egress never holds a FIFO while the spill has room, because
the rest of every live packet is then copied whole (section 2.7).

The units below are one module each. The floorplan, schedule and sign-off scripts find them by
these instance names.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_ingress[0..3]``
     - ``ingress_port``
     - rx_clk
     - input register, admission and whole-packet drop, FIFO and descriptor writes, packet, drop
       and runt counters
   * - ``u_port_fifo[0..3]``
     - ``port_fifo``
     - rx_clk, core_clk
     - two ``fakeregfile_128x64`` macros (128 beats of 128 bits), 32-entry descriptor FIFO in
       flops, Gray pointers, flush handshake
   * - ``u_merge1``
     - ``first_merge``
     - core_clk
     - in spill mode, places the oldest FIFO head into a run and writes its descriptor
   * - ``u_copy[0..3]``
     - ``copy_engine``
     - core_clk
     - reader of its port FIFO: half copies into the port's store, whole copies into run pages,
       live reads for the streamer, release of the FIFO
   * - ``u_run_manager``
     - ``run_manager``
     - core_clk
     - run table, 64-entry link table, free-page list, page fill counts
   * - ``u_spill``
     - ``spill_buffer``
     - core_clk
     - four ``fakeram_256x128`` banks ``u_bank[0..3]``, bank arbiter, read data registers
   * - ``u_prefetch``
     - ``prefetcher``
     - core_clk
     - four descriptor slots per run, refilled from the run's descriptor pages
   * - ``u_merge2``
     - ``second_merge``
     - core_clk
     - final compare of run heads and FIFO heads, winner register
   * - ``u_streamer``
     - ``egress_streamer``
     - core_clk
     - reads the winner from run pages, or from its FIFO and store, one egress beat a cycle;
       packs 256-bit beats, output register and skid buffer
   * - ``u_registers``
     - ``ahb_registers``
     - hclk
     - AHB-Lite slave, configuration, status and counter snapshots

The configuration and snapshot handshakes between hclk and the other domains are the modules
``config_crossing`` and ``snapshot_crossing``.

2.2 Spill buffer and pages
--------------------------

The spill address is a beat index A[9:0]. A[1:0] selects the bank, A[9:2] the row and A[9:4] the
page, so a page is 16 beats (four rows in each bank) and two consecutive beats always lie in
different banks. The spill holds 64 pages.

Pages 0 to 47 hold runs and pages 48 to 63 hold the half-copy stores, four pages (64 beats) for
each port. A packet of n beats in a run starts on a page boundary, takes ceil(n/16) pages linked
through the link table, and its pages hold no other packet. Beat b of the packet lies at offset
b mod 16 of its page, so each egress beat is an aligned pair of ingress beats (2k, 2k+1) in banks 0
and 1 or in banks 2 and 3. This costs run capacity for short packets.

The store of port p is dense and indexed by FIFO address. The half copy of the beat at FIFO
address o lies in slot o[6:1] of the store, at page 48 + 4p + slot[5:4], offset slot[3:0].
Consecutive slots therefore rotate over the four banks. Second beats of pairs stand at least two
FIFO addresses apart, so two half copies present at once never share a slot, and a slot is written
again only after its FIFO address has been released and refilled. A packet of n beats takes
floor(n/2) slots and a 64-byte packet two, so the store holds the half copies of a full FIFO.

The run manager sets 9 run pages aside in advance: for each port a first page, from which the next
whole copy of that port starts, and a crossing page, which its copy takes at the next page
crossing, and one page for the next descriptor page that a chain needs. A page taken from these
slots is replaced from the free pages in the following cycles, up to two a cycle. The unreserved
pages, which the ``FREE_PAGES`` field reports, are the run pages that are neither set aside nor
reserved by a placement or a conversion, so they number 39 when the spill is empty. With the
reserve of section 2.3 and the descriptor pages, a single run holds at most 29 packets of 64 bytes
or 5 of 1,518 bytes.

Each run owns two page chains, one of data and one of descriptors. Descriptors of a run lie at
consecutive addresses, 16 to a page, so the prefetcher can issue one descriptor read a cycle
without waiting for the one before. A descriptor in the core is 90 bits: timestamp (64), byte
length (11), port (2), first page (6) and FIFO start address (7).

Each bank serves one access a cycle. Its arbiter grants, in order of priority, the streamer (a page
pair, or one store beat), the prefetcher, descriptor writes and the copy engines, which it serves in
turn. Each copy engine offers one write at a time and has already chosen between a half copy and a
whole copy at its FIFO read port (section 2.5).

2.3 First merge
---------------

In spill mode the first merge takes the oldest usable FIFO head and appends it to the open run
whose tail timestamp is the newest one not newer than the packet's. A head is usable when its
port's level exceeds ``WATERMARK`` (the port is urgent) or while the egress is stalled
(``tx_tready`` low for ``STALL_CYCLES`` cycles). The level counts the beats of the packet still
arriving (section 2.5). Other heads stay in their FIFOs and leave live, since a packet placed
without need would be older than every FIFO head and would draw the next departures through the
runs. While the first merge sheds (section 4.5), no head is usable unless ``tx_tready`` has been
low for at least two cycles in a row or the egress is stalled. Equal tails go to the lower run. If no run
fits, it opens the lowest free run, and if no run is free it waits.

A new run opens only for a packet older than every open tail. While the timestamps of every port
rise, a strictly falling sequence of placed packets takes at most one packet from each port, so
no more than four runs are open at any time, however many bursts the spill holds. Runs beyond
four open only when a port's timestamps fall, for example when the MAC steps its time counter
back, and ``NUM_RUNS`` bounds how many such steps the spill can hold before the first merge waits
for a run to empty. The requirements' reading that the open runs bound the bursts held does not
hold for this placement rule.

The first merge is a three-stage pipeline. The first stage copies every FIFO head into a register
of its own, with the order of every pair of heads. The second picks the oldest usable head and, in
the same cycle, selects its compare against every run tail, since every head is compared with every
tail in parallel. The third places the pick while the next pick is already under way, so the first
merge still makes one placement a cycle. A pick that finds no run or too few pages is not placed
and does not block the second merge, so the oldest packet can still win directly from its FIFO. From a head showing to its placement takes two cycles, and
its pop reaches the FIFO three cycles after it shows. A head is not usable while it is held for
placement, being popped, or in the cycle after its pop, so one port is picked at most every fourth
cycle. Four beats at 0.727 beats a cycle take 5.5 cycles, so a port of back-to-back 64-byte packets
is served at line rate. A FIFO head can win the second merge directly in the cycle in which the
first merge picks it; that pick is then cancelled at placement. A head popped by a win is not
usable in the cycle of its pop and the cycle after.

A placement reserves the packet's data pages, and a descriptor page when the run's chain needs a
new one. It happens only while the unreserved pages number at least the pages needed plus a reserve
of 8 pages. The reserve keeps room for the conversions of a stall (section 2.7): the rest of the
current live packet, of which at most two reads remain once the next winner is decided (2 pages,
since a copy that starts in the middle of a page keeps its offsets), and a FIFO-head winner in the
winner register (6 pages for 96 beats). A placement also waits for the port's first
page, a free entry in the port's order queue and, for a chain write, a free entry in the two-entry
descriptor write queue and the set-aside descriptor page.

The descriptor is written straight into the run's prefetch slots when the run's chain is empty, no
chain read for that run is in flight (issued and not yet returned) and a slot is free. Otherwise it
is written to the run's descriptor chain. A run is open from its first placement until the second
merge has won every packet placed in it. The pop of the placed head reaches the port FIFO from a
register, in the cycle after the placement, and so does the pop of a head that wins directly.

2.4 Second merge
----------------

The candidates are the head of every open run (its prefetch slot 0) and the head of every port
FIFO, in both modes, copied into candidate registers every cycle. The final compare and the winner
register form a one-cycle loop. Every pair of candidates is compared on its 64-bit timestamp, a
one-hot select picks the oldest, and the winner register loads it at the next edge. In the cycle
after a win the winner's run shows its next descriptor, or the winner's FIFO head is popped, so the
merge makes one decision every two cycles.

Each port FIFO holds its next committed descriptor in a second register. A win pops the FIFO from a
register loaded by the decision, and at the same edge the port's candidate register loads the next
descriptor instead of the head. The next packet of the port therefore stands in the compare in the
cycle after the pop, and a port whose 64-byte packets win many times in a row is followed without a
bubble.

Ties go to the lower index, with runs indexed before FIFO heads. A packet of one port that stands
in a run thus leaves before the same port's later packet at the FIFO head. Two packets of one port
with equal timestamps that stand in two different runs are not ordered by this rule, which is why
the interface requires the timestamps of each port to rise strictly.

A FIFO head popped by a placement stays in the compare as a blocking candidate with its old
timestamp in the cycle of its pop, and in the cycle after it when the port had no valid next
descriptor. A head popped by a win does so only when the port holds a further visible descriptor
that is not yet in its next register, because such a descriptor shows at the head only then. The old timestamp bounds
that of every later packet of the port. A packet committed later than that is covered by the
ordering rule's bound, as any newly committed packet is. The merge picks no winner in a cycle in which any of these holds:

a. an open run has no descriptor in its slot 0, unless its only descriptor is being written
   straight into the slots, in which case that packet still stands among the FIFO heads,
b. the oldest candidate is a FIFO head that the first merge places in this cycle or is popping, or
   a popped head kept as a blocking candidate,
c. the oldest candidate is a FIFO head whose port has no free entry in its order queue,
d. the winner register is still full,
e. the streamer has more than two reads left of the packet it is sending.

Rules (a) and (b) keep every committed packet visible while it moves from a FIFO to a run or waits
for a refill, so a newer packet cannot win in that gap. Rule (e) makes the decision as late as the
streamer allows, so that a packet that arrives meanwhile can still win. A FIFO head that wins
reserves no pages. It is streamed live (section 2.7).

2.5 Copy engines and run manager
--------------------------------

Copy engine p is the only reader of port FIFO p. Every packet that leaves the FIFO's descriptor
queue, by a placement or by a win, gets an entry in the engine's order queue of 4 entries, in pop
order. A placement gives a copy entry with the packet's first page, and a win of a FIFO head gives a
live entry. Only the head entry is worked on, so the FIFO is released in order. The release
pointer, which crosses to rx_clk and sets the port's room, is the FIFO address of the first beat of
the head entry not yet consumed, and it moves at pair boundaries only.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Head entry
     - Work
   * - copy
     - The engine reads the packet from the FIFO in whole pairs and writes each beat b into its run
       page at offset b mod 16, taking the crossing page when it writes offset 15 and more beats
       follow. The entry ends when its last beat is written.
   * - live
     - The engine reads nothing for it. Each live read of the streamer reads the first beat of the
       next pair at the release pointer in the following cycle and moves the pointer past the
       pair. The entry ends with its last pair.

When the streamer takes a run head of port p as its next packet, it sends the engine a takeover
request with the packet's FIFO start address. If the packet is the head entry and still being
copied, the engine stops at the next pair boundary, and the entry becomes live from that beat k.
The pairs before k are written and read from the pages, and the rest is streamed live. If the
packet is further back in the queue, it is marked and becomes live from its current pair when it
reaches the head. If no entry holds it, its copy is complete. The engine answers each request with
k, a few cycles later. The streamer reads the written pairs meanwhile, so a packet whose copy is
complete loses no cycle.

The half copies are made by a walker that goes through the port's committed descriptors in order,
pair by pair, reads the second beat of every full pair and writes it to the store. Once it has
walked every visible descriptor, it goes on with the packet that is still arriving, which starts
where the last one ended, and makes its half copies below the written pointer that crosses from
the rx side (section 6). A drop rolls the rx side back to the committed pointer and steps a 4-bit
drop count beside the FIFO pointers, and every descriptor carries the count at its commit. The
walker keeps the early half copies of a packet only when its descriptor carries the count under
which they were made, and only up to the packet's end. It moves back to the committed pointer
whenever a new count crosses. ``half_done`` never covers a packet whose descriptor the walker has
not loaded. It skips the
pairs that have been consumed and never runs behind the release pointer. The walker's descriptor
pointer, when it is behind the head, is the one that frees descriptor entries on the rx side, so no
entry is overwritten while the walker still needs it. The engine publishes ``half_done``, the FIFO
address just past the last half copy whose store write was granted. Pair j of a packet at start
address a0 has its half copy when ``half_done`` has passed a0 + 2j + 1. While the egress is stalled
no half copy is started as long as the spill can still take a packet of the longest length, so
that the stall budget of section 4.2 stands. Once it cannot, the banks are idle, and the walker
goes on so that the packets left in the FIFOs can leave live when the stall ends.

The FIFO read port serves, in each cycle, the streamer's live read first, then the copy head entry,
then the walker. A whole copy goes ahead of half copies even for a calm port, because half copies
of the arriving packet would otherwise hold back the release of a placed one. Copy and walker reads pass a buffer of three beats to one spill write request of
the engine, which the banks grant at the lowest priority.

The run manager keeps the run table (open, count, tail timestamp, descriptor chain pointers), the
link table, the free-page map of the 48 run pages, the set-aside pages and a fill count for every
page. A copy write sets its page's fill count to its offset plus one, one cycle after its grant, so
the count also serves a copy that starts in the middle of a page. The streamer reads a page pair
only after both beats have been written, so run heads compete on their descriptor's timestamp
whether or not their copy has finished. Pages that a packet reserved and did not use, because part
of it left live, are given back when its last beat is read.

2.6 Prefetcher
--------------

The prefetcher holds four descriptor slots per run. It issues at most one descriptor read a cycle
over all runs, chosen a cycle ahead and offered to the bank from a register. A run is read while
its chain holds a written descriptor and fewer than four of its slots are filled or awaiting a
read. Runs with at most one such slot are served first, and among equals the lowest run. A read returns into its slot three cycles after its grant.
A refill, from the cycle in which a run's win is decided to the first cycle in which its next
descriptor stands in the compare, takes at most 6 cycles when its bank is idle, which an assertion
checks. A descriptor page is freed once every descriptor in it has been read, or when the chain
runs empty.

2.7 Streamer
------------

The streamer takes the next winner from the winner register when it issues the last read of the
packet it is sending, or at once when it is idle. It asks the second merge for a decision only
while at most two reads of the current packet remain (rule (e) of section 2.4). Each read gives one
egress beat, from one of two sources.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Read
     - Sources
     - Ready when
   * - page pair
     - two beats from a bank pair of the packet's run page
     - the fill count shows both beats written
   * - live pair
     - the first beat from the port FIFO (the live read) and the second from one store bank; a
       single last beat from the FIFO alone
     - the half copy of the pair has been granted, and no conversion of the port is pending

A packet is split into at most three stretches: beats before k from pages (a run packet whose
copy was stopped at k, or k = n when the copy is complete), then live beats, then pages again from
beat c when the packet was converted at c. A FIFO-head winner starts live. The streamer follows the
link table and frees pages at page ends only in page stretches, frees the page it stands on at the
end of a packet that has one, and gives back the pages that the packet reserved and did not use.
It packs the two beats of each read into one 256-bit egress beat.

The live beat reaches the streamer on one 128-bit path. The engine reads the FIFO in the cycle
after the live read is issued, the four ports' read data are selected by the port of that read and
registered, and the beat arrives with the store beat, whose bank read takes the same three cycles.
A live winner streams at one egress beat a cycle while its half copies are ahead of it. A pair
whose half copy is missing waits for it, and the walker, which then shares the port's read port
with the live reads, makes it, so such a stretch leaves at about half rate (section 4.5). This
happens to a placed packet that wins before its whole copy ends and was placed before its half
copy was complete.

When the egress is stalled (``tx_tready`` low for ``STALL_CYCLES`` cycles), or when the streamer
has had no credit for 8 cycles, the rest of every packet that still reads from its FIFO is copied
whole. It is copied at once when the streamer has no credit and the port has less than 19 beats of
room (``ROOM_BEATS``), unless the first merge sheds. A single refused beat does not count, because
the rest of a converted packet leaves at the copy rate. The 19 beats are those that arrive in the
25 cycles from a refused beat to the conversion's first release seen on the rx side: 1 to see the
credit out, 8 of waiting, 1 for the request, up to 3 for the engines' turn, 1 for the answer, 2 for
the first pair and 9 for the release to reach the rx side and its writes to reach the level. While
shedding, the ports drop by design, and a conversion at every refused beat would cost the egress
its rate. The streamer asks the engine of its
current live packet, and then of a FIFO-head winner that waits in the winner register, for a
conversion, and issues no live read of that port until the answer. The engine turns its live head entry into a copy entry from its next
pair c, into a new page chain that starts on the port's first page, when that page is set aside and
the unreserved pages cover the rest of the packet. It reserves them and answers with c and the page. A run winner that was taken over reads its
first pairs from pages and the rest live. When it is converted before the stream reaches its live
stretch, the stretch is copied into the new chain, and the stream takes the new chain up at the
stretch's first pair.
Otherwise it refuses, and the streamer asks again 8 cycles later while it still lacks credit. The
banks are nearly idle in a stall, so a stall never holds a FIFO while the spill has room. The
streamer reads a converted packet from its pages when ``tx_tready`` returns.

The output register holds ``tx_tvalid``, ``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser``,
and every one of them is reset. ``tx_tready`` drives its hold enable through a buffer tree, because
a registered copy would load a new beat in the cycle in which the previous one was refused. A skid
buffer of 4 beats sits behind the output register, and its pointers are computed for both values
of ``tx_tready``, which selects between them late in the cycle. The stages behind the output
register see no ``tx_tready``. Reads are issued against a credit count of 5 beats issued and not
yet accepted, which the output register and the skid buffer hold together. A read reaches the
output register four cycles after it is issued and its credit returns at the edge after
acceptance, so five credits cover the round trip and hold one beat a cycle while ``tx_tready`` is
high.

When a win is decided, at most two reads of the packet before it remain and at most five beats wait
for acceptance, so at most seven egress beats leave between a decision and the first beat of its
winner. The interface specification's ordering rule depends on this bound. The egress packet count
is updated one cycle after the last beat is accepted.

3 Memories
==========

The block holds 12 macros from the kit's abstract memories. Their figures are given in the
following table (sizes from the kit's abstracts, typical timing views only).

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 14 24

   * - Macro
     - Count
     - Words x bits
     - Size (um)
     - Clocks
     - Use
   * - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 8.36 x 33.60
     - write rx_clk, read core_clk
     - two per port FIFO, low and high half of each 128-bit beat
   * - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 16.72 x 84.00
     - core_clk
     - spill banks, 1,024 beats in 64 pages (48 run pages, 16 store pages)

The macros are instantiated only through the wrappers ``fifo_ram`` and ``spill_ram``. Their read
takes 218 ps from the clock at the typical corner. Because only a typical view exists, sign-off
derates them by 10% instead of 5%, and the budgets use 240 ps.

The larger arrays in flops are the descriptor FIFOs (4 x 32 entries of 86 bits: timestamp 64,
length 11, start address 7 and drop count 4), the prefetch
slots (``NUM_RUNS`` x 4 descriptors of 90 bits), the link table (64 x 6 bits) and the run table.

4 Bandwidth and latency budgets
===============================

4.1 Rates
---------

A port delivers one 128-bit beat per rx_clk cycle, which is 800/1,100 = 0.727 beats per core
cycle (102.4 Gb/s). A FIFO drains at one beat a cycle, so it empties faster than its port fills
it. The four ports deliver 4 x 0.727 = 2.91 beats per core cycle (409.6 Gb/s), while the egress
carries one 256-bit beat, two ingress beats, per cycle (281.6 Gb/s). Sustained overload on all
four ports must therefore end in drops.

4.2 Bank slots
--------------

The four banks give 4 slots a cycle, one a bank. The budgets below count ingress beats and
descriptors, one slot each, for one egress beat by each path, with n the packet length in ingress
beats.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path of an egress beat
     - Bank slots
     - FIFO reads
   * - live, half copy made ahead
     - 1 write, 1 read
     - 2
   * - whole copy through a run
     - 2 writes, 2 reads, 4/n for the descriptor
     - 2
   * - whole copy of a packet that had a half copy
     - 3 writes, 2 reads, 4/n for the descriptor
     - 3

Live egress at one beat a cycle takes 2 of the 4 slots a cycle. Its store reads and half-copy
writes follow the FIFO addresses, which rotate over the four banks, so each bank carries about 0.5
of them, and the other slots are left to placements, descriptors and whole copies. Egress through
runs alone would need 4 + 2h slots a cycle for h descriptors a cycle, more than the banks have,
which is why a packet still in its FIFO leaves live.

The cases that size the spill are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Slots a cycle
     - Consequence
   * - stall, four ports of back-to-back 64 B packets
     - 2.91 data writes + 2.91/4 = 0.73 descriptor writes = 3.64 of 4, no half copies
     - the spill absorbs four ports at line rate until it is full, provided copy-engine bank
       conflicts cost under 9% of the slots
   * - drain of a backlog, ports at line rate, n-beat packets
     - streamer 2, prefetcher 2/n (0.5 at 64 B), half copies, copies and descriptor writes the rest
     - the streamer has the top priority and holds one egress beat a cycle
   * - continuing overload, ports at line rate, every FIFO above ``WATERMARK``
     - streamer 2 (1 half-copy read and 1 store write for each egress beat of live packets), half
       copies of arriving packets, no placements once shedding
     - the ports drop whole packets and the egress holds one beat a cycle (section 4.5)

The streamer and the prefetcher come first at every bank, so the egress never waits for a slot of
its own. The other paths do. If an urgent head were placed whenever a run packet leaves and frees
its pages, a placed packet, older than every FIFO head, would leave next, and nearly every
departure would pass through a run at 5 to 6 slots per egress beat for 64-byte packets. The first
merge therefore sheds in continuing overload and places no head while ``tx_tready`` is high
(section 4.5).



4.3 Decision rates and refill
-----------------------------

Four ports of back-to-back 64 B packets commit 2.91/4 = 0.73 packets a cycle. The first merge
places one packet a cycle, which covers them, and serves each port at most every fourth cycle,
against the 5.5 cycles in which a port delivers a 64 B packet (section 2.3).

The second merge decides once every two cycles. At one egress beat a cycle a 64 B packet (two
egress beats) also takes two cycles, so the minimum packet can follow any packet without a bubble.
Packets under 64 bytes are dropped as runts because a one-beat packet would need a decision every
cycle, and 5.8 bank slots a cycle in a stall.

A refill takes at most 6 cycles from a run's win to its next descriptor in the compare, with the
bank idle, and one read a cycle follows. When a run wins, slot 1 moves to slot 0 at once and three
descriptors remain. They cover three decisions of two cycles each, 6 cycles, which is the refill
time. A run of back-to-back 64 B packets therefore streams from one run without a gap.

4.4 Clock budgets
-----------------

A core_clk path has 909 - 27 = 882 ps after setup uncertainty, and 882/1.05 = 840 ps of logic
after 5% OCV. That is about 25 to 30 levels of simple gates. The second merge's final compare (a
64-bit magnitude compare of every candidate pair, about 8 to 10 levels) and the one-hot select
must fit in it with no skew borrowed, because the compare is a one-cycle loop.

The spill read stage starts with 240 ps of SRAM read (218 ps plus 10%). With the banks clocked
80 ps early (section 7), (882 + 80 - 240)/1.05 = 688 ps remain for the bank select and the capture
register, against (882 - 240)/1.05 = 611 ps without the offset.

4.5 Egress rate under continuing overload
-----------------------------------------

The egress must carry one beat in every cycle in which ``tx_tready`` is high while the ports
overload it. The testbench measures it in three windows of at least 4,000 such cycles, and in the
drain of a stall backlog. The cycle model of the core (``model/egress_rate.py``) measures the same
cases with its own traffic. Every model figure below is from seed 1 unless a seed is named, and
every testbench figure is from seed 1 on commit 8194026.

4.5.1 Ranking
~~~~~~~~~~~~~

The design ranks one egress beat a cycle first, then the absorption of bursts with the bank slots
that the egress leaves, then no drop while the spill has room. The reason is the bank slots. While
every port is over ``WATERMARK``, a placed packet is older than every FIFO head, so every departure
comes from a run while a run holds a packet. If each page that a departure frees went to the next
placement, every 64 B egress beat would cost two data writes, two data reads and, in a run longer
than its prefetch slots, a descriptor write and read, which is 5 of the 4 bank slots a cycle. The
banks would then carry about 0.8 egress beats a cycle. The model measures 0.8110 (set ``room``,
case ``steady_64b``), a little more because some descriptors are written straight into the prefetch
slots. A live egress beat costs one half-copy write and one read, so live egress at one beat a cycle
delivers 2.0 of the 2.91 ingress beats a cycle that four ports at line rate offer, against about 1.6
through a full spill. More packets leave under overload when the ports drop than when the spill
keeps every packet.

4.5.2 Policy
~~~~~~~~~~~~

The RTL builds the cycle model's set ``live``:

1. Continuing overload is recognized from history. A cycle is pressed when ``tx_tready`` is low, a
   port is over ``WATERMARK``, or an egress beat is accepted while a port holds more than 64 beats
   (``SHED_MARK``). After 128 pressed cycles in a row (``SHED_CYCLES``) the first merge sheds: no
   head is placed while ``tx_tready`` is high, and a port whose FIFO is full drops whole packets,
   counted, although the spill may still have pages. Shedding ends after 8 cycles in a row that are
   not pressed (``SHED_QUIET``). ``STATUS`` shows it.
2. While shedding, heads are placed again once ``tx_tready`` has been low for two cycles in a row
   (``SHED_HOLD``), so a stall that starts in continuing overload finds the spill taking packets
   within a few cycles. A single refused cycle places nothing.
3. Urgency counts the packet that is still arriving (section 2.5).
4. The walker makes half copies of the arriving packet, and keeps them only under the drop count
   that its descriptor carries (section 2.5).
5. A whole copy takes the FIFO read port ahead of every half copy.
6. When the streamer runs out of credit, a live packet is converted at once only when its port has
   less than 19 beats of room and the first merge does not shed, and otherwise after 8 cycles
   without credit or in a stall (section 2.7). A single refused beat costs no conversion.
7. A head popped by a win does not block the compare while its next descriptor, committed but not
   yet visible in the core, is on its way. The ordering rule of the interface specification
   covers such a packet.

The following table gives each window in the model for the built set of release 1.0 (``built``)
and for the policy sets tried since, and the testbench figure of the set that was built. The sets
``shed`` and ``reach`` differ from ``live`` in points 1, 2, 5 and 6: they count no
``SHED_MARK``, shed after 256 cycles, convert at once for an urgent port and let half copies take
the read port from an urgent port's whole copy only. The one-in-twenty case is continuing 64 B
overload with ``tx_tready`` low in one cycle of every twenty, counted over the cycles in which it is
high.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Window or case
     - ``built``
     - ``room``
     - ``shed``
     - ``reach``
     - ``live``
     - Testbench
   * - 64-byte overload
     - 0.7705
     - 0.8110
     - 1.0000
     - 1.0000
     - 1.0000
     - 1.0000
   * - mixed overload
     - 0.8999
     - 0.9081
     - 1.0000
     - 1.0000
     - 1.0000
     - 0.9971
   * - one fast port
     - 0.8900
     - 0.9197
     - 0.9959
     - 0.9956
     - 0.9952
     - 0.9730
   * - one refusal in twenty
     - 0.8069
     - 0.8509
     - 0.7006
     - 0.7023
     - 1.0000
     - 0.9988
   * - drain, exact
     - 4 of 6 seeds
     - 4 of 6 seeds
     - 6 of 6 seeds
     - 6 of 6 seeds
     - 6 of 6 seeds
     - 1.0000
   * - drops with room, case M3
     - 2 of 2
     - 0 of 0
     - 1 of 1
     - 0 of 0
     - 0 of 0
     - 0 of 0

In the testbench, case M3 is test=order with the tx_tready pattern and start of seed 4 replayed.
Converting at once for an urgent port costs about five egress cycles for each refused beat in
continuing overload, where every port is urgent (design review, case L1). Half copies that take
the read port from a calm port's whole copy let a port drop in case M3. The testbench misses the
mixed window by 15 of 5,177 cycles and the one-port window by 116 of 4,295 cycles. Section 4.5.4
gives why.

4.5.3 Bursts
~~~~~~~~~~~~

A burst past the egress rate goes into the FIFOs and the spill until they are full or the overload
is shed. Four ports at line rate offer 2.91 ingress beats a cycle against the 2 that the egress
takes, so the FIFOs and the spill fill at 0.91 beats a cycle. The burst of the E2 kind starts a
1,518 B packet on every port together, followed by back-to-back 64 B packets. Its first egress beat
comes about 136 cycles after the start, once a long packet has committed, and by then the four
FIFOs hold about 380 beats. With n packets of 64 B behind each long packet, the burst lasts
(95 + 4n)/0.727 cycles and leaves 4 x (95 + 4n) - 2 x ((95 + 4n)/0.727 - 136) beats to hold,
which reaches the 512 beats of the four FIFOs at n = 24. Urgent long packets are placed (6 pages
each), so the spill takes part of the rest, and 39 pages less a reserve of 8 leave room for about
13 packets of 64 B besides three long ones. In the model the longest burst of this kind without a
drop is 26 packets of 64 B behind the long one, and a port drops from 28 (case ``e2_burst``, 11
pages free at the fullest). Shedding started 369 cycles after the burst's start in that case, because
the count started again at two cycles without an accepted beat while no port was above
``WATERMARK``. After 1,000 cycles of an egress kept busy
at 0.9 of its rate, the longest burst without a drop in the model is 8 packets of 64 B (case
``busy_e2_burst``), because the pressed count carries over from the busy period. A burst that
starts while the egress is busy and lasts longer than about 128 cycles past the first port above 64
beats is therefore shed, and the spill then takes part of it only.

The testbench runs the burst with 24 packets of 64 B, with no drop allowed (none occur, 0.9948
beats a cycle), one with 80 packets, in which every drop must be whole and counted (79 drops,
0.9953), and a burst of 16 behind 1,000 cycles of a busy egress of its own traffic (no drop). The
model carries 118 beats in 122 cycles (0.9672) in the burst of 24 from its first egress beat,
because placements and run departures share the banks with the live stream.

4.5.4 One fast port and the start of overload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port's FIFO read port serves its live stream, one ingress beat for each egress beat, so no half
copy of that port is made while it streams. Its half-copy store holds 64 beats, the half copies of
32 packets of 64 B, and a run of wins of one port longer than 32 such packets makes the egress wait
for half copies. The longest run of one port's wins is 32 in the model and 24 in the testbench
(``steady_one_port_longest_win_run``).

The testbench loses most of the 116 cycles of the one-port window in its first 400 cycles. Until
the three long packets commit, the fast port alone offers 0.36 egress beats a cycle, so the first
cycles of the window carry no overload. Then urgent long packets are placed before shedding starts,
win while their whole copies run, and are taken over. A long packet that was placed while its half
copy was being made streams its last pairs at about half rate, because the walker then shares the
port's read port with the live reads. In the mixed window the 15 lost cycles come at the start of
shedding, from run winners taken over with their whole copies unfinished (about 2 cycles each) and
one pair that waits for its half copy. Both windows therefore miss one beat a cycle, and the misses
stand in the sign-off's list of open items.

A long packet that is the oldest packet in the block when it commits wins about six cycles later.
With half copies made while it arrives, its pairs are ready when it wins, and it leaves at one beat
a cycle (test=late_commit: 48 beats in 48 cycles, ``oldest_long_egress_beats_per_cycle`` 1.0000),
unless its half copy was discarded by a drop on its port.

5 Clocks, modes and resets
==========================

5.1 Clocks and modes
--------------------

The three clocks are asynchronous to one another in functional mode. Their sources and limits are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 28 18 18 12 12

   * - Clock
     - Source edge
     - Functional period
     - Setup / hold uncertainty
     - Insertion limit
     - Shift period
   * - core_clk
     - south edge, southwest corner
     - 909 ps (1.1 GHz)
     - 27 / 8 ps
     - 350 ps
     - 10 ns
   * - rx_clk
     - west edge, middle
     - 1,250 ps (800 MHz)
     - 35 / 8 ps
     - 300 ps
     - 10 ns
   * - hclk
     - north edge, middle
     - 2,500 ps (400 MHz)
     - 75 / 8 ps
     - 300 ps
     - 10 ns

Two modes are signed off. ``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both
at 1 and runs every clock at 10 ns with the same uncertainties. Setup is signed off at SS with 5%
OCV, and hold at SS and at FF (0.77 V, 0 C), in both modes.

5.2 Resets
----------

Each clock has its own active-low reset, and no flop has an asynchronous reset because no ASAP7
scan flop has one. ``core_rst_n`` and ``rx_rst_n`` each pass through a two-flop reset synchronizer
in their own domain, which applies assertion as well as release two edges after the pin changes.
No flop except the synchronizer's first stage sees the raw pin, so an assertion close to a commit
edge cannot corrupt the pointers that must survive an rx reset. ``hresetn`` is released on an hclk
edge by the AHB fabric, and every hclk flop takes it directly as a synchronous reset, timed as an
input. The AHB slave can therefore serve a transfer in the first cycle after it. Every clock-gate
enable is ORed with its domain's reset, so gated registers take the reset too.

The interface specification requires every reset to stay low for at least 40 ns with all three
clocks running, which is 16 hclk, 32 rx_clk and 44 core_clk cycles. The logic needs less. The
shortest length that clears every synchronizer, pipeline and handshake behind each reset is given
in the following table, and each lies within the 40 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Set by
   * - ``hresetn``
     - 3 hclk cycles (7.5 ns)
     - The request lines of the configuration and snapshot handshakes fall at the first reset
       edge. The core and rx sides see them low and drop their acknowledges within 5 ns, so the
       hclk side leaves reset with every handshake idle.
   * - ``core_rst_n``
     - 14 core_clk cycles (12.7 ns)
     - The reset synchronizer (two edges), the flush handshake of the port FIFOs (about 9.5 ns from
       the pin to the acknowledge seen in the core), and the synchronizer that shows the core reset
       in hclk, so that the configuration is sent again.
   * - ``rx_rst_n``
     - 12 rx_clk cycles (15 ns)
     - The reset synchronizer (two edges), then the ingress ports, the rx counters and the rx side
       of the snapshot handshake.

The internal effect of each reset alone is given in the following table. The interface
specification gives what is seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect inside the block
   * - ``rx_rst_n``
     - Each ingress port moves its working write pointer back to the committed one. After every
       release, power-up included, it discards beats up to and including the first ``tlast`` and
       counts them as one drop. The committed FIFO pointers survive, because only the flush
       handshake of a core reset clears them, so committed packets leave normally. The rx counters
       are cleared, and the rx side of the snapshot handshake drops its acknowledge. A live stream
       from the FIFO goes on, because the committed beats it reads and their half copies in the
       store survive.
   * - ``core_rst_n``
     - Spill, run manager, merges, prefetcher, copy engines and streamer are cleared and
       ``tx_tvalid`` falls, so a live stream stops at once and the stores count as empty. The
       rx side of each port FIFO sees the core reset through a synchronizer, rolls back any packet
       in progress, empties the FIFO (write pointers to 0, descriptor FIFO empty) and takes no new
       packet until it has seen the release. The core side treats the FIFO as empty until it has
       seen the rx acknowledge rise and then fall. The core holds the default configuration during
       the reset, and the hclk side, which sees the core reset through a synchronizer, sends the
       current configuration again after it. The egress counter is cleared. The capture writer
       shares this reset.
   * - ``hresetn``
     - The registers return to their defaults, the snapshot copies and BUSY read 0, and the default
       configuration is sent to the core again. Traffic and the core and rx counters go on.

The configuration and snapshot crossings use four-phase (return-to-zero) request and acknowledge
handshakes, and each end is reset by its own domain only. A reset drives its end's line to the idle
level, 0, and a new word or capture starts only when both lines are low, so no reset can be taken
for a request or an answer. The core reset is carried into hclk by a synchronizer, so that the
configuration is sent again after it, and a reset of the hclk end sends the defaults. No port
accepts a transfer while the logic behind it is in reset.

6 Clock-domain crossings
========================

Crossings pass only through the port FIFOs and through synchronized handshakes. Every crossing path
is bounded by ``set_max_delay`` of 0.9 ns without clock latency, with ``set_false_path -hold``. The
bound is just under the shortest period (909 ps). It keeps the bits of a Gray pointer within one
destination period of one another, so the synchronized value is always the old or the new pointer,
and a held data word settles before its qualifier, which passes two synchronizer flops. Hold has
no meaning between asynchronous clocks, and the synchronizers deal with metastability.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Crossing
     - Direction
     - Method
   * - FIFO data beats
     - rx_clk to core_clk
     - two-clock macros, read below the synchronized committed pointer, and by the walker below
       the crossed written pointer
   * - written pointer and drop count (8 + 4 bits)
     - rx_clk to core_clk
     - two-phase handshake, request and acknowledge toggles through two-flop synchronizers, the
       word held from its launch until the acknowledge returns; a word is launched only when it
       differs from the last one
   * - descriptor words (timestamp, length, start address, drop count)
     - rx_clk to core_clk
     - flop FIFO, read into the head, next and walker registers only when qualified by the
       synchronized descriptor write pointer
   * - committed descriptor write pointer
     - rx_clk to core_clk
     - 6-bit Gray code, two-flop synchronizer per bit
   * - committed data write pointer
     - rx_clk to core_clk
     - 8-bit Gray code, two-flop synchronizer per bit, for the FIFO level
   * - release pointer
     - core_clk to rx_clk
     - 7-bit Gray count of released pairs, two-flop synchronizer per bit; the rx side sees the
       release rounded down to a pair boundary
   * - descriptor free pointer
     - core_clk to rx_clk
     - 6-bit Gray code, two-flop synchronizer per bit; the older of the head and the half-copy
       walker
   * - FIFO flush and acknowledge
     - core_clk and rx_clk
     - level handshake, two-flop synchronizers
   * - configuration (24 bits)
     - hclk to core_clk
     - four-phase handshake, word held stable from the request until the next word starts
   * - snapshot request and answer
     - hclk to core_clk and rx_clk, and back
     - four-phase handshakes, captured words (60 bits core, 384 bits rx) held stable until the
       next capture
   * - core reset
     - core_clk to hclk
     - two-flop synchronizer without reset, so that the configuration is sent again
   * - ``core_rst_n``, ``rx_rst_n``
     - pins to their domains
     - reset synchronizer, first stage only

The synchronizers of the port FIFO have no reset. In particular an rx reset does not clear the
chain that shows a core reset in rx_clk, so a flush is never missed. The rx end of the written
pointer handshake and the drop count are cleared by the flush only, so an rx reset steps the count
like a drop, and the core takes no word until its FIFO is ready after a core reset. Descriptor entries, the head
register's fields and the held words of the handshakes have no reset either, because a pointer or a
request qualifies every use of them. The rx domain uses no configuration field (the watermark is
compared with the core-side FIFO level), so the configuration crosses to core_clk only.

The latencies of the port FIFO crossings are given in the following table. Figures in parentheses
apply when a synchronizer resolves one edge late.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Event
     - Latency
   * - last beat to head
     - The last beat is sampled at rx_clk edge 0, the Gray pointers change at edge 1, and
       ``head_valid`` rises 4 (5) core_clk edges later. The FIFO level follows the commit with the
       same delay, and a pop lowers it one edge later.
   * - read to room
     - Space freed by a read is seen as room 1 core_clk edge and 3 (4) rx_clk edges later.
   * - write to written level
     - A word launched at an rx_clk edge is loaded 3 (4) core_clk edges later, and the next word
       can launch 3 (4) rx_clk edges after the load, so the written pointer in the core trails the
       rx side by at most about 10 ns. The walker does not depend on whether a word or a
       descriptor arrives first, because each descriptor carries its own drop count.
   * - core reset, assertion
     - The core reset follows the pin by 2 core_clk edges and reaches the rx side as the flush
       2 (3) rx_clk edges later. The rx pointers are cleared at the next edge and the acknowledge
       rises one edge after that. The core sees it 2 (3) core_clk edges later, about 9.5 ns after
       the pin falls.
   * - core reset, release
     - The flush ends 2 (3) rx_clk edges after the core reset, and a packet whose first beat is
       sampled at that edge is accepted. The acknowledge falls one edge later, the core sees it
       2 (3) core_clk edges later, marks the FIFO ready at the next edge and shows its first head
       one edge after that, 4.5 to 6.4 ns after the core reset ends.

7 Clock tree schedule
=====================

7.1 Skew relations
------------------

Consider a path launched by a register whose clock arrives at time a and captured by one whose clock
arrives at b, with s = b - a. The capture edge comes s later, so the longest path may take the
period plus s, less setup time and uncertainty. The shortest path must take longer than the hold
time plus s. A later capture clock (positive s) lends time to the stage it ends and takes the same
time from that stage's hold margin. An earlier capture clock (negative s) takes time from the stage
and adds hold margin. These are the two cases that the lecture *VLSI Digital Circuits, Lecture 15:
Timing Issues* treats in its sections *Positive Clock Skew* and *Negative Clock Skew*. Delaying a
register's clock lends time to the paths into it and takes the same time from the paths out of
it, so around a loop the offsets sum to zero and nothing is gained.

7.2 Schedule
------------

The core_clk tree is built from SLVT BUFx12 buffers to written latency targets. Unscheduled sinks,
the FIFO macros' read clocks included, share one target L0 and stay within 80 ps of one another.
L0 is measured at SS on the routed layout with the sign-off parasitics, which give the vias their
resistance, and is given back to the flow (291 ps). An extraction without via resistance reads the
same tree about a third faster, and an LVT tree exceeded the insertion limit by 38 ps. The
scheduled groups are found by instance name. Offsets are built from buffer delay, which at FF is
about two thirds of its SS value, so every target is written for both corners from the same tree.
The FF offsets are the SS offsets scaled by k, the measured ratio of L0 at FF to L0 at SS. Each
group must measure within 15 ps of its target at both corners. The spill macros are scheduled
80 ps before L0, the prefetch registers 40 ps before it, and the merge and port registers at L0.

The targets and the latencies measured by ``check-clocks`` on the layout and parasitics of the
whole sign-off run signoff_6 are given in the following tables, one for each corner. The spread is
the latest sink's arrival less the earliest one's within the group. The SS table gives L0 = 305.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 11 11 30

   * - Group (SS)
     - Sinks
     - Target
     - Mean
     - Spread
     - Path served
   * - spill macros
     - 4 clock pins of ``u_spill/u_bank*``
     - 225.7
     - 216.1
     - 6.5
     - bank reads into the read data and prefetch registers
   * - prefetch registers
     - 2,313 flops of ``u_prefetch``
     - 265.7
     - 254.9
     - 59.4
     - descriptor capture from the banks, and the slots into the merge compare
   * - merge registers
     - 1,025 flops of ``u_merge2``
     - 305.7
     - 302.9
     - 25.5
     - the final compare and winner register, a one-cycle loop with no offset
   * - port registers
     - 368 flops on core_clk port paths
     - 305.7
     - 306.7
     - 20.8
     - the egress output and ``tx_tready`` input budgets
   * - L0, unscheduled
     - 9,236 other core_clk sinks, the FIFO macros' read clocks among them
     - 305.7
     - 305.7
     - 58.1
     - every other path, the live beat's path included

The FF table is given below, with L0(FF) = 203.0 ps and k = 0.664.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 11 11 30

   * - Group (FF)
     - Sinks
     - Target
     - Mean
     - Spread
     - Path served
   * - spill macros
     - as at SS
     - 149.9
     - 142.8
     - 5.7
     - as at SS
   * - prefetch registers
     - as at SS
     - 176.4
     - 166.4
     - 53.7
     - as at SS
   * - merge registers
     - as at SS
     - 203.0
     - 203.9
     - 26.2
     - as at SS
   * - port registers
     - as at SS
     - 203.0
     - 206.8
     - 23.0
     - as at SS
   * - L0, unscheduled
     - as at SS
     - 203.0
     - 203.0
     - 42.4
     - as at SS

Every group mean lies within 15 ps of its target at both corners (10.8 ps at most), and the
unscheduled sinks spread by at most 80 ps. The core_clk port registers lie within 11.0 ps of their
mean at SS and 11.9 ps at FF. The rx_clk port registers (840 flops) lie within 3.6 ps at SS and 4.9
ps at FF, and the hclk port registers (517 flops) within 15.0 ps and 5.7 ps.

The registers of the live beat's path, the copy engines' live read and the streamer's
``live_beat`` register, stay with the unscheduled sinks at L0. The path starts at the FIFO macros'
read clocks, which are at L0 too, and ends at the egress output register, a port register at L0,
so an offset would lend time to one half of the path only by taking it from the other; at placement
the half into ``live_beat`` had 152.5 ps of slack and the half out of it 229.4 ps.

The rx_clk and hclk port registers are also held within 30 ps of their mean, with insertion delay
at most 300 ps.

7.3 Paths served
----------------

Each offset is set for the path it serves, and its cost is paid by the paths on the other side of
the group. The relations of section 7.1 give the effect of each offset, listed below for SS. At FF
each figure is scaled by k.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Group
     - Setup
     - Hold
   * - spill macros
     - Bank reads gain 80 ps into the read data registers at L0 and 40 ps into the prefetch
       registers. Addresses, write data and enables into the banks lose 80 ps, so they start at
       registers placed in the bank pair's channel, beside the pins.
     - Bank outputs need 80 ps more minimum delay into L0 registers at SS, and about 40 ps at FF.
       Inputs into the banks gain the same hold margin, which helps the macros' input hold
       requirement.
   * - prefetch registers
     - Descriptor capture from the banks gains 40 ps, and paths from the slots to the merge compare
       gain 40 ps. Paths into the slots from L0 registers, such as the slot shift after a win, lose
       40 ps and are kept short.
     - Prefetch-to-merge paths and scan hops out of the prefetch flops need 40 ps more minimum
       delay at SS and about 20 ps at FF. The buffers this takes count against the 8% hold-buffer
       area limit.
   * - merge registers
     - The final compare and winner register form a one-cycle loop, which gains nothing from skew.
       The compare is timed to fit 840 ps with no offset, because the FIFO head registers that feed
       it sit at L0.
     - No change.
   * - port registers
     - The egress output budget (410 ps) and the ``tx_tready`` input budget (455 ps) count from the
       mean arrival at these registers, so any spread comes straight out of them.
     - No change.

The FIFO macros' read clocks stay with the unscheduled sinks at L0, so their output paths do not
become hold work at FF. With L0 at 305.7 ps the latest core_clk sink arrives at 339.1 ps at SS,
inside the 350 ps insertion limit by 10.9 ps.

8 Floorplan
===========

8.1 Outline
-----------

The die is a 3:2 rectangle, long side east-west, sized from the synthesized netlist at each
floorplan run for 53% starting utilization. The occupied area A is the standard-cell area, plus the
area that the scan flops add over the plain flops they replace, plus the macro area. The core keeps
a margin of 2.16 um on every side, so the die height h solves (1.5 h - 4.32)(h - 4.32) = A/0.53. The
height is rounded up to a multiple of 2.16 um and the width to the 0.432 um placement grid. The
macros take 4 x 1,404.5 + 8 x 280.9 = 7,865 um2.

The floorplan of the synthesized netlist of commit 26e9faa (79,737 cells) gives the figures in the
following table. This outline is kept from the RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - standard cells, as synthesized
     - 13,751 um2
   * - added by scan flops
     - 1,910 um2
   * - macros
     - 7,865 um2
   * - die
     - 265.68 x 177.12 um
   * - core
     - 261.36 x 172.80 um
   * - starting utilization
     - 52.1%

Data flows west to east.

8.2 Placement
-------------

The floorplan places the macros, their halos and blockages, and the pins. The standard cells have
no regions and are spread by the global placer. Only M5 and the layers above cross a macro, and
every macro keeps orientation R0 or MY. The kit's macros have all their pins on the west edge in
R0, so each pair faces a shared channel, MY on its west side and R0 on its east side. The macros
are placed as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Object
     - Place
     - Orientation
   * - FIFO macros of ports 0 and 1
     - flush with the north core edge, port 0 west of port 1, each port one facing pair
     - low half MY, high half R0
   * - FIFO macros of ports 2 and 3
     - flush with the south core edge, port 2 below port 0 and port 3 below port 1, each port one
       facing pair
     - low half MY, high half R0
   * - spill banks 0 and 1
     - first facing pair, flush with the south edge
     - bank 0 MY, bank 1 R0
   * - spill banks 2 and 3
     - second facing pair, back to back with the first, flush with the south and east edges
     - bank 2 MY, bank 3 R0

Every macro has a halo of 1 um. A channel is the 14 um that a row needs to get a tap cell, plus
0.5 um and a halo on each side, rounded up to whole sites, which gives 16.5 um. Each channel holds
the registers that drive and capture the pins around it, so the macro paths stay short. A gap
narrower than 14 um between a macro's halo and its neighbour or the core edge would get rows
without tap cells, so it is closed by a placement blockage.

A channel-wide column at the west edge is left for the ingress ports. A FIFO pair is
8.36 + 16.5 + 8.36 = 33.2 um wide, and the two columns of pairs stand back to back behind the
ingress column, so the FIFO region ends 16.5 + 2 x 33.2 = 83.0 um from the core's west edge. The
north and south rows are 33.6 um tall. The spill banks form a block of
4 x 16.72 + 2 x 16.5 = 99.9 um by 84 um at the southeast corner. The floorplan script stops when
this block reaches west of the core's middle or leaves less than 14 um between it and the FIFO
region. The prefetcher, second merge and streamer are expected above and beside the banks, where
their pins are.

8.3 Pins
--------

The pins are placed by interface, spread evenly over a span of one edge and centred on a routing
track. West and east pins are on M4, north and south pins on M5. The spans are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 50 10 26

   * - Edge
     - Ports, in order
     - Pins
     - Span
   * - west
     - ``rx0_*`` to ``rx3_*`` from north to south, each port in a quarter of the span in the order
       ``tvalid``, ``tdata[0..127]``, ``tkeep[0..15]``, ``tlast``, ``tuser[0..63]``, with
       ``rx_clk`` and ``rx_rst_n`` at the middle, between ports 1 and 2
     - 842
     - full core height
   * - east
     - ``tx_tvalid``, ``tx_tlast``, ``tx_tkeep``, ``tx_tdata``, ``tx_tuser`` from north to south,
       with ``tx_tready`` in the middle of the list
     - 357
     - from 1 um above the spill banks to the top of the core
   * - north
     - AHB inputs (``hresetn``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``) west of
       ``hclk``, which sits at the middle of the die, and the outputs (``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``) east of it
     - 95
     - centred on the die, from 1 um east of the FIFO region to the same distance from the east
       end
   * - south
     - ``core_clk`` and ``core_rst_n`` at the southwest corner, below the ingress column, and
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` from 1 um east of the FIFO region to
       the middle of the core
     - 36
     - west half

In the first floorplan the west pins stand about 0.195 um apart, and the east pins about 0.22 um.
The core_clk pin lies at the west end of the south edge, and the spill banks, merges and egress,
which carry most of its load, lie east of it.

The registers behind each 10 um stretch of port pins are placed in a box beside those pins, so
that every port path is one short wire. In the first legalized placement the egress output
registers stood 7.8 um from their pins on average (15.5 um at most), and the ingress input
registers 7.7 um (16.5 um at most). The AHB inputs reach their registers only through the address
decode, so they have no box.

9 Power grid
============

9.1 Structure
-------------

The grid is built from the layers listed below. Signals route on M1 to M7, so the M7 straps share
that layer with signal wires, and M8 and M9 carry supply only. The block's supply pins are its M8
and M9 straps. The pitch is that of one net, and the other net's strap stands beside it.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps as in the kit
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps as in the kit
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps
   * - M8
     - horizontal
     - 1.8
     - 5.6
     - straps and supply pins
   * - M9
     - vertical
     - 1.8
     - 5.6
     - straps and supply pins
   * - M5 over macros
     - vertical
     - 0.12
     - 2.7
     - macro grid on each macro's M4 supply pins, joined to M6, with a 0.5 um halo

The via arrays between M6 and M7 and between M8 and M9 use cut pitches of 0.08 and 0.114 um,
because the default arrays place their cuts closer than the design rules allow. A grid that ends
on M6 gives about 7% of drop on this kit with feed points 50 um apart, as the design review found,
which is why the M7 to M9 levels exist. Their widths and pitches are derived from the 3% budget
below. M8 and M9 straps stay under 1.805 um, above which a via needs two cuts, and stand 1.0 um
apart, the spacing that the rules ask of wires wider than 1 um.

9.2 Static drop estimate
------------------------

The limit is 3% per rail, 18.9 mV of the 0.63 V SS supply. The load is taken as about 50 mW,
12 mW of it in the spill banks (3.0 mW each), 12 mW in the FIFO macros (1.5 mW each) and the rest
in the standard cells, which is 79 mA per rail. The banks draw 3.4 uA/um2, and this density J is
assumed over the whole core. The chip grid is assumed to feed each rail at points 50 um apart, one
for each bump.

M8 and M9 spread the current of each feed point like a sheet. Straps of width w at pitch p on a
layer of 0.4 ohm per square form a sheet of 0.4 p/w, which is 1.24 ohm per square for 1.8 um straps
every 5.6 um. Around a feed point of radius r, in a cell of radius R = 50/sqrt(pi) = 28 um, a
uniformly loaded sheet of resistance Rs drops Rs J R^2/2 (ln(R/r) - 1/2). The lower straps are
treated as lines fed by the straps above them. The drops of the levels add, and are estimated in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Level
     - Model
     - Drop (mV)
   * - M8 and M9
     - sheet of 1.24 ohm per square, r = 0.9 um, R = 28 um
     - 5.1
   * - M7
     - 0.544 um straps every 5.4 um, fed by M8 straps 5.6 um apart
     - 0.1
   * - M6
     - kit straps, fed by M7 straps 5.4 um apart
     - 0.1
   * - M5 and rails
     - kit straps and rails
     - 0.4
   * - vias
     - stacks from M9 to the rails
     - about 1
   * - total
     -
     - about 6.7 (1.1%)

The estimate leaves 1.8 times its figure for local crowding, such as the FIFO macros, whose 1.5 mW
over 281 um2 is 2.5 times the bank density and is fed through their own M5 grids. These figures
are estimates. They rest on estimated power, the requirements' figures for the macros and an
assumed cell power until the sustained workload gives the activity, and on abstract macro views.

Sign-off measures the drop at its own workload (105.8 mW at TT, 0.7 V, on signoff_6), with the
chip grid's feed points given as 15 points on the M9 straps of each rail at the bumps' places. The
macros' views give each register file 5.3 mW and each spill bank 3.2 mW, where the requirements
estimate 1.5 and 3.0 mW. A first grid of 1.6 um straps every 8 um on M8 and M9 and M7 every
10.8 um measured 3.30% on VDD and 3.46% on VSS, peaking at the west FIFO columns, above the limit.
The grid above measured 1.90% and 2.03% on signoff_3, and 2.15% and 2.48% on signoff_6 with the
two-source egress path. In a chip hierarchy the 3% is this level's share, and the drop of the chip
grid adds to it.

10 Scan and clock gating
========================

The design has full scan with 16 chains. Each chain lies within one clock domain. The chains are
shared out among the domains by flop count, at least one each, which gives 7 chains of 1,621
flops in core_clk, 8 of 1,479 or 1,480 in rx_clk and 1 of 543 in hclk (23,723 flops). The chains are stitched by location after the
first global placement, with ``scan_in[i]`` and ``scan_out[i]`` for chain i. Each chain starts
and ends on the flop of its domain nearest its scan pins, and its last flop drives the pin through
a buffer placed beside it, so the pin's wire loads no functional output. No chain ends on the
first stage of a synchronizer, because that flop must drive nothing but the second stage. The RTL
declares the scan ports and ties ``scan_out`` low until the chains are stitched.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``, with the test enable on
``test_mode``. The descriptor FIFO entries, prefetch slots, skid buffer entries, configuration and
snapshot registers and counters are gated. A gate in front of registers with a reset has its enable
ORed with the domain's reset, so that they take the reset. Registers that hold data without a
reset, such as descriptor entries and the held words of the handshakes, are clocked only by their
load. The second-merge registers and the port registers are not gated, because they belong to
scheduled groups or port budgets.

The timer passes no clock edge through a gate whose test enable is held at 1, which would leave the
gated flops untimed in shift mode. The shift mode's constraints therefore hold ``scan_en`` at 1 and
leave ``test_mode`` free, in sign-off as in the flow. An open gate delays the clock as an enabled
one does, so the shift paths behind the gates are timed alike. The flow's own constraints leave
both controls free, so that shift paths are repaired for hold. SRAMs, clock gates and synchronizers are
instantiated only through their wrappers (``fifo_ram``, ``spill_ram``, ``clock_gate``,
``sync_bits``, ``reset_sync``).

11 Sign-off
===========

The level is signed off flat by the sign-off command with the configuration in ``signoff/``, whose
limits are locked. The level has no partition, so flat timing across a hierarchy does not apply.
The project's own scripts measure what the command does not, and each is run by a make target, as
listed below. Each miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Measures
   * - ``check-floorplan``
     - outline, starting utilization, macro slots and keep-outs, pin sides, routing layers, chains
   * - ``check-clocks``
     - insertion delay of each clock, skew among unscheduled core_clk sinks, each scheduled group
       against its SS and FF target, port-register spread, on the sign-off run's parasitics
   * - ``check-cells``
     - hold-buffer area against 8% of the standard-cell area, SLVT share against 25% of the cells
   * - ``scan-sim``
     - traces the 16 chains of a netlist and shifts a marker and random bits through each
   * - ``reset-sim``
     - four-state simulation from an unknown start in which no control output is unknown after
       reset, on the RTL or a netlist

The targets and their measured values are given in the following table. Timing and drop come from
the whole sign-off run signoff_6 (commit c8f39b8, whose RTL is that of 26e9faa), the clock figures
from ``check-clocks`` on its layout.

.. list-table::
   :header-rows: 1
   :widths: 50 26 24

   * - Target
     - Limit
     - Measured
   * - setup, both modes, SS with 5% OCV
     - slack of 0 or more
     - +41.2 ps (func), +280.9 ps (shift)
   * - hold, both modes, SS and FF
     - slack of 0 or more
     - +7.3 ps (FF), +27.1 ps (SS)
   * - core_clk insertion delay
     - 350 ps at most
     - 339.1 ps (SS)
   * - rx_clk and hclk insertion delay
     - 300 ps at most
     - 258.4 and 123.9 ps (SS)
   * - skew among unscheduled core_clk sinks
     - 80 ps at most
     - 58.1 ps (SS), 42.4 ps (FF)
   * - each scheduled group against its target, SS and FF
     - within 15 ps
     - 10.8 ps at most (prefetch, SS)
   * - port registers of each clock against their mean
     - within 30 ps
     - 15.0 ps at most (hclk, SS)
   * - hold-buffer area
     - under 8% of cell area
     - 5.85%
   * - SLVT cells
     - 25% at most
     - 5.12%
   * - starting utilization and outline
     - 53%, 3:2, long side east-west
     - 52.1%, die 265.68 x 177.12 um
   * - signal routing layers
     - M1 to M7
     - M2 to M7 used, 0 router violations
   * - static IR drop per rail
     - 3% at most
     - 2.15% (VDD), 2.48% (VSS)
   * - ``egress_beats_per_cycle`` in the sustained workload
     - 1
     - 1.000
   * - the three overload windows of section 4.5
     - 1 each
     - 0.730, 0.908, 0.855 (open)
