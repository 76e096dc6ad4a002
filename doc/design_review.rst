=========================
Okavango-MB design review
=========================

1 Findings on the plan
======================

The plan of Okavango-MB was reviewed against the requirements before design work began. Each case
below was worked step by step through the plan and failed. The plan now carries the fix, and the
last column names the testbench run (``test=``) or the flow run that covers the case. All
findings are rated serious.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``tx_tready`` registered before the egress output register, the register loads the
       next beat at an edge where the capture writer has just refused the current one, so beats
       are lost or repeated.
     - serious
     - ``tx_tready`` drives the output register's hold enable through a buffer tree. The stages
       behind it see no ``tx_tready``, because reads are issued against a credit count of 5 and a
       skid buffer of 4 beats takes what is in flight.
     - test=order with ``tx_tready`` random every cycle, the egress stability assertion and the
       scoreboard
   * - R2
     - When each descriptor's address follows from the previous descriptor's length, every refill
       waits 3 to 4 cycles for the read before it, and a run of 64 B packets falls to 0.5 to 0.67
       egress beats a cycle.
     - serious
     - Each run keeps its descriptors in a page chain of their own at consecutive addresses, so
       reads issue one a cycle.
     - test=back_to_back, a drain of 64 B packets from one run with the refill assertion (6
       cycles at most) and no egress gap
   * - R3
     - A packet streamed straight from its FIFO holds the FIFO when the egress stalls in its
       middle, and the port fills and drops within 60 cycles while the spill stands empty.
     - serious
     - The copy engines are the only FIFO readers and every packet leaves its FIFO through a copy
       into spill pages. A winner still being copied streams behind its copy.
     - test=long_stall, a stall in the middle of a long packet won from a FIFO head, with no drop
       while the spill has free pages
   * - R4
     - When a run head whose copy is incomplete may not compete, a long packet with the oldest
       timestamp is overtaken by many newer packets.
     - serious
     - Run heads compete on their descriptor's timestamp whether or not their copy is complete, and
       an incomplete winner streams behind its copy.
     - test=late_commit, checked by the scoreboard's ordering rule
   * - R5
     - When a packet may join only the newest run, each late commit opens a run, about 14 in one
       stall against 8 runs.
     - serious
     - A packet joins the open run whose tail is the newest one not newer than it, so one burst
       opens at most four runs.
     - test=bursts, reading ``MAX_OPEN_RUNS`` and asserting at most four for one burst
   * - R6
     - A core reset alone clears the core-side FIFO pointers while the rx side keeps its own, so old
       packets leave again and a Gray pointer jumps by several bits at one edge.
     - serious
     - Each port FIFO is emptied on both sides by a handshake, ingress resumes at a packet start
       after both sides are out of reset, and the capture writer shares ``core_rst_n``.
     - test=reset_core in mid-traffic, with no packet repeated or corrupted and the first packet
       after the reset intact
   * - R7
     - An rx reset alone lets new beats overwrite a packet still being read, and a release in the
       middle of a packet turns a middle beat into a first beat with no timestamp.
     - serious
     - Committed pointers survive an rx reset, the packet in progress is rolled back, and after
       release beats up to the first ``tlast`` are discarded and counted as one drop.
     - test=reset_rx in mid-packet and in each cycle of a pointer crossing
   * - R8
     - A register behind a clock gate enabled only by its write strobe keeps its value through the
       reset and stays unknown after power-up.
     - serious
     - Each domain's reset forces every gate enable on, the minimum reset length covers it, and
       the flow leaves ``test_mode`` free so that shift paths behind gates are timed.
     - the four-state reset simulation, and test=reset_ahb with read-back after the reset
   * - R9
     - With ``hresetn`` through a two-flop synchronizer, the first AHB transfer after the release
       is acknowledged while the slave is still in reset, and is lost.
     - serious
     - The AHB slave takes ``hresetn`` directly as a synchronous reset, timed as an input.
     - test=reset_ahb, a write and a read in the first cycle after the release
   * - R10
     - Toggle handshakes that keep their state across a reset of one end load defaults, load
       nothing, or leave the next request unanswered, depending on history.
     - serious
     - Replaced by C5: four-phase handshakes, each end reset by its own domain, and the
       configuration is sent again after a reset of either end.
     - test=reset_ahb and test=reset_core, between configuration writes and during a snapshot,
       with read-back and effect checks
   * - R11
     - With every beat written and read once, four bank slots limit the egress to 1 - h/2 beats a
       cycle (0.8 for 64 B packets) in steady overload, below the one-beat goal.
     - serious
     - The limit is stated, and the throughput figure is measured while the spill drains a stall
       backlog, with the steady rate reported for information.
     - test=workload, ``egress_beats_per_cycle`` against 1
   * - R12
     - Packets under 64 B need a second-merge decision every cycle and 5.8 bank slots a cycle in a
       stall.
     - serious
     - Packets under 64 B are dropped and counted as runts, and the stall budget becomes 3.64 of 4
       slots.
     - test=drops (runts counted, not sent), test=back_to_back (a stall of 64 B packets with no
       drop until the spill is full)
   * - R13
     - Skew offsets of 80 and 40 ps built from buffers at SS come out near 40 and 20 ps at FF,
       outside the 15 ps window, and the 80 ps allowed among unscheduled sinks exceeds the 30 ps
       allowed for port registers.
     - serious
     - Every group target is written for SS and FF from the same tree, and the port registers form
       a group within 30 ps of their mean.
     - the clock tree run, with the schedule report at SS and FF and the sign-off clocks check
   * - R14
     - A grid that ends on M6 gives about 7% static drop with feed points 50 um apart, and 3.8% at
       an estimated 50 mW.
     - serious
     - M7 straps and M8 and M9 straps carrying the supply pins are added, with the pitch derived
       from the 3% budget.
     - the sign-off IR check at the first full run

2 Later changes
===============

The following changes to the plan were made during design, each for the case given.

.. list-table::
   :header-rows: 1
   :widths: 5 33 38 24

   * - ID
     - Change
     - Case that motivated it
     - Covered by
   * - C1
     - Every packet starts on a page boundary and its pages hold no other packet.
     - A page shared by the end of one packet and the start of the next can be freed only when
       both have left, and its fill count mixes two copies. The change simplifies freeing and copy
       progress, at the cost of capacity for short packets.
     - test=bursts, test=workload
   * - C2
     - The second merge picks no winner while an open run has no descriptor in slot 0, while the
       oldest candidate is a FIFO head being placed or a popped head, while it is a FIFO head
       without enough free pages, while the winner register is full, or before the streamer is
       within its last two reads. A popped FIFO head stays in the compare as a blocking candidate
       until the port's next head can show.
     - Case S2 below.
     - test=late_commit, test=order
   * - C3
     - The core and rx resets are synchronized on assertion as well as release, and no flop has an
       asynchronous reset.
     - Case S4 below.
     - test=reset_rx, test=reset_min
   * - C4
     - A placement into a run needs a reserve of 6 free pages beyond its own.
     - When placed packets take every free page and the oldest candidate is a FIFO head whose copy
       needs pages, no decision can be made and no page is freed, so the block deadlocks.
     - test=bursts, test=long_stall
   * - C5
     - The configuration and snapshot crossings use four-phase (return-to-zero) request and
       acknowledge handshakes instead of toggle pairs. Each end is reset by its own domain and
       drives its line to the idle level, and the core reset is carried into hclk so that the
       configuration is sent again after it.
     - With toggles reset by either domain, snapshot 2 sets the request toggle to 0 while the
       core's acknowledge toggle is still 1 from snapshot 1. A core reset then clears the
       acknowledge to 0, and the hclk side, which has not yet seen the reset, takes that as the
       answer and loads the values of snapshot 1 as new ones.
     - test=reset_core, test=reset_ahb, test=reset_rx, test=reset_min
   * - C6
     - The egress keeps a skid buffer of four beats behind the output register, and the streamer
       issues bank reads against a credit count of five, so no stage behind the output register
       sees ``tx_tready``, registered or not.
     - A spill read takes three cycles from the bank's input register to the read data register.
       With two entries and a registered ``tx_tready``, reads already in flight when
       ``tx_tready`` falls have nowhere to go, and a beat is lost or the issue rate halves.
     - test=order (``tx_tready`` random every cycle), test=back_to_back
   * - C7
     - Cycles of a stall do not count toward shedding, so a stall ends shedding and the count
       starts again at zero when it ends.
     - test=order with seeds 5 and 9, at 0.2 of line rate: a stall of about 500 cycles started
       shedding, the drain of its backlog kept the core shedding, and port 2 dropped while the
       spill had 19 to 33 free pages.
     - test=order (seed 5 no longer drops; seed 9 drops two packets with the spill at its
       placement reserve, which the test still counts as a failure). In the cycle model the
       window after a stall in continuing overload falls from 1.0000 to 0.9888 beats a cycle
       (case ``stall_in_overload``, a strict expected failure).
   * - C8
     - A copy engine answers a takeover from its placed entries and its count of finished copies
       only, and keeps no record of a converted copy that has left. A converted packet has won
       already, so no takeover asks for it.
     - test=takeover_wrap: a 1,518 B run winner of port 3 starts at the FIFO address of a
       converted packet of the port that has left, with 128 beats of the port's traffic between
       their starts. The engine matched the start address alone and answered the takeover as
       the finished converted copy, so the winner followed its whole copy at about half rate (85
       cycles for 48 beats) and the count of finished copies stayed one too high until a core
       reset.
     - test=takeover_wrap (49 cycles for 48 beats), test=long_stall with the winner at FIFO
       addresses 127 and 0, and the copy engine's assertion that no takeover matches a converted
       head entry

3 Second reading of the plan
============================

A second reading of the plan found the cases below. Their status is given as of the first
testbench run and the flow run through detailed placement.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Case
     - Answer
     - Covered by
     - Status
   * - S1
     - Sending every packet through the spill limits the sustained egress to 0.8 beats a cycle in
       steady overload. Four ports of back-to-back 64 B packets with ``tx_tready`` high need 10
       bank slots a packet against 4 slots a cycle.
     - The limit is stated in the specification, and the goal of one beat a cycle is measured
       while a backlog drains. Every beat passes the spill, so steady overload stays under one
       beat a cycle. Streaming live packets from the FIFOs would remove the limit, but that is a
       change of the architecture and has not been made.
     - test=workload, which prints ``steady_egress_beats_per_cycle``, and test=back_to_back,
       which prints ``steady_64b_egress_beats_per_cycle``
     - the architecture was changed to the two-source path of section 4; the rate is still open
       (M1)
   * - S2
     - A packet moving from a FIFO head into a run is for a few cycles neither a FIFO head nor a
       standing run head, so a newer packet can win in that gap.
     - C2, with the popped head kept in the compare as a blocking candidate
     - test=order, test=late_commit
     - fixed, both runs pass
   * - S3
     - Timing shift mode with ``test_mode`` held at 1 leaves the flops behind clock gates with no
       clock in OpenSTA-based analysis.
     - The shift mode's constraints hold ``scan_en`` at 1 and leave ``test_mode`` free, so every
       register behind a gate keeps its clock in the analysis. An open gate delays the clock as
       an enabled one does, so nothing is lost by leaving it free. The flow's constraints leave
       both free, so shift paths get hold repair.
     - sign-off timing in shift mode at SS and FF
     - fixed in the constraints; shift-mode setup and hold pass at SS, TT and FF on the first
       routed layout, with ``test_mode`` bounded by its wire
   * - S4
     - An asynchronous assertion of ``rx_rst_n`` close to a commit edge can corrupt pointers that
       must survive the reset.
     - C3. No flop has an asynchronous reset, so every reset is sampled by its synchronizer on
       assertion too.
     - test=reset_min, test=reset_rx
     - handled by C3

   * - S5
     - With the timestamps of every port rising, the placement rule never opens more than four
       runs at once, so runs 4 and 5 of ``NUM_RUNS`` = 6 never open and the open runs do not
       bound the bursts held, as the requirements assume.
     - Stated in the specification, section 2.3. The extra runs serve a port whose timestamps
       fall (a stepped time counter). ``NUM_RUNS`` stays within the allowed 6 to 12.
     - test=bursts, with a phase of falling timestamps
     - stated; the requirements' reading is listed as a difference

4 Review of the two-source egress path
======================================

The egress path was changed so that a packet still in its FIFO when it wins is read from two
sources, one beat of each pair from a half copy made ahead in the spill and the other live from the
FIFO. The plan's change was reviewed before its RTL, and the specification as changed was reviewed
again by a reviewer who had no part in it and got only the requirements and the specification. The
cycle model of the core and the unit testbenches of the new RTL found further cases. All findings
below are rated serious unless marked minor.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - A FIFO-head winner stays in the compare as a blocking candidate for two cycles after its
       pop, so 64 B winners from FIFO heads leave at 0.5 beats a cycle.
     - Each port FIFO holds its next descriptor in a second register. The win pops the head from
       a register loaded by the decision, and the candidate takes the next descriptor at that
       edge.
     - test=back_to_back (one fast port, longest run of wins), the merge unit testbench (198 wins
       in 400 cycles, every gap 2 cycles)
     - fixed; the one-port window still misses for the reasons of M1
   * - E2
     - With ``tx_tready`` high, four ports start a 1,518 B packet together followed by 64 B
       packets. A placement that waits for the half copy, and a whole copy at the lowest priority,
       let ports drop while the spill has 33 free pages.
     - An urgent port (level above ``WATERMARK``) places its head at once, and its whole copy
       takes the read port ahead of the half copies.
     - test=bursts (burst of long packets with ``tx_tready`` high, no drop)
     - fixed
   * - E3
     - A stall at the first read of a long live winner fills its FIFO before ``STALL_CYCLES``, and
       a winner still in the winner register is not covered.
     - The rest of the current live packet and of a FIFO-head winner in the winner register is
       copied whole into new pages (a conversion) once credit has been out for 8 cycles, at once
       for an urgent port, and in any stall.
     - test=long_stall (six stall points from 7 beats before the winner to its first read)
     - fixed
   * - E4
     - A long packet that is the oldest at its commit wins before its half copy exists and leaves
       at half rate.
     - Stated and budgeted in the specification, section 4.5. A half copy made while the packet
       arrives was not built.
     - test=late_commit, which prints ``oldest_long_egress_beats_per_cycle`` (0.52)
     - stated; also seen under overload (M1)
   * - V1
     - One refused beat takes the credit, the live packet is converted, and its 32 remaining
       egress beats leave at the copy rate with ``tx_tready`` high.
     - A conversion needs a stall, 8 cycles without credit, or an urgent port.
     - test=order (``tx_tready`` random every cycle)
     - fixed
   * - V2
     - In continuing overload every port is urgent, its heads are placed without half copies, and
       every packet passes through the runs at 5 to 6 bank slots per egress beat, so the rate is
       at most 0.86.
     - Only urgent or stalled heads are placed. The rest of the case is M1.
     - test=back_to_back, test=workload (overload windows)
     - open, listed (M1)
   * - V3
     - A stall can need two conversions, the rest of the current packet and a FIFO-head winner, but
       the reserve covers one packet.
     - The placement reserve is 8 pages: 2 for the rest of the current packet, of which at most two
       reads remain once the next winner is decided, and 6 for the winner.
     - test=long_stall
     - fixed
   * - V4
     - Six runs are open, a port's time steps back and its head is older than every run tail. The
       first merge holds it for a placement that cannot happen, and rule (b) stops every decision.
     - A pick blocks the second merge only in the cycle in which it is placed. A pick with no run or
       too few pages leaves the head free to win from its FIFO.
     - test=bursts (falling timestamps)
     - fixed
   * - V5
     - (minor) The specification kept the old spill-mode paragraph, ``FREE_PAGES`` 0 to 55 and the
       old rate text in the interface.
     - Corrected.
     - test=registers (``FREE_PAGES`` 39 when empty)
     - fixed
   * - M1
     - In continuing overload no drop while the spill has room forces an urgent head into the spill
       whenever a run packet leaves. A placed packet is older than every FIFO head, so it leaves
       next and the spill never empties. About nine departures in ten pass through runs, the whole
       copies fall behind the bank slots left to them, and run heads win with their copies
       unfinished.
     - Three policies were tried in the cycle model and the RTL: the plan's rules, a set that
       releases a pair only when its whole copy is written and answers a takeover at the first
       pair not written, and placement of urgent or stalled heads only. Placing nothing while
       ``tx_tready`` is high comes near one beat a cycle, but drops while the spill has room, which
       the plan ranks higher. A fourth set, in the model only, sheds after 256 cycles of continuing
       overload and makes half copies of arriving packets. It holds one beat a cycle in the 64 B
       and mixed windows, reads 0.9959 with one fast port, and drops while the spill has room in
       the E2 burst and in case M3. A fifth set with a later takeover and out-of-order copy writes
       passes E2 and M3 but misses the one-port window, and its shedding drops while the spill has
       room when a long burst follows a busy egress. Once the spill is full, each 64 B egress beat
       through a run costs 4 data slots and a descriptor slot, so the banks carry at most 0.8 beats
       a cycle without shedding (specification, section 4.5).
     - test=back_to_back, test=workload (three overload windows)
     - replaced by the ranking of section 5
   * - M2
     - Read literally, a popped head without a next descriptor blocks until its port's head shows.
       When the port goes quiet, every decision stops.
     - A popped head blocks only while a further visible descriptor is on its way to the head.
     - the merge unit testbench, test=order
     - fixed
   * - M3
     - test=order with seed 4: port 1 holds 40 to 96 committed beats while ``tx_tready`` toggles,
       so its level stays at or under ``WATERMARK`` and no head is placed, and a 1,424 B packet
       finds no room for its 89 beats and is dropped while the spill has room.
     - None built. In the cycle model (case ``long_waits``) urgency that counts the beats of the
       arriving packet drops nothing, but it lowers the built set's mixed window from 0.8999 to
       0.8787 and the one-port window from 0.8900 to 0.8287, and it needs the rx written pointer
       of each port in the core. The built set also drops 6 packets while the spill has room in
       the model's ``busy_burst`` case (0.9 of the egress rate for 1,000 cycles, then the E2
       burst), which the testbench does not run. A sixth set in the model adds whole-copy writes
       in any order from a 4-beat buffer and the fifth set's later takeover. It drops nothing
       while the spill has room in ``long_waits``, ``busy_burst`` or the mixed window and raises
       every overload window a little. It needs a fill state for each beat of a page and the rx
       written pointer in the core, and was not built (specification, section 4.5).
     - test=order, with seed 4's start and ``tx_tready`` replayed
     - fixed (section 5)
   * - G1
     - Sign-off's gate-level runs with seed 2 dropped a packet in live stall 1 of test=long_stall:
       the winner waiting in the winner register held 95 beats of a 128-beat FIFO, the port was
       not urgent because the level counts committed beats only, and its conversion came after 8
       cycles without credit, too late for 14 beats of room.
     - A winner that has not started is converted after two cycles without credit.
     - test=long_stall, seeds 1 to 8, and sign-off's gate-level runs
     - fixed
   * - U1
     - The 7-bit FIFO start address repeats every 128 beats, so a takeover tag matched an older,
       finished packet and the streamer got the wrong beats.
     - The taken packet is the oldest placed packet not yet won. Finished copies are counted.
     - the copy engine unit testbench (wrong data on 3 of 3 seeds without the fix)
     - fixed
   * - U2
     - The release pointer steps by two beats, which changes two bits of its Gray code at one edge.
     - Only the pair count crosses to rx_clk.
     - the copy engine unit testbench, sign-off crossings check
     - fixed
   * - U3
     - Two engines converting in one cycle both check the same free-page count and overdraw it.
     - Engines convert in turn, one port a cycle.
     - the copy engine unit testbench, the run manager's page assertions
     - fixed
   * - U4
     - ``half_done`` stopped during a stall while whole copies moved the release pointer more than
       128 beats on, so the distance wrapped and showed half copies that did not exist.
     - The walker skips consumed pairs in a stall too, and ``half_done`` follows it.
     - the copy engine unit testbench (assertion ``half_done_behind_walker``)
     - fixed

5 Review of the live-rate ranking
=================================

The rate section of the specification showed that one egress beat a cycle in continuing overload
and no drop while the spill has room cannot both hold, and the design now ranks the live rate
first, then the absorption of bursts, then no drop while the spill has room. The plan's change was
reviewed before its RTL (cases L1 to L5). The specification as changed was then reviewed again
from the requirements, the specification and the interface specification alone, by working
concrete cases through them by hand (cases N1 to N14). Every
testbench run named below is at seed 1 on commit 6b7d5a7, whose RTL is that of 464e840, and every model case is the
cycle model's set ``live``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 32 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - L1
     - (serious) A live 1,518 B packet meets one refused beat. The streamer runs out of credit, the
       port is urgent in overload, so the packet and the waiting winner are converted at once and
       about four cycles are lost for every refused beat.
     - A conversion is asked for at once only when the port has less than 19 beats of room and the
       first merge does not shed, and otherwise after 8 cycles without credit or in a stall.
     - test=back_to_back, phase 5 (0.9988 with one refusal in twenty); model case ``refusals``
       (1.0000)
     - fixed; 5 of 4,295 cycles are lost in the testbench
   * - L2
     - (serious) With four ports of 64 B packets, the first merge places the oldest usable head,
       which is the next winner, and its pop moves the next decision back by two cycles.
     - The first merge sheds in continuing overload and places nothing while ``tx_tready`` is
       high. The plan's rule, placement only with enough older candidates ahead, was modelled
       (``place_ahead``) and made the E2 burst drop while the spill had room (16 drops with two
       older candidates required), so it was not built.
     - assertion ``placement_never_delays`` in the second merge, in every run; in a sweep of
       the twelve runs at seeds 1 to 12 it fails in test=late_commit with seeds 4, 7, 11 and 12,
       test=back_to_back with seed 10 and test=reset_ahb with seed 8, where an urgent oldest head is placed before shedding starts and holds the
       decision for two cycles; test=back_to_back (64 B window 1.0000)
     - fixed in continuing overload; open before shedding starts, where placed heads can still
       win with their copies unfinished (specification, section 4.5.4). The model's
       ``place_ahead`` of one older candidate drops 4 packets in the E2 burst, so it was not
       built.
   * - L3
     - (serious) Four ports start a 1,518 B packet together, then 64 B packets. Placement waits for
       the half copy, half copies rank above whole copies, and ports drop with 33 pages free.
     - Urgency counts the arriving packet, an urgent head is placed without waiting for its half
       copy, and a whole copy takes the read port ahead of every half copy. The longest burst
       taken without a drop is derived in the specification, section 4.5.3.
     - test=bursts, phase 9 (24 packets of 64 B behind each long one, no drop) and phase 10 (80,
       every drop whole and counted); model case ``e2_burst``
     - fixed
   * - L4
     - (serious) Port 1 half-copies an arriving packet P, an rx reset rolls the rx side back, and
       a 64 B packet Q at the same addresses reads P's half copies.
     - A 4-bit drop count beside the FIFO pointers, cleared only by the flush, steps at every
       rollback that discards written beats, an rx reset included. Each descriptor carries it, and
       the walker keeps early half copies only under the same count. The written pointer and the
       count cross together in one handshake.
     - test=reset_rx, phases 7 to 9 (rx reset in a 1,518 B packet, a 97-beat drop, each followed
       by a 64 B packet, data checked); assertions in the port FIFO and the copy engine
     - fixed
   * - L5
     - (serious) Pages reserved at a win take the placement reserve, so a stall at the first beat
       of a second long winner finds no pages.
     - This RTL reserves no pages at a win. Pages are reserved only by a conversion, which the copy
       engine refuses when the unreserved pages cannot cover it, and a placement always leaves the
       reserve of 8 pages.
     - test=long_stall, phases 15 and 16 (spill at its reserve, two 1,518 B winners in a row,
       stall at the second one's first beat, no drop with room)
     - does not arise in this form
   * - N1
     - (serious) Two ports of 1,518 B packets at 73% of the egress and a stall of 100 to 200 cycles.
       A port drops after the stall while the spill has room.
     - None. The model drops 2 packets with room in case ``stall_at_load`` with and without
       shedding, so shedding is not the only cause, and the cause was not found.
     - model case ``stall_at_load`` (strict expected failure)
     - open
   * - N2
     - (serious) An egress that is busy below its rate counts as pressed, so a burst that follows
       it is shed and the spill takes little of it.
     - An accepted beat counts as pressure only while a port holds more than 64 beats. The model
       still sheds in such a burst, and the longest burst without a drop after a busy egress is
       stated (8 packets of 64 B in the model).
     - model case ``busy_e2_burst``; test=bursts, phase 11 (a burst of 16 after 1,000 busy
       cycles, no drop)
     - stated as a limit
   * - N3
     - (serious) A writer that refuses one cycle in eight keeps the core shedding, and a later burst
       is taken by the FIFOs alone.
     - None built. Refused cycles that count neither way were modelled (``shed_low=neutral``): the
       drain then misses on 3 of 6 seeds and the mixed window falls to 0.9981.
     - reasoning only
     - open
   * - N4
     - (serious) A stall that starts while the core sheds finds every FIFO full and the spill
       empty, and the ports drop until placements resume.
     - Placement resumes once ``tx_tready`` has been low for two cycles. The drop window is stated
       in the interface specification, section 3.2.
     - model case ``stall_in_overload`` (9 drops with room in the stall, against 26 before and 4
       without shedding)
     - partly fixed, open
   * - N5
     - (minor) Whether a head may be placed in a single refused cycle while shedding.
     - Stated: only after two refused cycles in a row, or in a stall.
     - test=back_to_back, phase 5
     - fixed
   * - N6
     - (serious) A runt with idle cycles inside it is half-copied early and does not step the drop
       count, so the next packet carries its beats.
     - The count steps at every rollback that discards written beats, runts included, and
       ``half_done`` never covers a packet whose descriptor the walker has not loaded.
     - test=drops, phase 2 (four 40 B runts that idle 24 cycles before their last beat, each
       followed at once by a packet at the same addresses, data checked); assertions in every run
     - fixed
   * - N7
     - (serious) The drop count has no stated width, and the descriptor sizes leave no room for it.
     - 4 bits, and 86-bit descriptor entries. A word trails the rx side by about 10 ns, in which a
       port can discard at most about 5 packets, so the count cannot wrap between two words.
     - specification, sections 2.5, 3 and 6
     - fixed
   * - N8
     - (serious) The new handshake is in no crossing, latency or reset table, and a core reset can
       deliver a word from before the flush.
     - Added to the tables. The flush clears the rx end and the count, and the core takes no word
       until its FIFO is ready after the flush.
     - test=reset_core, sign-off's crossings check
     - fixed
   * - N9
     - (minor) The level has three definitions.
     - One level, with the arriving packet counted, serves urgency, spill mode, pressure and the
       room test, and the interface says so.
     - documents
     - fixed
   * - N10
     - (minor) ``ROOM_COVER`` has no value, and three sections still state the old policy.
     - 19 beats, with its derivation; sections 2.3, 2.7 and 4.2 corrected.
     - documents
     - fixed
   * - N11
     - (serious) The burst of 24 and the one-port window stay under one beat a cycle.
     - The misses stand in the sign-off's open items, and the interface's rate section names the
       cases that leave slower.
     - test=back_to_back, test=workload, test=bursts
     - open, listed
   * - N12
     - (minor) Figures of the rate section that do not add up.
     - Corrected from the model: shedding starts at cycle 369 of case ``e2_burst`` with its reason,
       the longest burst is 26 packets in the model, about 0.8 beats a cycle through a full spill,
       and about five cycles per refused beat.
     - documents
     - fixed
   * - N13
     - (minor) A popped head that does not block could be read as allowing a reorder.
     - "On its way" means committed on the rx side and not yet visible in the core, which the
       ordering rule covers.
     - the ordering checks of every run
     - fixed
   * - N14
     - (minor) Shedding cannot be seen, so a legal drop cannot be told from a fault.
     - ``STATUS`` bit 1 (``SHEDDING``). A count of drops with room outside shedding was not built.
     - test=back_to_back, phase 2 (``SHEDDING`` 1 after 1,000 cycles of 64 B overload, 0 once the
       ports are idle)
     - fixed

Case M1 of section 4 is replaced by the ranking above, and case M3 is fixed by urgency that counts
the arriving packet: test=order with the start and ``tx_tready`` pattern of seed 4 replayed drops
nothing.

6 Known misses
==============

Every testbench run of the sign-off passes with the sign-off's seed. The misses below stand in the
sign-off's list of open items with their figures, run as listed misses in ``make bench-misses``,
or fail at other seeds in sweeps of the twelve sign-off runs and the runs of ``make bench-extra``
and ``make bench-misses`` at seeds 1 to 12 on commit a8a711a, in the sign-off's simulator (V) and
in the four-state simulator (F).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Reason
   * - egress rate under continuing overload
     - The worst figures are 1.0000 with 64 B packets, 0.9990 with the mix after the drain,
       0.9978 with one fast port (V 9) and 0.9998 with one refusal in twenty, against one beat a
       cycle. Only the one-port window misses in the sign-off's own run. test=overload_64b loses 1
       to 4 cycles in each of its 64 B windows (D7), and test=overload_windows up to 9 in a
       one-port window and 5 in a mixed one (P3). The specification, section 4.5.4, gives the
       causes.
   * - drain below the egress rate
     - test=drain_rate loses 1 to 4 cycles after a stall of 300 cycles and carries 0.891 to 0.971
       beats a cycle after 350 and 400 cycles (D2). No port drops in it, in test=drain_stalls or
       in test=live_stall_load.
   * - drop at the placement reserve
     - test=order fails at V 9 and F 11, where a stall of about 670 to 740 cycles at 0.2 of line
       rate fills the spill to its placement reserve and a packet drops while it is there. The
       reserve rule (specification, section 2.3) allows it.

7 Review of the takeover pause
==============================

Until now a takeover answer that moved a stretch boundary cleared ``ready_q`` for the cycle after
it (``stretch_moved`` in the egress streamer). Two changes were weighed: keeping that pause only
when the pair read in the next cycle lies at or past the answer's beat (``cur_answer_beat <=
pair_after``, with ``pair_after`` the next pair if a read issues and the current pair otherwise),
and removing it for takeovers altogether, so that only a conversion answer costs a cycle. The RTL
of the egress streamer, the copy engine, the run manager, the spill buffer and the top level at
commit 32d8bd8 was read against the specification, sections 2.5 and 2.7, and the interface
specification's egress section, together with the history of these files. No simulation was run
for this review.

In the cases below a run winner is taken in cycle t. The takeover request is registered in t+1,
where the engine reads no beat of the packet, and the answer k arrives in t+2. The streamer writes
the new ``page_until`` at the end of t+2, so only ``ready_d`` in t+2, which sets ``ready_q`` in
t+3, is worked out against the old stretch registers. Every other decision in t+3 and after uses
the new values.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 20 33

   * - ID
     - Case
     - Severity
     - Changes
     - Fix and test
   * - T1
     - The stretch registers read in t+2 still hold ``page_until = page_from = cur_beats`` and
       ``ahead_valid`` 0, so ``ready_d`` is a fill-count test (``ready_stay``, ``ready_next``, or
       ``ready_link`` at a page end), never a live test or an ahead switch. The engine answers
       ``k = head_beat + head_mid`` and reads nothing more of the packet except the stop beat
       k-1, so no fill count ever covers a beat at or past k. A pair at or past k therefore fails
       the test, as a needed count is at least its offset plus one, and ``ready_q`` is 0 in t+3
       as with the pause. A pair below k is a page pair under the old and the new boundaries
       alike.
     - none
     - Proposed change safe by construction. Removal safe, but it relies on the engine stopping
       at k and on the run manager clearing fill counts at each free. Both give the same
       ``ready_q`` in every cycle, so the same figures.
     - No fix. Add the assertion ``takeover_pair_unwritten``: a takeover answer with
       ``cur_answer_beat < cur_beats`` and ``cur_answer_beat <= pair_after`` implies that the
       fill-count test of ``ready_d`` is false. By reading it holds on this RTL and fires when a
       fill count is left uncleared at a free and a takeover lands at k = 16 (neither was
       simulated). Test: a placed 1,518 B head wins with
       its copy 8 beats or more ahead of the stream (pair 4 issues in t+3), and one whose copy
       has just started (t+3 idle).
   * - T2
     - A page switch: k = 16m and pair 16m-2, a page end, issues in t+2. That pair needed offset
       15 written, which the engine writes with its crossing, and the streamer sees fill and link
       in the same cycle, so ``link_q`` is the crossing page. That page comes from a spare slot,
       is never written because the copy stopped at k, and reads fill 0, so ``ready_link`` is 0.
       Links are not cleared at a free, but a stale link is read at a page end only after an
       offset 15 written without a crossing, which happens only at a packet's last beat, where
       ``leave_page`` is off.
     - none
     - Both safe.
     - No fix. Test: takeovers at k = 16 and k = 32 with the stream issuing pair 14 or 30 in
       t+2, with ``takeover_pair_unwritten`` of T1.
   * - T3
     - The crossing page of T2 is lost when a conversion meets the live stretch ahead at a page
       boundary. With k = 16m, the stream still before pair 16m-2 and the stretch converted
       ahead, the issue of pair 16m-2 takes ``ahead_switch``, which frees the current page and
       moves to the new chain instead of to ``link_q``. The crossing page is never stood on, so
       no read frees it and it stays out of the free map, while ``page_return`` gives its count
       back to ``FREE_PAGES``. The map then holds one page fewer than the count after each such
       case until a core reset, and a copy whose crossing waits for a spare page can stop.
     - real hazard (lost pages), found by reading only
     - Not caused by the pause. Neither change alters it. Removal lets the conversion answer
       of T5 meet this switch in t+3.
     - Fix: after an ``ahead_switch`` at a page end that is not the last pair, free ``link_q``
       in the next cycle, which has no read and so no other free, and count it in ``freed``.
       Test: a ``long_stall`` phase with a takeover at k = 16 and a stall while the stream reads
       pair 10, and a check once the spill is empty that every run page is in the free map or a
       spare slot.
   * - T4
     - The last pair and a single last beat. A last pair or single beat at or past k is not
       written, so the old test is false (``needed_next`` and ``needed_stay`` count one beat for
       a single). A single last beat at k leaves live in t+4, where ``live_ok`` needs no half
       copy.
     - none
     - Both safe.
     - No fix. Test: run winners of 65 B and 97 B (odd beat counts) taken over at their last
       pair.
   * - T5
     - A conversion racing the answer. None comes in t+2 for the same port, since the engine
       takes no conversion while ``takeover_req`` is high and has one answer register. One in
       t+3 needs a request pending before t+2, and ``want_cur`` is 0 before the answer, so it
       comes only for a FIFO-head winner of the same port in the winner register. The engine
       converts its first live entry, the taken-over packet, from k. Conversion answers keep
       their pause in both changes. If a page pair issues in t+3 and is the last before k,
       ``ahead_answer`` switches chains in that cycle, as in any later cycle. A live read in t+3
       is blocked in ``issue`` by ``convert_pending``, not only by ``port_blocked``.
     - none
     - Both safe.
     - No fix. Test: a 64 to 96 B run winner of port 0 with a FIFO-head winner of port 0
       waiting behind it and ``tx_tready`` low from the take, with the assertions
       ``ahead_converted_whole`` and ``ahead_before_stretch`` and the scoreboard.
   * - T6
     - A core reset around the answer. The streamer, the engines, the run manager and the spill
       buffer share the synchronous core reset, which clears ``takeover_req``, ``ans_valid``,
       ``ready_q``, ``cur_valid``, ``convert_pending``, the order queues, fill counts, links and
       the free map, so no answer outlives it. The pause plays no part.
     - none
     - Both safe.
     - No fix. Test: test=reset_core with the core reset in t+2 and in t+3.
   * - T7
     - ``winner_take`` in t+2, or k equal to ``cur_beat``. A pair issued in t+2 passed a fill
       test in t+1 and lies below k. A last pair issued in t+2 therefore means a finished copy,
       answered as the whole packet with no stretch, so the answer that the take discards
       carries nothing. With k equal to ``cur_beat`` no pair can issue in t+2, and ``pair_after``
       equals k.
     - none
     - Both safe.
     - No fix. Covered by the assertion ``takeover_not_behind`` and T1's test.
   * - T8
     - A takeover that lands at or before the next pair still costs t+3 in every variant,
       because the first live pair's readiness (``live_next_ok`` or ``live_ok``, with
       ``port_blocked``) is first worked out in t+3.
     - lost cycle only
     - Unchanged by both.
     - Optional: use ``cur_answer_beat`` for ``page_until`` in ``ready_d`` when ``cur_takeover``.
       This puts the answer's beat on the readiness path, whose timing was not examined. Test:
       the cycle count of T1's second case.
   * - T9
     - The proposed change behaves as the removal in every cycle, since the pause it keeps falls
       where the fill test is false anyway, but it adds a compare of the answer's beat with
       ``next_beat`` or ``cur_beat`` to the ``ready_d`` path. Synthesis was not run for either.
     - minor
     - Either change can be taken.
     - Removal is preferred with ``takeover_pair_unwritten`` in place. The bench figures of the
       two changes should then match exactly, which is a check still to be run.

The first change was taken: a takeover answer costs the cycle after it only when the pair read in
that cycle lies at or past the answer's beat, and a conversion answer always costs it. Two
assertions were added to the egress streamer before the change. ``live_pair_half_copied`` fails
when a live pair issues without its half copy, and ``page_pair_written`` fails when a page pair
issues before the fill count of its page covers it. Both hold in every testbench run of the RTL
before the change at seeds 1 to 6, and at seeds 7 to 12 of the six runs that hold takeovers, and
after the change in the 12 sign-off runs at seed 1 and in the six takeover runs at seeds 1 to 12.
After the change test=workload fails at seed 10 on ``placement_never_delays`` (case L2), which the
RTL before it passes at that seed. Each was seen to fail on a deliberately wrong streamer: ``page_pair_written`` in 11 of
the 12 runs with ``ready_d`` forced to 1 after a moved boundary, and ``live_pair_half_copied`` in
8 runs with the live readiness blind to the half copy. test=takeover_wrap now opens with live
stalls of 32 cycles, which give takeovers answered at beat 0 while the stream stands at beat 0
(T7), and its phase at a converted packet's address ends test=long_stall, one of the sign-off
runs.

T9's check was run. With the pause kept where the next pair turns live and with the pause removed
for takeovers altogether, the testbench output is the same line for line in the 12 sign-off runs
at seed 1 and in 72 runs of the six takeover runs at seeds 1 to 12, so neither the assertions nor
any other check can tell the two apart, as T1 predicts. The page end of T2 cannot occur: the
answer comes two cycles after the take, when the stream stands at beat 2 at most. T3 stays open,
with neither its fix nor its test written. The directed tests proposed for T4, T5 and T6 and the
assertion ``takeover_pair_unwritten`` of T1 were not written.

Case T5 names too narrow a source of a conversion pending at a takeover. A FIFO-head winner of the
same port reaches the winner register two cycles after the take at the earliest, so it cannot
ask in t+1, and the only request that can be pending then is one left from the previous live
packet of the port. That request meets a live entry only while that packet's last live read is
pending, which blocks the conversion by itself. The term ``~takeover_req`` of ``convert_act`` is
therefore redundant, which is why mutant 107 of signoff_17, which drops it in copy engine 2,
survived. In the twelve runs at seeds 1 to 12, with the term removed in every engine, the takeover
and conversion requests of an engine were never high together, and the output equalled the RTL's
in every run.

8 Faults of release 1.3
=======================

The cases below were found at the ports and in the crossings of the RTL of release 1.3. Each is
fixed in the RTL, and its test fails on the RTL of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - With ``WATERMARK`` 8, four ports of 64 to 600 B and ``tx_tready`` low for 40 cycles in
       every 240, a snapshot reads ``OPEN_RUNS`` 2 and ``MAX_OPEN_RUNS`` 1. The maximum was loaded
       from the registered count, a cycle behind it, so a run that opened in the cycle before the
       capture was missing from it.
     - minor
     - The maximum takes the run count of the current cycle, and at a capture restarts from the
       ``OPEN_RUNS`` value captured.
     - every snapshot of the testbench, and test=capture_runs: 400 snapshots back to back in
       that traffic
   * - X2
     - The committed data pointer crossed to core_clk as a Gray code that moved by a whole packet
       at a commit, one synchronizer per bit. A core_clk edge between two bits' arrivals takes a
       mix of old and new bits: with the release pointer at 0 a commit from 0 to 64 can read 127,
       and the level then exceeds ``WATERMARK`` and starts spill mode, a placement or a conversion
       without cause.
     - serious
     - The committed pointer crosses as the held word of a two-phase handshake of its own. Every
       Gray pointer that still crosses steps by at most one count at an edge.
     - ``make crossing-skew``: each synchronizer input bit arrives after its own random delay
       below 0.9 ns, and every pointer view of a port FIFO must be a value that its source held,
       in the twelve sign-off tests

9 Review of falling timestamps
==============================

The interface specification, section 3.1, promises that a port whose timestamps fall still gets
every packet delivered once and intact, and counted. The copy engines and the streamer assume that
the packets of one port win in FIFO order, and the second merge broke that order for such a port.
The RTL of the second merge, the first merge, the copy engine, the egress streamer, the run
manager and the prefetcher was read for every use of that order.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - ID
     - Case
     - Severity
     - Fix and test
   * - F1
     - Port 0 commits packet A and then packet B with a lower timestamp. A is placed during a
       stall and B stays at its FIFO head. B wins as a FIFO head, older than A's run head, and its
       live entry queues behind A's copy entry. The streamer's live reads then read A's pairs at
       the release pointer, A's takeover meets the wrong entry, and the egress carries words of
       another packet, loses a page for good or stops with ``tx_tready`` high.
     - serious
     - Each placement carries a 6-bit placement number of its port. A run head competes only as
       its port's earliest placed packet not yet won, and a FIFO head only while its port has no
       such packet (specification, section 2.4), so a port's packets win in FIFO order. With
       rising timestamps no decision changes. The copy engine's assertion ``live_after_placed``
       checks that no placed packet of the port waits when a FIFO head wins. Test:
       test=falling_timestamps, which fails on the RTL before the fix at every seed tried.
   * - F2
     - Under F1's rule alone, a packet placed below an earlier packet of its port can reach its
       run's head while that packet waits in another run, and cannot win there. Packets of other
       ports behind it wait with it while newer packets of ports whose timestamps rise leave
       (test=falling_timestamps with seed 7: port 2 ahead of an older packet of port 3 in a round
       in which neither falls).
     - serious
     - Such a placement is a fall, and its run takes no later packet until it empties
       (specification, section 2.3), so a head that cannot win hides no packet of a rising
       port. Test: test=falling_timestamps with seed 7.
   * - F3
     - A candidate left out of the compare could leave no candidate that can win.
     - none
     - The earliest placed packet not yet won is the head of its run, since its run's earlier
       packets were placed before it, and the earliest of its port, so it always competes. The
       assertion ``run_head_eligible`` checks that one run head competes whenever every open run
       shows its head.
   * - F4
     - The placement numbers wrap, or a count misses a placement or a win at a reset or a drop.
     - none
     - A placed packet holds at least one of the 39 unreserved pages until it wins, so at most 39
       of a port wait and 6 bits never wrap onto one of them (assertion ``sequence_bounded``).
       Placements are counted at their pop, which comes before the port's next placement
       (assertion ``sequence_counted``). A core reset clears the counts with the runs. An rx
       reset or a drop only removes packets that never reached the descriptor heads, so no count
       changes.

The twelve sign-off runs give the same output line for line before and after the fixes at seeds 1 to
3, with ``NUM_RUNS`` at 6 and at 12, except test=bursts, whose step-back phase now keeps port 2 in
arrival order and gives each of its falls a run of its own. With ``NUM_RUNS`` at 12 that phase fails
before and after, because it expects six runs. test=falling_timestamps fails on the RTL before the
fixes at seeds 1 to 12 with both settings: a falling port's packets leave out of arrival order, or
``live_read_on_live_head`` or ``placement_never_delays`` fails. With the one-port order left
unchecked and the assertions off, the same RTL sends wrong data, reads ``FREE_PAGES`` 8 or 9 after a
drain and stops the egress at seeds 2, 3 and 6 of 1 to 6. After the fixes the test passes at 25 of
the seeds 1 to 30 with both settings. The other five fail ``placement_never_delays`` (case L2): the
head placed had competed for five cycles or more, and its port had no placed packet waiting.

10 Review of the offer count
============================

Shedding started in the drain of any stall backlog, because the drain keeps a port above
``SHED_MARK`` for more than ``SHED_CYCLES`` whatever the load. The first merge now counts a cycle
as pressed only while the ports offer more than the egress carries, by a count of every beat that
arrives at a port (specification, section 4.5.2, point 1). It places an urgent head only while its
port is receiving (section 2.3), gives the copies every second cycle while a placement waits for
them and the ports offer less than the egress carries (section 4.5.2, point 8), and
counts every cycle with the count above 64 as pressed. It does not place the
second merge's oldest candidate just before a decision (section 2.3). The cases below were worked
through the RTL with the testbench at seeds 1 to 12. Section 11 replaces the fixes of O1, O4 and
O7.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - O1
     - (serious) Four ports at 0.73 of the egress, stalls of 400 and 600 cycles: after the stall
       the spill is at its reserve and the FIFOs nearly full, every arriving beat must be copied
       whole, and the copies lose their bank slots to the stream, so the copy queues stay full and
       ports drop with 12 to 20 pages free.
     - Pressure only while the count of arriving beats exceeds 64 beats, and the streamer leaves
       every second cycle to the copies while a placement waits for them below that count.
     - test=stall_drain (passes at seeds 1 to 12, fails at every seed on the RTL of a5150c7)
     - replaced (D1)
   * - O2
     - (serious) After a stall in continuing overload every FIFO is full, so the written pointers
       show only what the egress takes.
     - The count adds every beat that arrives, dropped or not, in every cycle, stalls included,
       so it shows the overload when tx_tready rises.
     - test=workload, mixed window (0.9996 at seeds 10 and 12, where no packet is committed, and
       1.0000 at the others, against 0.9973 at a5150c7)
     - open, 1.0000 in the sign-off's own run
   * - O3
     - (serious) Urgent heads placed in the drain of a backlog win with unfinished copies, so the
       drain loses cycles, also with idle ports.
     - An urgent head is placed only while a beat has arrived at its port within 31 cycles.
     - test=workload drain over the whole backlog and test=stall_drain idle drain (1.0000 at
       seeds 1 to 12; the idle drain fails at every seed on the RTL of a5150c7)
     - fixed
   * - O4
     - (serious) Case L2: the first merge places the next winner before shedding starts.
     - The oldest candidate of the previous cycle is not placed while the streamer has at most
       three reads left, nor the oldest FIFO head in the two cycles after a decision.
     - assertion ``placement_never_delays`` (passes in the twelve runs and test=stall_drain at
       seeds 1 to 12; failed at 6 of those runs at a5150c7)
     - replaced (D5)
   * - O5
     - (serious) Case N3: a writer that refuses one cycle in eight keeps the core shedding.
     - While shedding, a refused cycle counts as pressed only while a port holds more than 64
       beats or the offer count exceeds 64 beats.
     - reasoning only
     - fixed in the RTL, not simulated
   * - O6
     - (minor) A stall that outlasts the spill at this load leaves it at its reserve (one page a
       packet) and the FIFOs nearly full, so ports still drop in the drain.
     - None. Ports drop only with the spill at its reserve: 0 to 4 packets a port after the
       400-cycle stall of test=stall_drain and 6 to 11 after the 600-cycle one, against 2 to 5 and
       8 to 10 at a5150c7, where some dropped with room.
     - test=stall_drain
     - accepted
   * - O7
     - (serious) Port 0 at line rate with 1,518 B packets, after a live stall of 72 to 100 cycles:
       the whole copy of its placed head gets two bank slots in three beside the drain stream,
       about 0.65 beats a cycle against 0.73 arriving, and a takeover of the unfinished copy
       leaves the rest unread for 22 cycles, so the FIFO fills and the next packet drops with 24
       to 35 pages free.
     - The streamer also leaves every second cycle to the copies while a port above
       ``WATERMARK`` that is receiving has a whole copy at the head of its order queue and the
       spill holds at least 16 unreserved pages.
     - test=live_stall_mid (passes at seeds 1 to 12, fails at every seed on the RTL of 33bccd6)
     - replaced (D2)

11 Review of the drain below the egress rate
============================================

The copy cycles of O1 and O7 gave every second cycle to the copies whenever a receiving port's
placed head waited for its copy, and in the drain of a stall backlog at 0.73 of the egress that
held most of the time, so the egress fell below the ports' offer and the spill stayed at its
reserve. The change that replaced them was worked through the RTL of commit 69f8647 with
test=drain_rate, test=live_stall_load, test=chain_drain, test=placement_yield and
test=overload_64b, each of which fails on the RTL of 9fc7c7c, at seeds 1 to 12 in the four-state
simulator.

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - D1
     - (serious) Four ports at 0.73 of the egress, stalls of 250 to 400 cycles: the copy cycles
       halve the drain, the spill sits at its reserve for the whole load and ports drop with
       ``tx_tready`` high.
     - The broad copy cycles are gone. A head is placed only where its FIFO could fill before it
       wins (specification, section 2.3), so packets leave live once the spill's older packets
       have gone.
     - test=drain_rate: every drain empties the spill and no port drops at seeds 1 to 12;
       the drain after 250 cycles carries one beat a cycle
     - open: the drains after 300 to 400 cycles lose cycles (D2)
   * - D2
     - (serious) The same drain needs about 3.8 of the 4 bank slots a cycle while the spill still
       holds older packets, and a whole copy beside a full-rate stream got two writes in three
       cycles, below a port's line rate.
     - Each copy engine keeps the four beats of its write buffer in one slot for each bank and
       asks every bank for which it holds a beat that can be written: the first beat, and page
       beats behind it on the first one's page. It is granted the banks that the stream, the
       prefetcher and the descriptor writes leave free, up to four beats a cycle. The banks serve
       the stream's own engine first, and a port within 16 beats of full with its copy waiting
       before it. Such a port makes the streamer leave it a cycle when the stream's pair holds
       its first beat and no beat behind it can go instead, and every second cycle within 8
       beats of full, outside overload. The walker makes no early half copies for a port whose
       heads are being placed.
     - test=drain_rate (F, seeds 1 to 12, 53900e0): after 300 cycles 1 or 2 cycles are lost,
       after 350 and 400 cycles the drain carries 0.904 to 0.931 and 0.870 to 0.915 beats a
       cycle and empties the spill 871 to 1,231 cycles after ``tx_tready`` rises, within the
       test's bound at every seed (69f8647: 5 to 7 cycles, 0.82 to 0.92, 617 to 2,318 cycles)
     - open
   * - D3
     - (serious) One or two ports back to back at line rate with long packets: a long head above
       ``WATERMARK`` is copied at less than the port's line rate, wins before its copy ends, and
       its live rest waits behind its page stretch while the next long packet arrives, so the
       FIFO fills.
     - D1 and D2 shorten it. A placed packet that is taken over while its copy has read twice as
       many beats as remain goes on being copied whole, so that its FIFO keeps being released
       (53900e0).
     - test=live_stall_load: drops in 6 to 16 of 31 stalls (F, 53900e0; 10 to 19 on 69f8647,
       23 to 25 on 9fc7c7c)
     - replaced (P2)
   * - D4
     - (serious) A pick held from a stall is placed a few cycles into a drain with idle ports and
       wins before its copy is far enough.
     - A held pick is placed only while its head is still usable.
     - test=chain_drain (passes at seeds 1 to 12)
     - fixed
   * - D5
     - (serious) In the cycle after a FIFO head wins, the yield's inputs still name that head, and
       at the end of a refusal of two cycles or more the registered ``tx_tready`` keeps the yield
       off, so the next winner is placed and its pop holds the decision.
     - The second merge works out each FIFO head's lead, and a head within 16 beats of its win is
       not placed outside a stall, in short refusals too. The lead leaves out a decided winner
       once its candidate is gone, because counting it twice let a head through.
     - assertion ``placement_never_delays``, test=placement_yield (passes at seeds 1 to 12)
     - fixed
   * - D6
     - (minor) The switch from a taken-over packet's pages to its converted stretch always cost
       a cycle, also in a drain with idle ports.
     - The streamer looks up the converted stretch's page one pair ahead. A stretch that starts
       at a page end still costs the cycle, because the link register then holds the old page's
       link.
     - test=chain_drain
     - fixed
   * - D7
     - (minor) Four ports of 64 B packets from idle: a winner or its last pair waits for its half
       copy in the first cycles of the window.
     - None.
     - test=overload_64b: 1 to 4 cycles of about 4,250 lost in each window
     - open

The copy engine's write buffer and the cycles left to the copies were changed at commits 4011c08
and f5b4b1f (D2), with the RTL of f5b4b1f read against the specification, sections 2.2, 2.5 and
4.2, and measured with test=drain_rate, test=stall_drain and test=live_stall_load at seeds 1 to 12
in the four-state simulator. In the drain after a stall of 400 cycles at seed 1 the engines were
granted 1.45 writes a cycle on 69f8647 and 1.43 on f5b4b1f, about the ports' arrivals of 1.46,
with 0.71 and 0.68 banks a cycle free and asked for by no engine. The copies therefore keep up on
average on both. What the change gains is the catch-up of a copy that has fallen behind, which now
writes up to four beats a cycle where it wrote one, so that fewer cycles are left to it: 1,111
cycles without a beat in the drains after 400-cycle stalls at seeds 1 to 12, against 2,945. The
cycles that the drain still loses are the ones left to a copy that has fallen behind, the waits
for the half copy of a placed packet that won before its copy ended, and the waits for a page pair
not yet written (specification, section 4.5.2). A first version (4011c08) offered a second beat on a second write port; its entry
selection lay on the path to the banks' write data and missed the clock by 169 ps in the
synthesis estimate, and the slots by bank replaced it. Leaving no cycle to a copy whose first beat
waits for the stream's pair was tried on a scratch copy: the drain then carries 0.926 beats a
cycle after 400 cycles, but test=stall_drain drops with pages above the reserve at 9 of 12 seeds,
so that rule stays. Leaving no cycle to the copies at all lets test=drain_rate drop.

The drops of test=live_stall_load were traced at seed 1 on the same RTL. In one stall a placed
packet of 74 beats was taken over after 54 beats had been copied; the copy stopped, and the FIFO
released nothing for the 27 cycles in which the stream read the copied pairs, so the port dropped.
Commit 53900e0 lets such a copy go on (D3). In the drops that remain, one port's long packets win
one after another; once one of them streams before its half copies are ahead, the walker makes
them in step with the live reads on the same FIFO read port, so that packet and the next ones leave
at about half rate. The other port's head then stands within 16 beats of its win by the second
merge's lead, which counts two beats a cycle, so it is neither placed nor leaving, and its FIFO
fills. No change was made for this.

The cycles that test=overload_64b loses were traced at seed 1: the written pointer crosses to
core_clk as the held word of a handshake, every five to six core cycles, so the walker sees the
beats of a 64 B packet only with its commit and cannot make early half copies of it. The first
pair of a packet that wins about four cycles later then waits a cycle for its half copy when the
bank of that write or the port's read port is taken. No change was made for this either.

12 Review of the drops with pages free
======================================

Two loads below the egress rate still made ports drop with the spill far above its reserve on the
RTL of commit 7baa9ec: the load of test=drain_rate going on through two stalls (test=drain_stalls,
which fails there at seeds 1 to 12), and the live stalls of test=live_stall_load. Both were traced
with monitors on the first merge, the copy engines and the ingress ports, and changed at commit
a8a711a. The runs are given in the run record "The placement yield and the takeover near full".

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - P1
     - (serious) A head whose lead was under four times its length was yielded while the level and
       3/8 of the lead stayed under 120 beats. The lead counts only the candidates, not the older
       packets behind the run heads, so the head waited far longer and its FIFO filled, with 24
       and more pages free. The rx side sees the release pointer about 7 beats behind the core's
       level while the FIFO is read, so a port dropped at a core level of 121.
     - The yield always counts the spill's used pages, and a yielded head must leave 16 beats of
       room by its win (``YIELD_ROOM``, specification, section 2.3).
     - test=drain_stalls (passes at seeds 1 to 12 in both simulators)
     - fixed
   * - P2
     - (serious) A placed packet of 68 beats, taken over after 46 beats had been copied, stopped
       its copy. Its FIFO, holding three more placed packets behind it, released nothing for 24
       cycles while the stream read the copied pairs, and the port dropped at a level of 121.
     - The copy also goes on whole when the FIFO, with the beats that arrive at line rate while
       the stream reads the copied ones, would come within ``COPY_ROOM`` beats of full
       (specification, section 2.5).
     - test=live_stall_load (passes at seeds 1 to 12 in both simulators; drops in 6 to 16 of 31
       stalls on 7baa9ec)
     - fixed
   * - P3
     - (minor) A long live packet whose descriptor crossed a few cycles before the written pointer
       of its last beats starts to stream before those beats are half-copied. The live reads then
       take the read port in every cycle, and the stream stops for 5 cycles at the first pair
       without a half copy.
     - None.
     - test=overload_windows: 3 or 5 cycles in 33 of 96 mixed windows, 5 to 9 in 33 of 120
       one-port windows; test=mixed_episodes: 5 cycles in 13 (F) and 8 (V) of 60 windows (traced
       at F 1, window 0: a 93-beat packet stops at beat 86)
     - open
   * - P4
     - (minor) With placements made earlier, the drain after stalls of 350 and 400 cycles waits more
       often for page pairs that a copy has read and not yet written, because the banks that the
       stream's page reads leave are taken.
     - None.
     - test=drain_rate: 45% of the cycles without a beat after 400-cycle stalls (F)
     - open

13 Review of the windows from idle and the drain cycles
=======================================================

Four inputs were added to the testbench as listed misses at commit a2d7038 (test=drain_cycles,
test=start_64b, test=one_port_windows, test=mixed_episodes) and swept at seeds 1 to 12 in both
simulators on the RTL of commit a8a711a. Their lost cycles were traced with the egress trace. The
runs and three RTL changes tried and not kept are given in the run record "The drain below the
egress rate, the start of overload, and the read port".

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20 15

   * - ID
     - Failing case
     - Fix
     - Covered by
     - Status
   * - W1
     - (serious) The drain of stalls of 250 to 350 cycles at 0.73 of the egress loses cycles at
       every seed, for the causes of P4 and of point 8 of the specification, section 4.5.2. Every
       run packet starts on the first bank pair, so its short last row always falls there.
       Swapping the pairs of half the run packets takes 58 to 69% of these cycles away, but moves
       the stops of W3 so that the worst one-port and mixed windows get worse.
     - None.
     - test=drain_cycles: 0.9435 at worst (V 8)
     - open
   * - W2
     - (minor) With every port starting 64 B packets at the same edge from idle, the second
       winner waits a cycle for the half copy of its first pair, the window's third cycle.
     - None.
     - test=start_64b: one cycle in 17 (F) and 19 (V) of 168 windows
     - open
   * - W3
     - (minor) A long FIFO packet that wins right after a packet of its own port whose copy went
       on whole after its takeover has half copies of only part of its beats, since the copy held
       the port's read port; its live reads then hold the read port, and it streams the rest at
       about half rate (traced at F 1, window 2: 42 of 95 beats half-copied, 30 cycles lost). The
       packet before had been half-copied as it arrived and was placed as its FIFO filled at the
       window's start, so the read port read its beats twice.
     - None.
     - test=one_port_windows: 0.9926 at worst (F 1)
     - open
