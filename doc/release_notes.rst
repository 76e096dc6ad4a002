.. ============================================================================
.. release_notes.rst : Okavango-MB releases
.. ============================================================================

==========================
Okavango-MB release notes
==========================

1 Release 1.0
=============

Release 1.0 is commit 394b39e, also tagged ``v1.0`` where the repository
carries its tags. Its views are built from the whole sign-off run signoff_6, a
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
views and are estimates. The run record is ``runs/release_1_0.rst``, and the
hand-off views are described in the Okavango-MB integration notes, section 7.
