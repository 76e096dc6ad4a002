.. ============================================================================
.. functional_eco.rst : functional ECO of the takeover pause, signoff_17
.. ============================================================================

Functional ECO of the takeover pause
====================================

1. Change
---------

Up to release 1.2 the egress streamer cleared ``ready_q`` for the cycle after
every takeover answer that moved a stretch boundary. Mutant 24, which drops
that pause for long packets, survived every testbench run and raised the burst
windows to 1.0000. The design review, section 7, worked the cases that the
pause could protect (the stretch registers read after the answer, a page
switch, the last pair, a conversion racing the answer, a reset) and found that
readiness worked out against the old boundaries is wrong only for a pair at or
past the answer's beat, whose fill count is then always short. The RTL change
keeps the pause only there, and for every conversion answer
(``rtl/egress_streamer.sv``, ``stretch_moved``).

The two streamer assertions of the review (``live_pair_half_copied``,
``page_pair_written``) were added before the change and seen to fail on two
deliberately wrong streamers. With the change, the testbench output is the
same line for line as with the pause removed for takeovers altogether, at seed
1 and at seeds 1 to 12 of the six runs that hold takeovers.

2. Lost cycles of the mixed window
----------------------------------

The 15 lost cycles of the mixed window at seed 1 were listed with
``make egress-trace`` (a monitor bound into the streamer and the spill
buffer) and matched against the cycle model on the same traffic. The model's
own case draws other lengths, starts the ports at other phases and holds no
takeover, which is why it reads 1.0000. Fed with the testbench's traffic it
reads 0.9930, so no loss is the RTL's alone.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cause
     - RTL before
     - RTL after
     - Model, same traffic
   * - takeover pause (``stretch_moved``)
     - 10
     - 0
     - 25 (two cycles an answer)
   * - page fill of a taken-over winner's last copied pairs
     - 5
     - 12
     - 3
   * - live pair waiting for its half copy
     - 0
     - 0
     - 5
   * - winner register or decision gap
     - 0
     - 0
     - 3
   * - lost cycles in the window of 5,177
     - 15
     - 12
     - 36

Every lost cycle follows a takeover of a run winner placed while the first
merge had stopped shedding, answered at beat 2 with the live boundary 8 to 30
beats later. Without the pause the stream reaches the last copied pairs
sooner, and on six of the same packets it waits for their bank writes, which
lose their bank slots to the stream's own page reads and to other engines by
the rotation. A change that gives the engine of the port whose run winner
streams from pages the first pick at every bank (about 45 cells in the spill
buffer and two streamer outputs) read 1.0000 at seed 1 together with this
change, on a scratch copy of the RTL. It is left for a later change, because
it touches the bank arbitration of every port, and its timing and its other
runs were not examined. Why the RTL's FIFO levels fall to the shedding mark
more often than the model's (117 cycles of the window against 3 to 11) was not
traced.

3. Base
-------

The layout is built from the RTL of release 1.2: ``rtl/base/egress_streamer.sv``
is that release's streamer and stands in for the changed one, so no netlist or
database is committed. Synthesis and layout repeat exactly, so the base is
release 1.2's layout. In signoff_17 the base's synthesized netlist and final
DEF equal signoff_16's byte for byte (DEF sha256 ``b6c1b34f...``), and its GDS
differs only in the 288 date records of its structures.

4. Patch
--------

The readiness register reads the packet's answered flag (``cur_answered``)
only to see a takeover, so the change can be made there. A patch logic of 61
gates, synthesized from ``flow/eco/takeover_answered.sv``, sets the flag seen by
the readiness logic also when the answer's beat lies past the pair read next,
and the seven gates of the readiness cone that read the flag are copied to
read the patch in its place. The register's D pin moves to the copied cone,
and the five gates that then drive nothing are removed. New gates take the
SLVT cell of their footprint. The stage is ``scripts/eco_patch.py`` (the patch
list) and ``flow/scripts/eco_function.tcl``, which places the new cells in free
sites with every placed cell held, checks that none moved, and routes the
touched nets in an incremental route. It fails on an unread list line, a
moved cell and router violations.

A first version copied the whole next-state cone from the RTL's synthesis and
reused the routed gates that it could match by structure and by function.
Even with the synthesis built like the base's, the cone was mapped afresh, and
the patch came to 522 new cells against 154 removed. Setup at SS read -281 ps
at ``ready_q``, because the copied cone was 13 gates deep behind a
fanout-13 inverter. The substitution gave -81 ps at first, with ``issue``
passing five gates of the patch logic. Built with both compares ahead of
``issue``, so that it only selects between them, and with SLVT gates, the
final patch reads the figures of section 5.

The frozen check compares the final layout with the base's DEF:

.. code-block:: text

   signoff_17, frozen
   pass placement: 0 changes        (5 removed gates listed under except)
   pass clock_tree: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   cells_added=69 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=137

5. Timing and windows
---------------------

Setup and hold are those of the whole sign-off runs signoff_16 (commit
bf2ef76, release 1.2) and signoff_17, a ``make signoff`` from a clean checkout
of commit b86a991. The patched layout's worst setup path runs from
``u_streamer.cur_beat[4]`` to ``u_prefetch.claim[5]`` (+45.0 ps), whose first
net now also drives a gate of the patch logic, and the readiness register
follows at +46.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - signoff_16
     - signoff_17
   * - setup, func, SS
     - +50.6 ps
     - +45.0 ps
   * - hold, func, FF and SS
     - +10.5 ps and +28.8 ps
     - +10.5 ps and +28.7 ps
   * - setup, shift, SS
     - +308.5 ps
     - +308.5 ps
   * - cells in the final layout
     - 101,180
     - 101,244
   * - mixed overload window
     - 0.9971
     - 0.9977
   * - one-port window, from every port's first commit
     - 0.9902 (same testbench, commit 4a57f49)
     - 0.9928
   * - one-port window, from the first egress beat
     - 0.9735
     - 0.9760
   * - burst windows (24, 80 packets)
     - 0.9948, 0.9953
     - 1.0000, 1.0000

``make eco-paths`` reports the worst paths into the readiness register and
through the patch's outputs with signoff_17's parasitics:

.. code-block:: text

   corner  check  slack_ps  start                                        end
   SS      setup     46.1   u_run_manager.written_page_q[16]$_DFF_P_/QN  u_streamer.ready_q$_DFF_P_/D
   SS      hold     149.1   u_streamer.cur_beats[5]$_DFFE_PP_/QN         u_streamer.ready_q$_DFF_P_/D
   FF      setup    431.2   u_streamer.cur_beat[4]$_DFFE_PP_/QN          u_streamer.ready_q$_DFF_P_/D
   FF      hold      68.4   u_streamer.cur_beats[6]$_DFFE_PP_/QN         u_streamer.ready_q$_DFF_P_/D

The worst paths into the readiness register and through the patch are the
same ones at each corner, because every patch gate leads to that register.

6. Checks
---------

The equivalence checker proved the patched layout's netlist equal to the changed RTL
(``make equivalence-final``, 34 s). On a copy in which two AND gates of
the patch had become OR gates it searched for ten minutes and ended
undecided (exit 2), so it failed, but without a counterexample. The patch
route's guard stopped on a patch list with unread lines ("eco: unread patch
line") in seconds; that is the planted fault ``function_eco_unread_line`` of
the sign-off configuration.

7. Not run
----------

The copy priority at the banks of section 2 was run only on a scratch copy of
the RTL, with no timing and no mutants. No gate-level run was made of the
base alone. The proof of the patched layout was seen to fail only as
undecided, not with a counterexample. A first substitution patch, with
``issue`` five gates deep in the patch logic, was timed at -81 ps by sign-off
and replaced before any whole run. Mutant 107 of signoff_17 (copy engine 2
takes a conversion in the cycle of a takeover request) survived every
sign-off run.
