=====================================
Okavango-MB interface specification
=====================================

1 Design
========

Okavango-MB takes packets from four 100G ingress ports and sends them on one egress stream in the
order of their timestamps. Each ingress port is a 128-bit AXI4-Stream slave on rx_clk without
TREADY, so the block cannot stall the MAC and drops whole packets when a port's FIFO has no room.
The egress is a 256-bit AXI4-Stream master on core_clk. An AHB-Lite slave on hclk holds the
configuration, a status word and the counters, which are read through snapshots.

This document gives what is seen at the ports and registers. The Okavango-MB specification
describes how the block is built.

2 Ports
=======

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Input and output
delays count from the mean clock arrival at the port registers of the clock named.

2.1 Ingress
-----------

The four ingress ports share rx_clk and are listed once with p = 0 to 3. They sit on the west edge
in the MAC's pin order, port 0 to the north.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``rxp_tvalid``
     - in
     - 1
     - a beat is present, sampled at every rx_clk edge
   * - ``rxp_tdata``
     - in
     - 128
     - packet bytes, byte i of the beat in bits 8i+7 to 8i
   * - ``rxp_tkeep``
     - in
     - 16
     - byte enables, read on the last beat only
   * - ``rxp_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``rxp_tuser``
     - in
     - 64
     - timestamp, read on the first beat only

All ``rxp_*`` inputs have an input delay of 0 to 500 ps against rx_clk.

2.2 Egress
----------

The egress sits on the east edge and runs on core_clk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``tx_tvalid``
     - out
     - 1
     - a beat is offered
   * - ``tx_tready``
     - in
     - 1
     - the capture writer takes the beat
   * - ``tx_tdata``
     - out
     - 256
     - two ingress beats, see section 4.2
   * - ``tx_tkeep``
     - out
     - 32
     - byte enables
   * - ``tx_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``tx_tuser``
     - out
     - 66
     - timestamp in bits 63:0 and source port in bits 65:64, on the first beat

The outputs have an output delay of 0 to 410 ps and ``tx_tready`` an input delay of 0 to 455 ps,
both against core_clk. Every output comes straight from a register.

2.3 AHB-Lite
------------

The AHB-Lite slave sits on the north edge and runs on hclk.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type, a transfer is taken when bit 1 is set
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ignored, every access acts on the whole word
   * - ``ahb_hburst``
     - in
     - 3
     - ignored, each beat is a single transfer
   * - ``ahb_hprot``
     - in
     - 4
     - ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - always 1 (no wait states)
   * - ``ahb_hrdata``
     - out
     - 32
     - read data, defined in the data phase of a read
   * - ``ahb_hresp``
     - out
     - 1
     - always 0 (OKAY)

The inputs have an input delay of 0 to 1,250 ps and the outputs an output delay of 0 to 1,375 ps,
both against hclk.

2.4 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. ``rx_clk`` and ``rx_rst_n`` sit on the west edge,
``hclk`` and ``hresetn`` on the north edge, and the others on the west half of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Bits
     - Function
   * - ``core_clk``
     - in
     - 1
     - 1.1 GHz (909 ps), 10 ns in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, may be asserted and released at any time
   * - ``rx_clk``
     - in
     - 1
     - 800 MHz (1,250 ps), 10 ns in shift mode
   * - ``rx_rst_n``
     - in
     - 1
     - ingress reset, active low, may be asserted and released at any time
   * - ``hclk``
     - in
     - 1
     - 400 MHz (2,500 ps), 10 ns in shift mode
   * - ``hresetn``
     - in
     - 1
     - AHB reset, active low, released on an hclk edge, timed as an AHB input
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - one input per scan chain
   * - ``scan_out``
     - out
     - 16
     - one output per scan chain, unspecified in functional mode

The three clocks are asynchronous to one another. In shift mode ``scan_en`` and ``test_mode`` are
1, every clock runs at 10 ns and the scan ports have 0 to 3,000 ps of input and output delay.

3 Ingress packets
=================

3.1 Format
----------

A packet is a sequence of beats with ``rxp_tvalid`` high, ending with a beat that has
``rxp_tlast`` high. Cycles with ``rxp_tvalid`` low may fall between beats and are ignored. The beat
after a last beat is the first beat of the next packet, and its ``rxp_tuser`` is the packet's
timestamp.

Every beat but the last carries 16 bytes. The last beat carries 1 to 16 bytes, and its
``rxp_tkeep`` must have that many ones, contiguous from bit 0. The byte length of a packet of n
beats is L = 16 (n - 1) + (number of ones in the last ``rxp_tkeep``). Other ``rxp_tkeep``
patterns are outside this specification.

The timestamps of each port must rise strictly from packet to packet. A MAC that stamps at 1 ns or
finer meets this, because a 64-byte packet takes 6.72 ns on a 100G line. Packets of one port with
equal timestamps may leave in either order.

A port whose timestamps fall (a MAC that steps its time counter back) loses the ordering guarantee
of section 5 between its own packets and those of every other port, from the first packet whose
timestamp is lower than the one before it until the block has sent every packet that it had
received by then. Its packets are still delivered once and intact, in the order in which they
arrived, and counted. The other ports keep the ordering rule among themselves. Each fall can open
a run in the spill, and a run whose last packet is older than an earlier packet of its port still
in the spill takes no later packet until it empties. When ``NUM_RUNS`` (6) runs are open and none
can take a packet, the packet waits at its FIFO head until a run empties.

3.2 Admission
-------------

Each packet that a port samples, while neither its rx domain nor the core is in reset, gets one of
the outcomes in the following table. A dropped packet is dropped whole and never appears on the
egress. The data FIFO holds 128 beats and the descriptor FIFO 32 packets.

.. list-table::
   :header-rows: 1
   :widths: 46 28 26

   * - Condition
     - Outcome
     - Counter
   * - a 97th beat arrives, with or without ``rxp_tlast`` (L > 1,536)
     - dropped at beat 97, later beats discarded up to and including ``rxp_tlast``
     - ``PORTp_DROPS``
   * - at a beat other than the last, the descriptor FIFO is full (first beat only) or the data
       FIFO is full
     - dropped at that beat, later beats discarded up to and including ``rxp_tlast``
     - ``PORTp_DROPS``
   * - the packet found room at every beat before its last and ends at beat 1 to 3, or at beat 4
       with fewer than 16 ones in ``rxp_tkeep`` (L < 64)
     - dropped at its last beat as a runt
     - ``PORTp_RUNTS``
   * - 64 <= L <= 1,536, and the data FIFO has room at the last beat too
     - committed at its last beat
     - ``PORTp_PACKETS``
   * - 64 <= L <= 1,536, and the data FIFO is full at the last beat
     - dropped at its last beat
     - ``PORTp_DROPS``

The rows are checked beat by beat, and the first that applies decides. A packet dropped for lack of
room therefore counts as a drop whatever its length, and only a packet that found room up to its
last beat is classified by length. At the last beat the runt test comes before the room test, and a
one-beat packet is always a runt. The descriptor FIFO is checked at the first beat only, because
only the core frees its entries.

Whether a FIFO has room depends on how far the core has read it, which the rx side sees through a
synchronizer 1 core_clk edge and 3 or 4 rx_clk edges late, so a testbench cannot predict each drop.
It can check that every packet is counted once as section 3.3 states, that no committed packet is
lost outside a core reset, and that during a stall of four ports of back-to-back 64-byte packets no
port drops until the spill is full.

With ``WATERMARK`` in the range of section 6.2, a port can drop while the spill has free pages
above its placement reserve of 8 pages only in continuing overload with ``tx_tready`` high. The
core measures the offer of the ports against the egress: in every cycle, ``tx_tready``
high or low, it adds every beat that arrived at a port, dropped or not, and takes off two, the
ingress beats of one egress beat, with the count held between 0 and 255. The count therefore rises
only while the ports offer more than the egress carries at one beat a cycle. A cycle is pressed
while that count exceeds 64 beats. While the core sheds, a cycle also counts as pressed when a port
holds more than 64 beats and ``tx_tready`` is low, a port holds more than ``WATERMARK`` beats or an
egress beat leaves, where a port's beats include those of the packet still arriving, because a full
FIFO accepts only what the egress takes from it. A cycle of a stall, once ``tx_tready`` has been
low for ``STALL_CYCLES`` cycles, is not pressed. After 128 pressed cycles in a row it sheds: it
moves no packet into the spill while ``tx_tready`` is high, so that the egress keeps one beat a
cycle, and a full FIFO then drops whole packets as it would without a spill. ``STATUS`` bit 1
(``SHEDDING``) shows this state. The core moves packets into the spill again after 8 cycles in a
row that are not pressed, and while ``tx_tready`` has been low for two cycles or more. A burst that
ends before shedding starts is taken without a drop while the FIFOs and the spill have room; the
Okavango-MB specification, section 4.5, derives its length for a burst of four long packets
followed by 64-byte packets. In a stall the spill takes every packet until it reaches its placement reserve. When a stall
starts while the core sheds, every FIFO may be full, and a port may still drop the packets that
start before the first packets moved into the spill release room. By the latencies of the
Okavango-MB specification, sections 2.3 and 6, that is about 20 core cycles after ``tx_tready``
falls.

While ``tx_tready`` is high, the core moves a packet into the spill only for a port above
``WATERMARK`` at which a beat has arrived within the last 31 cycles, and only while the port's FIFO
could come within 16 beats of full before the packet leaves live (the Okavango-MB specification,
section 2.3). While the
count is at most 64, a port whose FIFO comes within 16 beats of full while its copy into the spill
waits is served first by the spill banks, the egress gives a cycle to the copies when its own read
stands in that copy's way, and within 8 beats of full it gives every second cycle, until that copy
has made room.

3.3 Counting
------------

A port counts each packet at most once, in ``PORTp_PACKETS``, ``PORTp_DROPS`` or ``PORTp_RUNTS``,
at the rx_clk edge after the beat that decides it is sampled. For the outcomes of section 3.2 that
is the beat named in the table. The core reset and the rx reset add the cases below.

- After every release of ``rx_rst_n``, power-up included, the port discards beats up to and
  including the first one with ``rxp_tlast`` and counts them as one drop at that beat, whatever
  their length. If the release falls between packets, the next whole packet is discarded.
- While the rx side of a port FIFO is flushed by a core reset (section 7), a packet in progress
  when the flush begins is rolled back and counted as one drop when the flush begins. Its later
  beats are discarded.
- A packet that starts and ends while the flush lasts is ignored and not counted.
- A packet that starts while the flush lasts and is still in progress when it ends is counted as
  one drop when the flush ends, and its later beats are discarded.
- Beats sampled while the rx domain is in reset are ignored, and the counters stay at 0.

``EGRESS_PACKETS`` adds one at the core_clk edge after each edge at which a last egress beat is
taken (``tx_tvalid``, ``tx_tready`` and ``tx_tlast`` high). Counters are 32 bits and wrap.

4 Egress
========

4.1 Handshake
-------------

Once ``tx_tvalid`` is high it stays high until ``tx_tready`` is high at a core_clk edge, and
``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser`` stay unchanged while ``tx_tvalid`` is
high and ``tx_tready`` low. The only exception is a core reset, which drops ``tx_tvalid`` (section
7). ``tx_tvalid`` may be low between packets and between beats of a packet. From the core reset
until the first beat, ``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser`` read 0.

4.2 Beats
---------

Egress beat k of a packet carries ingress beats 2k in ``tx_tdata[127:0]`` and 2k+1 in
``tx_tdata[255:128]``, so packet byte b lies in egress beat b/32 (rounded down), byte lane b mod 32.
A packet of L bytes has m = ceil(L/32) egress beats. The egress fields are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - First and middle beats
     - Last beat
   * - ``tx_tkeep``
     - all 32 ones
     - L - 32 (m - 1) ones, contiguous from bit 0
   * - ``tx_tlast``
     - 0
     - 1
   * - ``tx_tuser[63:0]``
     - timestamp on the first beat, 0 on the others
     - 0
   * - ``tx_tuser[65:64]``
     - source port p on the first beat, 0 on the others
     - 0

Bytes whose ``tx_tkeep`` bit is 0 are unspecified. Every packet has at least 2 egress beats, since
L >= 64.

4.3 Rate
--------

The egress is designed to carry one beat in every cycle in which ``tx_tready`` is high while the
block holds a packet that has been waiting, both while the spill drains a backlog and while the
four ports overload the egress without end. A new packet can start every second cycle, so
back-to-back 64-byte packets leave without a gap. The following cases leave slower:

- the rest of a packet whose transfer was held by ``tx_tready`` low for lack of credit and which
  was therefore copied into the spill, at the copy rate;
- a packet that was moved into the spill and won before its copy ended, at the copy rate where
  its copy goes on whole because its port's FIFO would otherwise fill, and at about one beat every
  second cycle in its live part where its half copy is missing;
- a packet that wins from its FIFO right after a packet of its own port whose copy held the
  port's read port, at about one beat every second cycle where its half copy is missing;
- a packet whose half copy made while it arrived was discarded by a drop on its port;
- a packet that wins in the first cycles after its commit, or whose last beats reach the core after
  its descriptor, a cycle or a few cycles where the half copy of a pair is not yet made;
- while the ports offer less than the egress carries and the spill drains a backlog, a cycle
  without a beat where the egress reaches a page pair whose beats a copy has read but not yet
  written to the banks;
- in the same drain, while a port's FIFO is within 16 beats of full with its copy into the spill
  waiting, a cycle without a beat wherever the egress read stands in that copy's way, and one beat
  in two cycles within 8 beats of full, since the port would otherwise drop (section 3.2).

Under continuing overload the second case costs cycles at the start of the overload, before the
core sheds, and the measured rate then stays just under one beat a cycle (the Okavango-MB
specification, sections 2.7 and 4.5).

5 Ordering
==========

5.1 Rules
---------

Packets of one port leave in the order in which they arrived, given the rising timestamps of
section 3.1. Packets of different ports with equal timestamps may leave in either order.

Between ports the order follows the timestamps, once a packet has had time to reach the second
merge. Let A and B be committed packets of different ports with ts(A) < ts(B), and let
``core_rst_n`` stay high from A's last ingress beat to B's first egress beat. Let x be the number of
egress beats of the packet that leaves immediately before B, and let R be the egress beat that
leaves x + 8 beats ahead of B's first beat. If A's last beat was sampled at its port at least D = 24
core_clk periods (21.8 ns) before R is taken, A leaves before B. When fewer than x + 8 beats have
left since the last core reset, the rule makes no statement.

With ``tx_tready`` held high and every copy complete, one beat leaves each cycle, R leaves x + 8
cycles before B's first beat, and the rule asks for D + x + 8 cycles between A's last ingress beat
and B's first egress beat (34 cycles when the packet before B has 64 bytes).

5.2 Derivation of D
-------------------

The rule combines two bounds. The first is the time from A's last ingress beat until A takes part
in every decision of the second merge. Its parts are given in the following table, in core_clk
cycles.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Step
     - Cycles
     - Basis
   * - commit on the rx side
     - 2
     - the Gray pointers change one rx_clk edge (1.25 ns) after the sampling edge
   * - pointer synchronizer in the core
     - 3
     - one edge to sample the Gray pointer (which may resolve an edge late) and two flops
   * - descriptor head register
     - 2
     - pointer register and load of the head
   * - second-merge candidate register
     - 1
     - the head is copied into the compare
   * - first-merge placement
     - 3
     - pick, compare and place, counted although a packet stays a blocking candidate while it
       moves into a run
   * - second-merge decision
     - 2
     - one decision every two cycles
   * - total
     - 13
     -

While A waits at a FIFO head or in a run, the second merge either sees it or, by its blocking rules,
decides nothing. A packet older than A that stands ahead of it blocks B in the same way. Once this
latency has passed, B can therefore win only after A.

The second bound is how long B waits after its decision. The merge decides only while its winner
register is empty, so the packet before B has already been taken by the streamer, and only while
the streamer has at most two egress beats of that packet left to read. At most five further beats
have been read and not yet accepted, so at most seven beats leave between B's decision and B's
first beat, and beat R, x + 8 beats ahead, had left by the time B was decided. A plain count of
cycles before B's first beat cannot replace R, because B waits behind the packet before it and,
while ``tx_tready`` is low, without limit.

D = 24 is an upper bound. The derivation gives 13 cycles, and D leaves nearly as much again for
registers that the implementation may add on these paths. Packets closer than D may still leave in
timestamp order, and a testbench must not require it.

6 Registers
===========

6.1 Access
----------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high in its address
phase. There are no wait states and no error responses. Every access acts on the whole 32-bit word,
so a narrow write writes all 32 bits of ``ahb_hwdata``. Unmapped addresses read 0 and ignore
writes, and writes to read-only registers are ignored. A read in the transfer right after a write
to ``CONFIG`` returns the written value, while read-only registers and unmapped addresses return
their own value.

6.2 Register map
----------------

The registers are listed below at their byte offsets, with p = 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 16 36

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4F4B_4D42
     - constant
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x0000_2060
     - spill-mode thresholds, see below
   * - 0x008
     - ``SNAPSHOT``
     - RW
     - 0
     - a write with any data requests a snapshot, reads BUSY in bit 0 and 0 in bits 31:1
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - core status at the last snapshot, see below
   * - 0x010
     - ``EGRESS_PACKETS``
     - RO
     - 0
     - packets sent, at the last snapshot
   * - 0x020 + 0x10 p
     - ``PORTp_PACKETS``
     - RO
     - 0
     - packets committed to FIFO p, at the last snapshot
   * - 0x024 + 0x10 p
     - ``PORTp_DROPS``
     - RO
     - 0
     - packets dropped on port p, at the last snapshot
   * - 0x028 + 0x10 p
     - ``PORTp_RUNTS``
     - RO
     - 0
     - runts on port p, at the last snapshot

The fields of ``CONFIG`` are given in the following table, with the values for which the
admission promise of section 3.2 holds. Outside them a port may drop while ``tx_tready`` is low and
the spill has free pages. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Bits
     - Field
     - Reset
     - No-drop range
     - Meaning
   * - 7:0
     - ``WATERMARK``
     - 96
     - 0 to 96
     - spill mode starts when a port FIFO holds more than this many beats, those of the arriving
       packet included
   * - 23:8
     - ``STALL_CYCLES``
     - 32
     - any
     - spill mode starts when ``tx_tready`` has been low for more than this many consecutive
       core_clk cycles, as stated below

Outside shedding (section 3.2), the heads of a FIFO above ``WATERMARK`` are moved into the spill.
Up to 96, the 32 beats left above it cover the beats that arrive from the beat that lifts the level
past ``WATERMARK`` until the first head moved releases room on the rx side, about 25 ns or 20
beats. ``STALL_CYCLES`` only sets when the heads of FIFOs at or below ``WATERMARK`` are moved too.
A level never exceeds 128, so with ``WATERMARK`` at 128 or more no head is moved until
``tx_tready`` has been low for ``STALL_CYCLES`` + 1 cycles.

The fields of ``STATUS`` are given in the following table. Bits not listed read 0. Each field is
the core's value at the capturing edge of the snapshot.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Bits
     - Field
     - Meaning at the capture
   * - 0
     - ``SPILL_MODE``
     - 1 while spill mode lasts, as stated below
   * - 1
     - ``SHEDDING``
     - 1 while the core sheds continuing overload and moves no packet into the spill while
       ``tx_tready`` is high (section 3.2)
   * - 7:4
     - ``OPEN_RUNS``
     - runs that hold a packet which the second merge has not yet won, one cycle late
   * - 14:8
     - ``FREE_PAGES``
     - unreserved spill pages, 0 to 39, and 39 when the spill is empty
   * - 19:16
     - ``MAX_OPEN_RUNS``
     - most runs open at once since the previous capture or the core reset
   * - 27:24
     - ``MAX_REFILL_CYCLES``
     - longest refill since the previous capture or the core reset, saturating at 15

Spill mode is set at the core_clk edge that follows ``STALL_CYCLES`` + 1 consecutive edges at which
``tx_tready`` was sampled low, or the edge after a cycle in which the level of a port FIFO
exceeds ``WATERMARK``. The level counts the beats written into the FIFO and not yet released by
the core, those of the packet still arriving included, as the core sees them through the crossing
of the written pointer. It is cleared at the first edge
after a cycle in which neither condition holds, no run is open and no packet is placed into a run.
It therefore reads 1 with an empty spill for as long as ``tx_tready`` stays low past
``STALL_CYCLES`` or a FIFO stays above ``WATERMARK``. With ``STALL_CYCLES`` at 0 a single cycle of
``tx_tready`` low starts spill mode. The count of low cycles saturates at 65,535.

``FREE_PAGES`` counts the spill pages for runs that are neither set aside nor reserved. Of the 64
pages, 16 hold the ports' half copies and 48 hold runs. The core keeps 9 of the 48 set aside (a
first page and a crossing page for each port, and one descriptor page), and a page is reserved from
the placement or conversion of its packet until the streamer or the prefetcher has read past it. ``OPEN_RUNS`` lags the run table by one cycle. A refill is measured for
a run that has a further descriptor when it wins, from the cycle in which the win is decided to the
first cycle in which its next descriptor stands in the compare, and counts whatever the bank
conflicts.

At each capture ``MAX_OPEN_RUNS`` restarts from the ``OPEN_RUNS`` value captured, and
``MAX_REFILL_CYCLES`` restarts from 0. A refill that ends in the cycle of the capture counts in the
next snapshot.

6.3 Snapshots and configuration
-------------------------------

A write to ``SNAPSHOT`` sets BUSY and sends a request to the core and rx domains by four-phase
handshakes. Each domain copies its counters (and the core its status) at one of its own edges, and
the hclk copies of each domain are loaded when its answer arrives. BUSY reads 1 from the transfer
after the write and clears when both domains have answered. With the handshakes idle, BUSY clears at
the 3rd or 4th hclk edge after the end of the write's data phase, or the 5th when a synchronizer
resolves late, and the first read that returns 0 is the one whose address phase ends at the next
edge. A write that comes while the lines of the previous snapshot still return to idle waits for
them, and BUSY then clears by the 9th edge after the end of its data phase. While all clocks run and
no domain is in reset, BUSY clears within 10 hclk cycles. A snapshot includes every event counted at
or before the capturing edge of its domain. A testbench can rely on each captured counter lying
between its value when the ``SNAPSHOT`` write completed and its value when BUSY was first read as 0,
when no reset falls in between. The copies of the two domains are not taken at the same instant.

A write to ``CONFIG`` takes effect in the hclk register at once and is sent to the core by a
four-phase handshake. When no earlier write is in flight it applies in the core 1 hclk cycle and
3 core_clk edges after the end of the write's data phase, or 4 edges when a synchronizer resolves
late, which is at most 6.2 ns. A write that comes while an
earlier one is in flight is sent once the handshake has returned to idle, with the value then held,
and applies in the core within about 28 ns of the end of its data phase.

7 Resets
========

Each reset must stay low for at least 40 ns with all three clocks running (16 hclk, 32 rx_clk and
44 core_clk cycles), which covers the shorter lengths that the Okavango-MB specification, section
5.2, derives for each domain. The resets may be asserted and released in any order and may overlap.
What each reset of one domain alone does at the ports is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rx_rst_n``
     - Beats on all four ingress ports are ignored. A packet in progress is lost. Committed packets
       leave on the egress as usual, a packet being sent from its FIFO included. The rx-domain counters behind the ``PORTp`` registers are
       cleared and held at 0.
     - The rx domain leaves reset two or three rx_clk edges after the pin rises. Each port then
       discards beats up to and including the first one with ``rxp_tlast`` and counts them as one
       drop (section 3.3), after power-up as after any other rx reset. The next beat starts the
       first packet that can be accepted.
   * - ``core_rst_n``
     - ``tx_tvalid`` is low from the fourth core_clk edge after the pin falls at the latest, and
       ``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and ``tx_tuser`` read 0. A packet being sent stops
       at once, whether it is read from the spill or from its FIFO. Packets committed and not yet
       sent are lost, and stay counted in ``PORTp_PACKETS``. Within
       10 ns of the pin falling the rx side of each port starts its flush, and counts its packets
       from then on as section 3.3 states. A packet that ends before the flush starts is counted
       as section 3.2 states, and lost if it was committed. ``EGRESS_PACKETS`` in the core is cleared, and the core uses the default
       configuration.
     - A packet whose first beat is sampled 10 ns or more after the pin rises is accepted when it
       finds room. A packet that starts earlier is accepted, dropped or ignored as section 3.3
       states. The configuration held in the hclk registers is applied in the core again, about
       15 ns after the pin rises, and the defaults apply until then.
   * - ``hresetn``
     - AHB transfers are ignored and ``ahb_hreadyout`` stays 1. Ingress, egress and the counters
       in the core and rx domains go on.
     - The registers hold their reset values (snapshot copies 0, BUSY 0) and the default
       configuration is sent to the core in the first cycle after the release. A transfer in that
       cycle is served.

A snapshot copy in the hclk domain is not changed by a core or rx reset, and reads its previous
value until the next snapshot.

8 Requests that meet
====================

The outcome wherever two requests meet on one resource is given in the following table. Where the
table says the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - packets of different ports with equal timestamps
     - order free
   * - packets of one port with equal timestamps
     - order free (outside the input requirement of section 3.1)
   * - an AHB read of a counter register in the cycle in which the counter counts
     - the read returns the snapshot copy, which counting does not change, and the event appears in
       the first snapshot captured at or after its counting edge
   * - a snapshot capture at the edge at which a counter counts
     - the event is included
   * - a ``CONFIG`` write and a snapshot in flight together
     - the two handshakes are independent, and ``STATUS`` may reflect the old or the new
       configuration (order free)
   * - a ``SNAPSHOT`` write while a snapshot is in flight, its data phase ending at or before the
       edge at which BUSY clears
     - ignored, BUSY reads 1 in the next transfer, and the snapshot in flight completes
   * - a ``CONFIG`` write while the previous one is in flight
     - sent when the previous handshake has returned to idle, with the value then held, so the
       values arrive in the order written, the last one always applies and an intermediate one may
       be skipped
   * - a read of a snapshot register while BUSY reads 1
     - the previous or the new value of that register (order free)
   * - a read whose address phase ends at the edge at which the hclk copies are loaded
     - the previous values, with BUSY read as 1
   * - a read right after a write to the same register
     - the written value for ``CONFIG``, BUSY as 1 for ``SNAPSHOT``, and their own value for
       read-only registers and unmapped addresses
   * - an AHB write while ``hresetn`` is low
     - lost
   * - ``hresetn`` while a snapshot is in flight
     - BUSY clears, the snapshot copies read 0 and late answers are ignored
   * - ``core_rst_n`` or ``rx_rst_n`` while a snapshot is in flight
     - that domain answers with values from before or after its reset, and BUSY clears once both
       domains have answered
   * - a snapshot while the core or rx domain is in reset
     - that domain captures when it leaves reset, so BUSY stays 1 until then and its copies take
       the values counted after the reset
   * - a ``CONFIG`` write while the core is in reset
     - held in the hclk register and applied when the core leaves reset
   * - a last ingress beat in the cycle in which ``rx_rst_n`` falls
     - committed or lost, depending on whether the rx domain had entered reset (two or three
       edges later), and the counter is then cleared by the reset either way
