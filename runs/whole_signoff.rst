.. ============================================================================
.. whole_signoff.rst : whole sign-off runs, project checks and RTL freeze
.. ============================================================================

Whole sign-off runs
===================

1. First whole run (signoff_1)
------------------------------

``make signoff THREADS=8`` ran on a clean clone of commit 54fab5f with an
empty build folder. It synthesized the RTL, built the layout to GDS and ran
``signoff run signoff/okavango_mb.toml --record -j 4``. The flow took about
10 minutes and the sign-off run 56 minutes (65 minutes in all). The final DEF
equals that of route_7 byte for byte, since the RTL, the flow and the thread
count were unchanged. The verdict was:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row okavango_mb:record: remove the row
   SIGNOFF FAIL okavango_mb (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, both modes at SS, TT and FF among them. The open
row that had stood for the missing record was removed, and
``runs/signoff.csv`` keeps the figures of this run. The main figures are given
in the following table.

=====================================  ==========================
Figure                                 signoff_1
=====================================  ==========================
setup slack, func, SS                  +24.2 ps
hold slack, func, FF                   +6.4 ps
setup slack, shift, SS                 +360.3 ps
hold slack, shift, FF                  +6.4 ps
core_clk port registers, SS            mean 341.3 ps, 31.5 ps max
                                       over the mean (limit 45.5)
power at the workload (TT)             103.3 mW
static drop, fed over every M9 strap   1.00% VDD, 0.93% VSS
cells at synthesis, placed             65,437 and 86,549
coverage, lines and branches           99.2% and 97.4%
mutants, all and control               29 of 30 and 17 of 20
drc, lvs, router violations            pass, pass, 0
=====================================  ==========================

2. Project checks on signoff_1
------------------------------

``scripts/cell_mix.py`` read the final DEF: the hold repair's 12,333 buffers
take 984.7 um2 of 14,988.7 um2 of standard cells (6.57%, under 8%), and SLVT
cells are 3,723 of 86,549 (4.30%, at most 25%). ``make scan-sim`` traced the
16 chains of the routed netlist (7 of 1,621 flops in core_clk, 1 of 543 in
hclk, 8 of 1,479 or 1,480 in rx_clk) and shifted a marker and 256 random bits
through each, with 0 mismatches. ``make reset-sim`` passed on the RTL and on
the synthesized netlist: from an unknown start, ``tx_tvalid``,
``ahb_hreadyout`` and ``ahb_hresp`` were known in every cycle after reset,
and the beat and read-data outputs wherever the interface defines them. A
weakness was found there and is allowed by the interface: ``tx_tkeep`` and
``tx_tdata`` stay unknown while ``tx_tvalid`` is low until the first packet,
because ``cur_last_bytes`` in the streamer has no reset.

Each script was seen to fail on a bad input. The cell check failed on buffers
and SLVT cells over their shares and on an unknown master (pytest). The scan
simulation failed on one flop's scan enable tied low (chain 3, 1,038
mismatches), on a clock gate's test enable tied low (chain 7, 832 unknown
bits) and on a scan input moved to the wrong net, and the chain tracer on a
cut chain. The reset simulation failed on a copy of the streamer without the
skid count's reset (``tx_tvalid unknown``, pytest).

3. Clock schedule on the sign-off parasitics
--------------------------------------------

The schedule script had measured route_7 on an extraction of its own, which
gave the vias no resistance. Given the sign-off run's SPEF, which has them,
the same tree read about 120 ps slower, as the following table shows (SS,
means of each group).

====================  ================  ===============  ============
Group                 own extraction    sign-off SPEF    target
====================  ================  ===============  ============
unscheduled (L0)      229.5             352.0            L0
spill macros          144.2             239.3            L0 - 80
prefetch registers    192.9             327.2            L0 - 40
merge registers       220.0             360.1            L0
port registers        217.8             379.8            L0
core_clk, latest      255.8             387.9            350 at most
====================  ================  ===============  ============

With the sign-off SPEF the script reported 8 misses at SS and FF. The flow
had scaled each group's offset by the ratio of its estimate to an L0 of
231 ps, measured without via resistance, so the offsets came out 1.5 times too
large: the banks stood 113 ps ahead of L0 instead of 80.

Route_8 (the settings of commit 4ab6a9f with ``CLOCK_SCHEDULE_L0`` = 352) was
checked with ``--only parasitics,slack`` and the schedule script on its SPEF.
The spill banks (276.7 against 267.1 ps at SS, 169.9 against 162.6 ps at FF)
and the prefetch registers (310.0 against 307.1, 193.3 against 187.0) came
within their 15 ps windows, the unscheduled skew was 53.8 ps, and sign-off
slack stayed positive (setup +27.4 ps at SS, hold +7.2 ps at FF). The egress
port registers stayed 25 ps after L0 (372.2 against 347.1 at SS), and the
latest core_clk sink arrived at 379.1 ps. Route_9 tried to move the egress
registers up the tree by that lag, as is done for the prefetch registers, but
no net up the tree came nearer to the target than the leaf's own, so no sink
moved, and the change was dropped.

The tree was built from LVT BUFx12, whose delay sets most of the insertion.
Route_12 built it from SLVT BUFx12 (route_11's settings otherwise, four
threads): the latest core_clk sink came at 308.2 ps at SS, the egress port
registers at 299.3 ps against an L0 of 291.0, and only the spill banks missed,
by 0.3 ps, because the flow still scaled the offsets by the old L0 of 352 ps.
Route_13 set ``CLOCK_SCHEDULE_L0`` to the measured 291 ps and ran with eight
threads, as the whole run does. ``--only parasitics,slack`` and the schedule
script on its SPEF gave the figures below (ps, means of each group).

====================  ===========  ===========  ===========  ===========
Group                 SS target    SS measured  FF target    FF measured
====================  ===========  ===========  ===========  ===========
spill macros          214.0        213.2        138.1        139.1
prefetch registers    254.0        265.7        163.9        171.6
merge registers       294.0        300.0        189.7        195.6
port registers        294.0        300.9        189.7        200.7
unscheduled (L0)      294.0        294.0        189.7        189.7
====================  ===========  ===========  ===========  ===========

The script reported 0 misses at SS and FF: insertion 309.7 ps (core_clk),
230.7 ps (rx_clk) and 135.3 ps (hclk) at SS, unscheduled skew 31.9 ps, and
port registers within 12.6 ps (core_clk), 7.9 ps (rx_clk) and 6.4 ps (hclk)
of their mean. Sign-off slack was +34.8 ps setup at SS and +7.3 ps hold at
FF. The faster tree also cut the hold buffers from 12,492 to 9,034 (5.03% of
the cell area), and SLVT cells rose to 4.54%.

The core_clk port registers also include registers reached from
``tx_tready``, such as ``u_streamer.alive`` at 334.7 ps, so their spread about
the mean reads 37.5 ps in the script against 30. The output registers
themselves lie between 368.3 and 375.6 ps. Sign-off's own port skew check
passed on signoff_1 (31.5 ps over the mean, limit 45.5 ps).

4. Static drop with bump feed points
------------------------------------

Sign-off fed each rail over all its M9 straps in signoff_1, which shows little
(1.0%). The plan feeds the block at points on the top straps spaced as the chip
grid's bumps would be, so ``[power] sources`` now lists 15 points a rail,
50 um apart, the VSS array 25 um east of the VDD array. ``--only ir`` on the
signoff_1 layout then failed:

.. code-block:: text

   fail drop/VDD: 3.3034 % (at most 3), 23.1 mV at u_port_fifo[0].u_ram_high.u_ram (47.728, 147.504)
   fail drop/VSS: 3.4644 % (at most 3), 24.3 mV at u_port_fifo[3].u_ram_low.u_ram (56.12, 18.72)

A map of the drop in tiles of 12.5 x 16.6 um showed 6 to 10 mV over the east
half and 15 to 24 mV over the west FIFO columns, where each register file
draws 5.3 mW by its view (the requirements estimate 1.5 mW), as the sign-off
run's table of instance power gives it. The sheet of the
M8 and M9 straps carried most of the drop. Route_10 widened those straps to
1.8 um every 5.6 um (0.62 of the first sheet resistance) and placed M7 every
5.4 um. Straps of 3.2 um were refused (the layers' maximum width is 2.0 um),
and 2.0 um straps 0.8 um apart gave 143 router violations on M8 (wires wider
than 1 um need 1.0 um). Route_10 routed clean and ``--only ir`` passed:

.. code-block:: text

   pass drop/VDD: 1.8964 % (at most 3), 13.3 mV at u_port_fifo[0].u_ram_high.u_ram (47.728, 147.504)
   pass drop/VSS: 1.9831 % (at most 3), 13.9 mV at macro_clock_15_stage (75.222, 162.54)

Route_11 joined the grid of route_10 with the schedule of route_8 (the
content of commit e723296). It routed with 0 violations and a final report
slack of +31.8 ps, 12,492 hold buffers (6.76%) and 2.40% SLVT cells.

5. Whole runs signoff_2 and signoff_3
-------------------------------------

Both ran ``make signoff THREADS=8`` on a clean clone with an empty build
folder, signoff_2 on commit e723296 (the wider grid and the schedule on the
sign-off L0, with the LVT tree) and signoff_3 on commit c81b510 (the SLVT
tree). The final DEF of signoff_2 equals that of route_11, and that of
signoff_3 equals that of route_13. Their figures are given in the following
table.

=====================================  ===============  ===============
Figure                                 signoff_2        signoff_3
=====================================  ===============  ===============
verdict                                SIGNOFF PASS     SIGNOFF PASS
checks passed                          28               28
setup slack, func, SS                  +33.5 ps         +34.8 ps
hold slack, func, FF                   +7.7 ps          +7.3 ps
setup slack, shift, SS                 +335.4 ps        +335.5 ps
static drop, VDD and VSS               1.90%, 1.98%     1.90%, 2.03%
power at the workload (TT)             102.6 mW         103.7 mW
placed cells                           86,889           83,224
signal wire                            779.0 mm         769.3 mm
time, flow and sign-off                68 minutes       64 minutes
=====================================  ===============  ===============

``runs/signoff.csv`` keeps the figures of signoff_3. Its last lines read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3222 s
   PASS  drc          3 of 3 items passed, 3446 s
   PASS  mutants      2 of 2 items passed, 3632 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS okavango_mb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make checks`` on the layout of signoff_3 passed all five of its steps:
hold buffers 9,034 cells, 739.3 um2 of 14,695.6 um2 (5.03%), SLVT 3,776 of
83,224 cells (4.54%), the schedule with 0 misses (section 3), all 16 chains
with 0 mismatches, and the reset simulation on the RTL and on the
synthesized netlist with no control output unknown. Sign-off's own port skew
check read the core_clk port registers at a mean of 283.8 ps at SS, 16.6 ps
under the latest.

6. RTL freeze
-------------

The RTL is frozen as of commit 4ab6a9f. Its content is unchanged since
commit 6decded, and none of these runs called for a change. From then on CI
runs the coverage check with the bench (71 s on signoff_1's sources), and an
RTL change needs a reason from a report, a review or a failing test, given in
its commit message.

7. Open and unchecked
---------------------

The cell count (65,449 at synthesis against about 50,000) and the egress rate
under continuing overload (0.72 and 0.93 beats a cycle) stay open in
``signoff/pending``, since both need an architecture change. The macros' power
and timing rest on their typical-only views, so the drop and every path
through a macro are estimates. The schedule script's figures rest on the
sign-off run's SPEF of the same layout; a run of the script without it
extracts without via resistance and reads about a third faster. The LEF
abstract and the Liberty views for integration were not built.
