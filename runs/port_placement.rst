.. ============================================================================
.. port_placement.rst : scan chain ends and port registers
.. ============================================================================

Scan chain ends and port registers
==================================

After place_2 the worst setup ends were ports: ``scan_out[7]`` at -307 ps
and ``tx_tkeep[4]`` at -140 ps at SS. The scan chains ended on flops far from
their ``scan_out`` pins, and the last flop of a chain drove about 60 fF of
wire to its pin. One such flop, ``u_streamer.tx_tkeep[4]`` (an x1 scan flop),
also drives an egress output, and its slew reached 975 ps, which was the whole
cause of the egress misses.

Each chain now starts and ends on the flop of its own domain nearest its scan
pins, never on a synchronizer's first stage, and the last flop drives its pin
through a buffer placed beside it. The registers behind every 10 um of port
pins are kept in a placement box beside those pins. Egress output registers
then stood 7.8 um from their pins on average and 15.5 um at most, ingress
input registers 7.7 and 16.5 um.

The flow was also extended through repair and legalization (3_4 and 3_5), so
that keep-outs are judged on a legal placement. The RTL of the first merge
changed in the same interval (commit 6decded), which accounts for part of the
gain and for the smaller netlist (65,449 cells at synthesis, 73,249 standard
cells as placed, with ``NUM_RUNS`` = 6).

================  ==========  ==========  ====================
Run               WNS (ps)    TNS (ps)    Stage
================  ==========  ==========  ====================
place_2           -307.3      -4,965      global placement
place_3           +3.9        0           detailed placement
================  ==========  ==========  ====================

The worst slack of each port group in place_3 was +171 ps on the egress
outputs, +66 ps on ``tx_tready``, +550 ps on the ingress inputs, +424 ps on
the AHB inputs, +329 ps on ``scan_in`` and +136 ps on ``scan_out``. The
tightest core_clk ends are RTL paths in the run manager (``free_pages``,
+3.9 ps) and the first merge's pair order (+27 ps). Clocks are ideal, and
neither the tree nor hold was judged.
