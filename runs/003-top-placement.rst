Top placement closure
=====================

Starting from the pipelined RTL, the top placed at +22 ps but the router's
congestion check said it was not likely to route (161% at an SRAM pin edge).
Every run below was judged at placement with the congestion check; the full
list is kept with the flow's scratch results.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS
     - TNS
     - congestion verdict
   * - run0
     - pipelined RTL, flow as before
     - +22.3
     - 0
     - not likely, 161%
   * - t1
     - flat synthesis, kit-cell muxes, SRAM halos
     - -316.8
     - -25,286
     - not likely, 147%
   * - t5
     - soft blockage over the channel above each SRAM pair
     - -48.2
     - -386
     - will route, 136%
   * - t6
     - higher area price in repair
     - +23.2
     - 0
     - will route, 135%
   * - t14
     - lower routability target
     - -229.9
     - -9,473
     - crowded, 139%
   * - t18
     - full rebuffer before setup repair
     - +17.0
     - 0
     - at the boundary
   * - run5
     - final flow
     - +14.5
     - 0
     - will route, 128%

Cause of the congestion: the SRAMs block M1 to M4, so every wire that crosses
a pair below M6 goes through the 14 um channel above it, and the placer had
filled those channels with logic. At port 3's first pair about 970 nets
cross (about 440 lane pieces and 500 of the port's own). A soft blockage over
each channel keeps cells out and the channel free for wires. A hard or
partial blockage put taps under it and failed legality.

Cause of the large misses in t1 and t14: normal-effort repair sometimes
undid its own rebuffering and left BUFx2 slew-repair chains on long lanes,
about 1.5 ps/um. High effort with a higher area price, a full rebuffer
before setup repair and a second repair pass after detailed placement make
the result independent of the seed: four seeds gave +12.5 to +17 ps.

Also found: one tie cell drove all 2,048 SRAM wmask pins over 866 um. Each
pin now has its own tie cell.

Final: 166,881 placed cells, 44.6% of the area beside the macros, SLVT 9.4%,
WNS +14.5 ps, TNS 0, 9% of the die over 100% with the worst spot at 128%,
and an estimated 0.5 detailed-route violations a net. The margin is thin at
the middle ports' SRAM pairs (x 333 to 400 um): if routing fails there, the
south band needs to grow. Remaining worst ends are the SRAM write inputs
(they carry 50 ps of SRAM setup) and the BIST compare after the SRAM read.
Not run yet: clock tree, routing, hold.
