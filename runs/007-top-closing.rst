Top routing through the flow
============================

The top's clock tree, routing and ECO stages now run in ``make flow``. This
record covers the runs of that work, all at 8 threads at SS with 5% OCV,
from the flow's own reports. Run 7 is the layout that the README and the
sign-off figures come from.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
   * - 7a
     - bump pins on their straps
     - routed
     - -81.0
     - -4,911
     - +5.6
     - 0
     - 1 (M2 short)
   * - 7b
     - lane layers of DR12 before placement
     - global route, ideal clocks
     - -395.3 (-94.2 without)
     - -30,957
     - n/a
     - 0
     - n/a
   * - 7c
     - no slew repair on global routes
     - global route and repair
     - -88.1 (-168.7 with it)
     - -6,267
     - +0.9
     - 0
     - n/a
   * - 7d
     - as 7c, with a rule keeping tracks beside long late nets
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 128 after 24 rounds
   * - 7g
     - SRAM write registers, bump mesh at 10 um, scan nets freed, register
       port in the west column, without slew repair on global routes
     - routed
     - -373.3
     - -51,324
     - +5.4
     - 0
     - 301
   * - 7
     - as 7g, with slew repair on global routes
     - see the README
     -
     -
     -
     - 0
     -
   * - 7e
     - as 7, every port buffered (buffer_ports)
     - global route
     - n/a
     - n/a
     - n/a
     - 9 edges, stopped
     - n/a
   * - 7f
     - as 7, port buffers kept by repair, scan inputs with a hold check only
     - global route
     - placed +19.1, tree +9.4
     - n/a
     - n/a
     - 5 edges, stopped
     - n/a

Bump pins (7a)
--------------

In run 005 the router reported all 48 bump pins as ports that it could not
reach, so no round of routed repair could close and most were undone. Each
pin stood half a strap width off its M9 strap, and the mesh ended before the
outer bump rows. With the pins cut from the straps as built and the mesh
run to the die edges, routing closed to one short on M2 at (335.0, 33.2) um,
above port 3's first SRAM pair, and setup improved from -109.7 to -81.0 ps.

Lane layers (7b)
----------------

Giving every lane its layers before placement, M6 for four tiles or more and
M4 below as DR12 plans, lost 300 ps at global route. The egress lanes cross
the SRAM pairs, which block M1 to M4, so an M4 lane went round them::

    u_plane2/lane_out[116] -> rebuffer38995 (BUFx5, 84.2 fF, 1005 ps slew at its load)
    slack -395.3 ps

The flow keeps the rule that it had: nets that are still longer than 450 um
after placement take M6.

Slew repair on global routes (7c, 7d)
-------------------------------------

Slew repair on global routes found 9,405 long wires and 19,382 nets into or
over the tiles that it judged too slow, and inserted 24,115 buffers. Setup
then went from -88.0 to -168.7 ps, and setup repair took 10,175 of them out
again. Without it, setup after repair on global routes stayed at -88.1 ps,
and the limits were left to the repair on routed wires. Run 7d added a rule
that keeps free tracks beside long late nets. Its detailed routing did not
close (128 violations after 24 rounds, at the channels over the SRAM pairs
of ports 2 and 3) and was stopped, so run 7 has no such rule.

Run 7g showed the cost of leaving the limits to the routed wires. Its
detailed routing left 301 violations after 24 rounds, most over the SRAMs
of port 4, where the new write registers crowd the pin edges::

    Violations left: 62 Short on M6, 54 Lef58EolKeepOut on M6, 32 Lef58EolKeepOut on M4,
    30 Short on M2, 26 Lef58SpacingEndOfLine on M6, ...
    Cure: fewer wires over blocks (most over g_port[4].u_reorder.u_bank3.u_mem)

Every round of routed repair that did not also close those was undone, so
995 pins stayed over the slew limit and setup fell to -373.3 ps. Run 7
puts slew repair back on global routes, from the same placement and tree.

Port buffers (7e, 7f)
---------------------

The sign-off found 107 ports that meet logic without a buffer (run 006).
Buffering every port outright, and keeping the repairs' port buffers, both
put cells and wires into the channel between tiles 0 and 1, and global
routing ended with 9 and 5 gcell edges over capacity at the edges of that
channel, in the tile row. Lifting the five nets to M5 to M7 left the same
five. Both runs were stopped, and port buffering is still open.

Designed clock trunk
--------------------

A designed trunk for group 0 was tried on copies of the placement: a root
in the middle of the strip, two spines of BUFx24 at most 100 um apart (one
north of the tiles, one above the SRAMs) and a BUFx16f tap over every tile,
with the tree builder making only the leaf trees under the taps. It lowered
the mean latency and the hold buffers, but the spread of the flops' clock
arrivals grew, and setup got worse.

.. list-table::
   :header-rows: 1

   * - clock tree, placement of run 7
     - builder, hops of 140 um
     - designed trunk
   * - mean latency SS / FF (ps)
     - 623.2 / 399.4
     - 601.7 / 374.8
   * - spread of flop arrivals SS / FF (ps)
     - 29.3 / 26.9
     - 83.5 / 84.8
   * - worst / total setup after the tree (ps)
     - -12.9 / -13.0
     - -16.8 / -18.5
   * - hold buffers
     - 10,019 (2.63%)
     - 9,436 (2.48%)

On global routes (placement of run 7a) the builder's tree drifted from 629
to 726 ps mean and from 42 to 97 ps spread, the trunk from 598 to 679 ps and
from 64 to 74 ps, but the trunk left the tiles 30 to 45 ps early and the
lanes into them lost up to 135 ps. The flow keeps the builder's tree, with
the group muxes by their tiles, the tiles balanced against their views and
the SRAMs hung on the register tree. The drift of the tree on global routes
is the main open cause of the top's setup misses (run 7: up to 95 ps of skew
between a launching register at port 4 and the write register it feeds).
