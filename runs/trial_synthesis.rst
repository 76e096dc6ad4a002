.. ============================================================================
.. trial_synthesis.rst : first synthesis and the choice of NUM_RUNS
.. ============================================================================

Trial synthesis
===============

The first synthesis of the whole RTL (commit b2ec182, SS libraries, 909 ps)
gave 68,545 cells with ``NUM_RUNS`` = 8, and the flow's synthesis of the same
RTL with three threshold flavours gave 69,793. The plan expected about 50,000.
The count was then taken with unit borders kept, which gives 72,022 cells.

The units below account for the count.

=================  ======  ======
Unit               Cells   Flops
=================  ======  ======
u_merge2           12,284   1,126
u_run_manager      11,565   1,998
u_prefetch          7,090   2,841
u_streamer          5,108   2,145
u_port_fifo, each   4,400   2,639
u_spill             3,538   1,076
u_merge1            3,473     299
u_registers         1,405     505
u_ingress, each     1,135     380
u_copy, each        1,080     477
u_snapshot_rx         792     391
=================  ======  ======

Two structures set the size. The four descriptor queues hold 4 x 32 x 75
bits in flops, as the plan places them, and the second merge compares every
pair of its twelve candidates with 64-bit comparators so that its final
compare fits one cycle.

Each open run costs about 3,500 cells, so the allowed range of ``NUM_RUNS``
cannot reach 50,000.

==========  ======
NUM_RUNS    Cells
==========  ======
6           62,762
8           69,793
12          83,846
==========  ======

``NUM_RUNS`` = 6 comes nearest to 50,000 and is the value chosen. No
function was cut or padded to move the count. The miss against the plan's
estimate is listed as an open item with this cause.
