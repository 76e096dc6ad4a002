===========================
Okavango-MB integration
===========================

1 Block
=======

Okavango-MB is the timestamp merge buffer for one group of four 100G ports. It is delivered as one
flat hard block, ``okavango_mb``, in ASAP7, with 12 SRAM macros inside. The die is sized from the
synthesized netlist and measures 265.68 x 177.12 um. The recorder uses four of
them. Ports, registers and the ordering rule are given in the Okavango-MB interface specification,
and the design in the Okavango-MB specification.

2 Clocks
========

The block needs three clocks, asynchronous to one another, with the sources listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Clock
     - Source and pin edge
     - Functional
     - Shift mode
     - Insertion inside the block
   * - ``core_clk``
     - chip clock generator, south edge at the southwest corner
     - 1.1 GHz
     - 100 MHz
     - 350 ps at most
   * - ``rx_clk``
     - MAC, west edge
     - 800 MHz
     - 100 MHz
     - 300 ps at most
   * - ``hclk``
     - AHB fabric, north edge
     - 400 MHz
     - 100 MHz
     - 300 ps at most

The setup uncertainties assumed are 27 ps on core_clk, 35 ps on rx_clk and 75 ps on hclk, and 8 ps
for hold on all three. The capture writer on the egress must be clocked by the same core_clk.

3 Resets
========

The three resets are active low. ``core_rst_n`` and ``rx_rst_n`` may be asserted and released at
any time, because the block synchronizes both edges. ``hresetn`` must be released on an hclk edge,
as the AHB fabric does, because the block uses it directly and times it as an AHB input.

Each reset must stay low for at least 40 ns with all three clocks running. The resets need no
sequence among themselves and may overlap. The capture writer must share ``core_rst_n``, since a
core reset drops ``tx_tvalid`` and discards every packet held in the block. After every rx reset,
power-up included, the beats up to and including the first ``tlast`` on each port are discarded and
counted as one drop. After a core reset, packets that start within 10 ns of the release may be
dropped, and the block runs on the default configuration for about 15 ns until the configuration
held in its registers has been sent again.

From the fourth core_clk edge of a core reset, ``tx_tvalid``, ``ahb_hreadyout`` and ``ahb_hresp``
are known even where every register started unknown, and ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``
and ``tx_tuser`` read 0 until the first beat. A core reset stops a packet on its way out at once,
whether it is read from the spill or live from its FIFO. An rx reset alone lets a packet being sent
from its FIFO finish, since its committed beats and half copies survive.

4 Port budgets
==============

Port budgets count from the mean clock arrival at the block's port registers, which lie within
30 ps of their mean for each clock. Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and
every output to drive 10 fF. The budgets are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Edge
   * - ``rx0_*`` to ``rx3_*``
     - rx_clk
     - 0 to 500 ps
     -
     - west, MAC pin order, port 0 north
   * - ``tx_*`` outputs
     - core_clk
     -
     - 0 to 410 ps
     - east
   * - ``tx_tready``
     - core_clk
     - 0 to 455 ps
     -
     - east
   * - ``ahb_*``, ``hresetn``
     - hclk
     - 0 to 1,250 ps
     - 0 to 1,375 ps
     - north
   * - scan and test ports (shift mode)
     - all
     - 0 to 3,000 ps
     - 0 to 3,000 ps
     - south, west half

5 Physical view
===============

Signals route on M1 to M7 inside the block. The supply is carried on straps of 1.8 um every 5.6 um
on M8 and M9, which are the block's supply pins. The block's static drop estimate assumes that the
chip grid feeds each rail at points 50 um apart, as its bumps would, and the drop is budgeted at 3%
of the supply per rail. In the chip hierarchy the drop of the chip grid adds to it, so the two
levels share the chip's drop limit.

Scan has 16 chains, each in one clock domain, between ``scan_in[i]`` and ``scan_out[i]``. In
functional mode ``scan_en`` and ``test_mode`` must be held at 0.

6 Egress behaviour
==================

Packets leave in timestamp order within the ordering rule of the Okavango-MB interface
specification, section 5. A packet may leave from a run in the spill or live from its port FIFO,
where one beat of each pair comes from a half copy in the spill and the other from the FIFO. The
capture writer sees no difference between the two, but ``tx_tvalid`` can be low between beats of a
live packet while its half copy is made, as the interface allows.

In continuing overload the block keeps the egress at one beat a cycle and lets the ports drop whole
packets, counted, although the spill may still have pages. It counts every beat that arrives at a
port against the two that one egress beat carries, enters this state after 128 cycles in which the
ports offer more than the egress carries, and shows it in ``STATUS`` bit ``SHEDDING``. It leaves it
when the overload ends or ``tx_tready`` falls for two cycles or more. A drop with free pages above
the placement reserve is therefore expected only while ``SHEDDING`` is set, and in the first cycles
of a stall that starts while it is set. A stall longer than the spill can hold at the offered load
leaves the spill at its reserve, and ports then drop in the drain until it has room again. The
Okavango-MB interface specification, section 3.2, gives the rules.

The block is not signed off. In signoff_27 (commit ea1a886) the egress carries one beat a cycle
while a stall backlog drains, under continuing overload of 64 B packets and with the mixed lengths,
and 0.9990 beats a cycle with one fast port, or 0.9818 counted from the first egress beat
(testbench, seed 1). At other seeds and port offsets the mixed and one-port windows lose up to 5
and 9 cycles (0.9990 and 0.9978 at worst), and 64 B windows from idle 1 to 4 cycles. With every
port starting together from idle, one-port windows lose up to 32 cycles (0.9926 at worst). While
the ports keep offering about 0.73 of the egress after a stall of 250 cycles or more, the drain
carries 0.891 to 1.000 beats a cycle (0.9435 at worst after stalls of up to 350 cycles), and no
port drops. The Okavango-MB specification, section
4.5, and the design review give the causes.

7 Hand-off
==========

The views listed below are built by ``make handoff`` into ``build/handoff`` from the final layout
and the parasitics of the whole sign-off run signoff_27 (commit ea1a886), which ended in SIGNOFF OPEN
with 28 checks passed and only the one-port overload goal open. Its layout is built from the RTL
in one run, with the outline and pin sides of release 1.2. ``make handoff`` first checks that the layout, netlist and
constraints are the files that the sign-off report lists as read.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - View
     - Files
     - Content
   * - GDS
     - ``okavango_mb.gds``
     - merged final layout as sign-off reads it, with the macros as their abstracts
   * - LEF
     - ``okavango_mb.lef``
     - abstract with the outline, the pins with their layers and positions, and obstructions by
       layer
   * - Liberty
     - ``okavango_mb_SS.lib``, ``okavango_mb_FF.lib``
     - functional-mode timing models, each written in a session with only its own corner loaded:
       setup and hold of every input, clock to output of every output with the port registers'
       measured clock latency inside, and pin capacitances. The clock ports carry no driving cell,
       so the top times its own drivers.
   * - netlist
     - ``okavango_mb.v``, ``okavango_mb.physical.v``
     - final Verilog netlist with scan, without and with physical-only cells
   * - SPEF
     - ``okavango_mb_SS.spef``, ``okavango_mb_TT.spef``, ``okavango_mb_FF.spef``
     - the parasitics that sign-off extracted, one extraction written for each corner, so the
       three files are the same
   * - SDC
     - ``okavango_mb_func_SS.sdc`` and the same for ``shift`` and ``FF``
     - constraints of each mode as the timer holds them at each corner, written from
       ``flow/constraints``
   * - clock schedule
     - Okavango-MB specification, section 7.2
     - every core_clk group and L0 with its sinks, target, measured mean, spread and worst sink
       at SS and FF. Every sink of a group must lie within 15 ps of the group's target.

``make check-handoff`` times the hand-off netlist flat at SS and FF with the same corner's
parasitics and constraints, and compares every arc of the timing model within 2 ps and every pin
capacitance within 1%. On signoff_27 it found 0 misses at both corners, the largest
difference being 0.65 ps at SS and 0.39 ps at FF. On signoff_25 it found 0 misses at both corners,
the largest difference being 0.64 ps at SS and 0.30 ps at FF. On signoff_21 it found 0 misses at both
corners, the largest difference being 0.82 ps at SS and 0.40 ps at FF. On signoff_19 it found 0 misses at both corners,
the largest difference being 0.68 ps at SS and 0.36 ps at FF. On signoff_17 it found 0 misses at both corners, the
largest difference being 0.54 ps at SS and 0.39 ps at FF. On signoff_16 it found 0 misses at both corners, the
largest difference being 0.54 ps at SS and 0.39 ps at FF. On signoff_12 it had found one miss at FF, where the model's
hold check for a falling ``tx_tready`` against ``core_clk`` was 2.7 ps optimistic. The shortest
path of that port then passed through a full adder from its carry input to its carry output and on
to its sum output. The writer of the models does not follow a Liberty arc that starts at an output
pin, such as the one from carry to sum, and so timed the direct arc from the carry input, which
brings the register a rising edge with less hold instead of a falling one. A later layout can meet
the same limit, which ``make check-handoff`` shows as a miss; a top level should then add the
difference to that port's hold requirement or time the block flat. On signoff_6
the check found 0 misses at both corners. The macros have typical-only views, so every path through a macro, the block's power and
its static drop are estimates, and the timing models inherit that for the arcs that reach a macro.

On signoff_27 the core_clk port registers arrive at 303.3 ps at SS and 202.4 ps at FF (means), 14.4
and 10.5 ps later than in signoff_25, and the latest core_clk sink at 313.1 ps at SS, within the
350 ps insertion limit. The port budgets of section 4 count from these arrivals.
