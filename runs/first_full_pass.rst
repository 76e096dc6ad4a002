.. ============================================================================
.. first_full_pass.rst : clock tree, routing, GDS and the first sign-off
.. ============================================================================

First full pass
===============

1. Runs
-------

The clock tree, routing and final stages were run on the placement of the
synthesized netlist that is also ``files.synth`` (65,449 cells at synthesis,
the RTL of commit bef56df), with the flow's scripts of that commit and the
clock tree and routing stages added here. The last layout (route_7 below) was
made by ``make final`` with the build folder set to ``build/route`` and went
once through ``signoff run signoff/okavango_mb.toml -j 4``, which took 54
minutes. Earlier runs (route_1 to route_3) used the netlist and placement of
the trial of commit 629b372 and are kept for the cause of each change.

2. Router violations on M4
--------------------------

The trial ended detailed routing with 805 violations, 602 of them at
x = 82.8 um and 142 at x = 47.6 um, the west pin edges of the four register
files placed R0. Its report read, for example:

.. code-block:: text

   Metal Spacing  M4  82.8730 17.5200 82.9060 17.5440  net:_035022_ inst:u_port_fifo\[3\].u_ram_high.u_ram
   Short          M4  82.8540 17.5200 82.8730 17.5440  net:_035022_ net:VSS
   Violations left: 365 Metal Spacing on M4, 193 Short on M4, 124 Lef58EolKeepOut on M4, ...

The register file's M4 obstruction starts 0.1 um behind its pins, and its M4
supply pins start 0.048 um behind them. With an M5 track inside that gap the
router dropped pin vias there, and their M4 pads touched the supply pins and
the obstruction. The macros placed MY had an M5 track on or outside their pin
edge and were nearly clean. The floorplan now shifts each macro with such a
gap by less than one pitch so that an M5 track lies on its pin edge (route_1:
47 violations). The spill banks, whose obstruction covers their pins, keep
their slots, because shifting them had opened a 16 nm gap between the abutting
banks 1 and 2. The remaining markers stood on M5 along the pin edges, where
the via pads of neighbouring pins shared one track under the M6 straps. A
pre-global-route hook puts an M5 routing obstruction along each register
file's pin column, from 0.2 um inside the macro to 0.5 um into its halo, so
the pins leave on M4. From route_2 on, detailed routing ended with no
violation, and global routing with no edge short of tracks.

3. Clock tree and schedule
--------------------------

The macros' clock pins are taken off their nets before the tree is built and
hung on the register tree afterwards, each on its own copy of the nearest
leaf buffer. The tree is built from LVT BUFx12 with M5's wire resistance. The
spill banks and the sinks of ``u_prefetch`` (registers and clock gates) are
then fed from nets higher up the tree, and each bank's buffer is sized, to
place them 80 and 40 ps before L0. Feeding a bank from the port's net or the
root trunk read well in the placement estimate but measured 65 ps early after
extraction (route_5, route_6), so the lowest net that comes within 10 ps of
the estimated target is used.

``scripts/clock_schedule.py`` measured route_7 after extraction, without
derates. It was seen to fail on a missing layout and on a placed layout
without a tree (17 misses), and its first version counted each macro clock pin
twice, which showed as an unscheduled skew of 113.5 ps on route_3 until it
was corrected. The groups of route_7 are given in the following table (ps,
mean of the group).

====================  ==========  ===========  ==========  ===========
Group                 SS target   SS measured  FF target   FF measured
====================  ==========  ===========  ==========  ===========
spill macros          149.5       144.2        86.4        79.3
prefetch registers    189.5       192.9        109.6       110.3
merge registers       229.5       220.0        132.7       128.7
port registers        229.5       217.8        132.7       126.8
unscheduled (L0)      229.5       229.5        132.7       132.7
====================  ==========  ===========  ==========  ===========

The FF targets are the SS offsets scaled by the measured ratio of L0 (0.578).
The unscheduled sinks spread over 58.6 ps at SS and 31.2 ps at FF, and the
port registers stay within 9.1 ps (core_clk), 5.8 ps (rx_clk) and 10.3 ps
(hclk) of their mean. The script judges each group by its mean. The prefetch
registers range from 160.8 to 198.0 ps at SS. The insertion delay that
sign-off reports with derates and the ports' drivers is 341 ps for core_clk,
252 ps for rx_clk and 141 ps for hclk at SS.

4. Sign-off
-----------

Sign-off ended ``SIGNOFF FAIL okavango_mb (not signed off): 26 passed;
failed: structure, slack, record``. Every layout check passed (placement,
macros, grid, routing with 0 router violations, drc, lvs, ir at 1.0%),
as did clocks, electrical, equiv, rtl, bench and gatesim. The failing lines
were:

.. code-block:: text

   fail setup/shift/SS: -2.7991 ns (at least 0), test_mode to u_ingress[0].u_ts_gate.u_icg/SE; 148 of 49039 endpoints miss
   fail setup/shift/TT: -2.6092 ns ...
   fail setup/shift/FF: -2.5053 ns ...
   fail constant_output: 2 constant outputs not listed under [[allow]]: ahb_hreadyout, ahb_hresp
   fail unread_input: 21 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[1], ahb_hburst[0] ...
   error run: runs/signoff.csv has no row for okavango_mb: run once with --record, and commit it

The shift-mode misses are the same at all three corners, so they come from
the constraints and not from the layout: in shift mode ``test_mode`` has an
input delay of 3,000 ps against core_clk, and its paths to the clock gates of
the rx_clk and hclk domains fall under the 900 ps crossing bound. The same
miss was seen on route_3 in a partial run (``--only slack,electrical``).
The structure items are properties of the AHB slave's RTL (outputs tied by
the zero-wait-state design, address and burst bits it does not read), which
need an ``[[allow]]`` entry with a reason. The record item needs a run with
``--record``. Functional mode met setup and hold at every corner.

5. Figures
----------

The runs are compared in the following table. Slack is the flow's own final
report, except for route_7, which also has sign-off's figures.

=======  =========================  ==========  ==========  =========  =========  =========
Run      Change                     Violations  Setup ps    Hold ps    Hold area  Spill SS
=======  =========================  ==========  ==========  =========  =========  =========
trial    stock tree, trial netlist  805         +18 (GR)    +10 (GR)   not known  not built
route_1  pin edges on M5 tracks     47          +18.5 (GR)  +10.8      not known  not built
route_2  banks abut, M5 strips      0           +27.2       +0.1       5.5%       210.7
route_3  schedule, trial netlist    0           +17.4       +0.6       6.7%       120.1
route_4  netlist of bef56df         0           +6.9        +7.5       7.1%       109.6
route_5  banks sized, any feed net  0           not taken   not taken  not taken  67.1
route_6  wires estimated per feed   0           not taken   not taken  not taken  127.2
route_7  lowest feed within 10 ps   0           +13.8       +6.7       6.6%       144.2
route_7  sign-off, func mode        0           +24.2 SS    +6.4 FF    6.6%       144.2
=======  =========================  ==========  ==========  =========  =========  =========

Route_7 has 86,549 standard cells (14,989 um2), 12,333 hold buffers
(985 um2, 6.6% of the cell area), SLVT cells at 4.3% of the cells, 771 mm of
signal wire and 103.3 mW at sign-off's workload. The hold-buffer share and the
SLVT share are counted by the project from the DEF and are not sign-off
figures.

6. Open items
-------------

The shift-mode budget of ``test_mode`` against the crossing bound, the two
structure items and the run record are open. The macro latencies rest on the
typical-only macro views and are estimates. The schedule's L0 of 231 ps in the
flow settings was measured on route_4's tree; it must be measured again when
the netlist changes. Global routing left 69 gcell edges above the adjusted
capacity, all with free tracks. No antenna rule exists for the kit, and the
macros have no GDS, so drc and lvs took them as their LEF pins.

7. Follow-up on the same layout
-------------------------------

The AHB slave's two constant outputs and 21 unread inputs were listed under
``[[allow]]`` with their reason, and ``--only structure`` on route_7 then
passed 7 of 7 items. ``test_mode`` was bounded in shift mode by a
``set_max_delay`` of 900 ps from the pin, like the reset pins, in place of a
3,000 ps budget against core_clk (commit 49c47a9). ``--only
sdc,constrained,exceptions,slack`` on route_7 then passed slack with 36 of 36
items, both modes at SS, TT and FF, where setup in shift mode had failed by
2.80 ns at SS. The early sign-off on the placed DEF passed sdc, constrained
and exceptions with the new constraints. The whole sign-off has not been
run again, so the record of its figures stays open.
