.. ============================================================================
.. release_notes.rst : Okavango-MB releases
.. ============================================================================

==========================
Okavango-MB release notes
==========================

1 Release 1.3
=============

Release 1.3 is commit 6186c53. Its views are built from the whole sign-off run
signoff_17, a ``make signoff`` from a clean checkout of commit b86a991. The release commit differs
from b86a991 only in documents, run records and the layout picture. ``runs/signoff.csv`` holds the
bench figures of the changed RTL and signoff_16's other figures, and signoff_17's record check found
its figures within 2% of them. Against release 1.2 the release holds one RTL change and the way it
reaches the layout:

- The egress streamer keeps the cycle after a takeover answer idle only when the pair read in that
  cycle lies at or past the answer's beat, where the pair turns live, and after every conversion
  answer (design review, section 7; specification, section 2.7). Before, every takeover answer
  that moved a stretch boundary cost that cycle.
- The layout is release 1.2's, rebuilt from its RTL, and its DEF equals signoff_16's. The change is
  a functional ECO on it: 61 gates of patch logic and copies of the seven gates of the readiness
  cone that read the packet's answered flag, 69 cells added and 5 removed, with no placed cell
  moved (run record "Functional ECO of the takeover pause").
- The overload windows start once every port's first packet is committed, as the cycle model and
  the specification, section 4.5, define them. The one-port window is also given from the first
  egress beat.
- ``make signoff`` compares the run's figures with ``runs/signoff.csv``, and the project's checks
  have planted faults that sign-off shows failing.

The release is not signed off. signoff_17 ended in SIGNOFF OPEN with 30 checks passed and only the
mixed and one-port overload windows open (0.9977 and 0.9928 against one beat a cycle), and ``make
checks`` passed on its layout. ``signoff run --release`` was not run, because it bars any open
item. The README lists the open items and the known misses of the testbench.

The main figures of signoff_17 and of the project's checks on its layout are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff_17
   * - setup slack, functional, SS with 5% OCV
     - +45.0 ps
   * - hold slack, FF and SS
     - +10.5 ps and +28.7 ps
   * - setup slack, shift, SS
     - +308.5 ps
   * - clock schedule, every group at SS and FF
     - within 7.8 ps of its target, 0 misses
   * - core_clk insertion delay, SS and FF
     - 325.6 ps and 212.8 ps
   * - static IR drop, VDD and VSS
     - 2.17% and 2.51%
   * - hold buffers and SLVT cells
     - 2.84% of cell area, 5.81% of cells
   * - cells at synthesis of the RTL and in the final layout
     - 85,204 and 101,244
   * - functional ECO (frozen check)
     - 69 cells added, 5 removed, 0 resized, 0 moved, 137 nets routed again
   * - die
     - 265.68 x 177.12 um
   * - power, test=workload, TT
     - 106.3 mW
   * - egress: drain, 64 B, mixed, one fast port
     - 1.0000, 1.0000, 0.9977, 0.9928 (0.9760 from the first egress beat)
   * - mutants, coverage of lines and branches
     - 29 of 30 and 18 of 20, 99.0% and 97.7%
   * - timing models against flat timing
     - 0 misses, 0.54 ps at most (SS) and 0.39 ps (FF)

Paths through the macros, the power and the drop rest on typical-only macro views and are
estimates. The hand-off views are described in the Okavango-MB integration notes, section 7.

2 Release 1.2
=============

Release 1.2 is commit 80094ce. Its views are built from the whole sign-off run
signoff_16, a ``make signoff`` from a clean checkout of commit bf2ef76. The release commit differs
from bf2ef76 only in documents, run records and the figures that the run wrote, none of which
changes what the build makes or what the sign-off judges. Against release 1.1 it holds three
changes:

- The first merge leaves the cycles of a stall out of its shedding count (design review, change
  C7). This ends the drops with spill room after a long stall that test=order found at seeds 5
  and 9 of release 1.1.
- The copy engine matches a takeover against its placed entries only (design review, change C8).
  In release 1.1 a run winner that started at the FIFO address of the port's last converted copy
  was answered as that finished copy, followed it at about half rate, and left the engine's count
  of finished copies one too high until a core reset (test=takeover_wrap).
- An ECO stage on the routed layout takes out hold buffers that the routed paths do not need and
  swaps the threshold voltage of cells on the slowest paths (run record "ECO stage on the routed
  layout"). Setup at SS is +50.6 ps, against +31.4 ps in release 1.1 and +41.2 ps in release 1.0.

The release is not signed off. signoff_16 ended in SIGNOFF OPEN with 27 checks passed and only the
mixed and one-port overload windows open (0.9971 and 0.9735 against one beat a cycle), and
``make checks`` passed on its layout. ``signoff run --release`` was not run, because it bars any
open item. The README lists the open items and the known misses of the testbench.

The main figures of signoff_16 and of the project's checks on its layout are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff_16
   * - setup slack, functional, SS with 5% OCV
     - +50.6 ps
   * - hold slack, FF and SS
     - +10.5 ps and +28.8 ps
   * - setup slack, shift, SS
     - +308.5 ps
   * - clock schedule, every group at SS and FF
     - within 7.8 ps of its target, 0 misses
   * - core_clk insertion delay, SS and FF
     - 325.6 ps and 212.8 ps
   * - static IR drop, VDD and VSS
     - 2.17% and 2.50%
   * - hold buffers and SLVT cells
     - 2.84% of cell area, 5.74% of cells
   * - cells at synthesis and in the final layout
     - 84,964 and 101,180
   * - die
     - 265.68 x 177.12 um
   * - power, test=workload, TT
     - 106.3 mW
   * - egress: drain, 64 B, mixed, one fast port
     - 1.0000, 1.0000, 0.9971, 0.9735
   * - mutants, coverage of lines and branches
     - 29 of 30 and 18 of 20, 99.0% and 97.7%
   * - timing models against flat timing
     - 0 misses, 0.54 ps at most (SS) and 0.39 ps (FF)

Paths through the macros, the power and the drop rest on typical-only macro views and are
estimates. The run record is "ECO stage on the routed layout", and the hand-off views are
described in the Okavango-MB integration notes, section 7.

3 Release 1.1
=============

Release 1.1 is commit 5c62793. Its views are
built from the whole sign-off run signoff_12, a ``make signoff`` from a clean checkout of commit
d6a4a96. The release commit differs from d6a4a96 in documents, run records, the project's own
rows of the pending list and the new target ``make policy-paths`` with its script, none of which
changes what the build makes or what the sign-off judges. Against
release 1.0 it holds the live-rate ranking of the specification, section 4.5 (shedding, half copies
of arriving packets, whole copies first, conversions by room), the fix of an egress hang that
test=late_commit found at seed 3, the frozen outline of 265.68 x 177.12 um, scan chains ordered by
clock branch, prefetch clock stages chosen by the arrival at their registers, and three times the
sign-off tools' time-out.

The release is not signed off. signoff_12 ended in SIGNOFF OPEN with 27 checks passed and only the
mixed and one-port overload windows open (0.9971 and 0.9735 against one beat a cycle), and
``make checks`` passed on its layout. ``signoff run --release`` was not run, because it bars any
open item. Setup at SS reads +31.4 ps, against +41.2 ps in release 1.0, on ``tx_tready`` paths
that carry more hold buffers than their hold needs. A sweep of the testbench at seeds 1 to 12
fails test=order at seeds 5 and 9, where a port drops after a long stall while the spill has room,
and the assertion ``placement_never_delays`` at eight seeds. The README lists these misses.

The main figures of signoff_12 and of the project's checks on its layout are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff_12
   * - setup slack, functional, SS with 5% OCV
     - +31.4 ps
   * - hold slack, FF and SS
     - +9.5 ps and +28.7 ps
   * - setup slack, shift, SS
     - +326.1 ps
   * - clock schedule, every group at SS and FF
     - within 12.6 ps of its target, 0 misses
   * - core_clk insertion delay, SS and FF
     - 318.6 ps and 217.2 ps
   * - static IR drop, VDD and VSS
     - 2.17% and 2.52%
   * - hold buffers and SLVT cells
     - 3.09% of cell area, 6.35% of cells
   * - cells at synthesis and in the final layout
     - 83,071 and 101,419
   * - die
     - 265.68 x 177.12 um
   * - power, test=workload, TT
     - 106.3 mW
   * - egress: drain, 64 B, mixed, one fast port
     - 1.0000, 1.0000, 0.9971, 0.9735
   * - mutants, coverage of lines and branches
     - 29 of 30 and 16 of 20, 98.9% and 97.5%
   * - timing models against flat timing
     - 0 misses at SS; one at FF (hold of a falling ``tx_tready``, 2.7 ps short)

Paths through the macros, the power and the drop rest on typical-only macro views and are
estimates. The run record is "Closure runs of release 1.1", and the hand-off views are described in the
Okavango-MB integration notes, section 7.

4 Release 1.0
=============

Release 1.0 is commit 394b39e. Its views are built from the whole sign-off run signoff_6, a
``make signoff`` from a clean checkout of commit c8f39b8. Commit 394b39e
differs from c8f39b8 only in documents, run records and the cycle model with
its tests, none of which the build or the sign-off reads.

The release is not signed off. signoff_6 ended in SIGNOFF OPEN, with 27
checks passed and the overload goals open. The egress carries one beat a
cycle while a stall backlog drains, but not under continuing overload, and a
port at or under ``WATERMARK`` can drop a long packet while the spill has room.
Five policy sets were tried for the overload rate, and the Okavango-MB
specification, section 4.5, gives why one beat a cycle in continuing overload
and no drop while the spill has room conflict. ``signoff run --release`` was
not run, because it bars any open item.

The main figures of signoff_6 and of the project's checks on its layout are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - signoff_6
   * - setup slack, functional, SS with 5% OCV
     - +41.2 ps
   * - hold slack, FF and SS
     - +7.3 ps and +27.1 ps
   * - setup slack, shift mode, SS
     - +280.9 ps
   * - core_clk insertion delay, SS
     - 339.1 ps, 0 schedule misses at SS and FF
   * - static IR drop, VDD and VSS
     - 2.15% and 2.48% (estimate)
   * - power at the workload, TT
     - 105.8 mW (estimate)
   * - placed cells, cell area
     - 105,084 and 17,832 um2
   * - die
     - 265.68 x 177.12 um
   * - drain of a stall backlog
     - 1.000 beats a cycle
   * - overload with 64 B packets, with the mix, with one fast port
     - 0.730, 0.908 and 0.855 beats a cycle (goal 1)
   * - mutants, coverage
     - 29 of 30 and 17 of 20, lines 98.8% and branches 97.1%
   * - timing models against flat timing
     - 0 misses, 0.71 ps at most

Paths through the macros, the power and the drop rest on typical-only macro
views and are estimates. The run record is "Release run signoff_6", and the
hand-off views are described in the Okavango-MB integration notes, section 7.
