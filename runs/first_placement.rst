.. ============================================================================
.. first_placement.rst : first placements of the whole RTL
.. ============================================================================

First placements
================

place_1 (commit b2ec182) was the first run of the whole RTL through global
placement, with scan swapped and stitched, RVT and LVT cells and ideal
clocks. It ended at a setup WNS of -230.4 ps and TNS of -55,913 ps at SS.
The summary by unit read:

.. code-block:: text

   start unit -> end unit          ends   worst ps     total ps
   u_streamer -> scan_out[6]          1     -230.4       -230.4
   u_port_fifo[0] -> u_merge1        67     -165.3      -9586.0
   u_ingress[1] -> u_port_fifo[1]   279     -143.2     -30195.7
   u_merge2 -> u_merge2               8      -77.5       -273.2

The first merge picked the oldest FIFO head and chose its run in one cycle,
the second merge loaded an 83-bit descriptor behind its final compare, and
the ingress commit drove 32 descriptor entries from one net. The core was
pipelined (commit 629b372: a tail-compare stage in the first merge, a one-hot
winner register, registered data-ready in the streamer), and synthesis moved
to effort high with SLVT cells allowed.

place_2 (commit 629b372) reached WNS -307.3 ps and TNS -4,965 ps. The total
fell by a factor of eleven, and the worst ends moved to the ports:

.. code-block:: text

   u_streamer -> scan_out[7]          1     -307.3       -307.3
   u_streamer -> tx_tkeep[4]          1     -140.2       -140.2
   u_port_fifo[1] -> u_merge1        68      -73.6      -3501.3
   u_merge1 -> u_copy[2]              2      -14.6        -16.9

Scan chains ended on flops far from their ``scan_out`` pins, and the egress
output registers sat away from the east pins. The remaining internal miss is
the first merge's pick straight from the FIFO head registers across a third
of the die.

A trial of the later stages on place_2 gave setup WNS +18 ps, TNS 0 and hold
+10 ps after the flow's repair at global route. Detailed routing left 805
violations, most on M4, and extraction refused the layout, so nothing after
routing ran.

Before and after the pipelining, at global placement:

=========  ==========  ==========  ==========
Run        WNS (ps)    TNS (ps)    Cells
=========  ==========  ==========  ==========
place_1    -230.4      -55,913     81,404
place_2    -307.3      -4,965      78,142
=========  ==========  ==========  ==========

Hold was not judged at placement. The figures are the flow's own, with ideal
clocks, and not sign-off's.
