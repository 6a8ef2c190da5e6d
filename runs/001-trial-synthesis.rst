Trial synthesis and the choice of BUF_DEPTH
===========================================

The first synthesis of each level at full size, at SS on the RVT and LVT
cells, with a 677.9 ps clock and 20 ps of uncertainty. The tile was built at
the three depths that the plan allows at each end and in the middle.

.. list-table::
   :header-rows: 1

   * - BUF_DEPTH
     - tile cells
     - registers
     - worst output, ideal sender
     - worst output, grant rule
   * - 6
     - 11,000
     - 4,345
     - 529
     - 511 (fails 520)
   * - 12
     - 17,523
     - 7,409
     - 539
     - 530
   * - 16
     - 21,439
     - 9,465
     - 545
     - 539

Saturation figures are beats per 1000 cycles on the worst plane output over
2,000,000 measured cycles (plane bench, ``make plane-saturation``). The
plane must carry 520 (0.52 beats a cycle) for the egress ports to reach 0.99
words a cycle.

The planned tile was 31,000 placed cells. Every depth comes out below it,
because a clock-gated buffer entry needs no hold multiplexer, which the
plan's estimate had counted. Among the depths that pass the grant-rule run
(12 and 16), 16 comes nearest the planned size, so BUF_DEPTH is 16. At 16 the
tile places at 21,480 cells.

The top came out far above its plan. With the tiles as black boxes it
synthesized to 126,617 cells (36,267 registers) against a planned 35,000 and
a ceiling of 70,000 in the specification's limits. The eight reorder ports
take about 75,000 of it (about 9,500 each: eight 12-beat input rings, the
bank crossbar, the slot tags and the release logic), the eight sprayers
about 33,000 (the 64 lane FIFOs and their credit state) and the 40 counters
of cfg_regs about 6,300. About 24,000 of the cells are inverters on the
QN-only scan flops. This is open: sign-off's size check will fail, and a
level of this size is near what sign-off can run on this machine.
