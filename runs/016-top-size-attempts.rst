Size of the top against its ceiling
===================================

Sign-off's size check reads the top's synthesized netlist at 130,770
cells, buffers and ties aside, against the 105,000 that it allows (1.5
times the ceiling of 70,000, which is twice the 35,000 cells planned for
the top). Every other check of the top passes on run 15. We made three
attempts at the count, measured at synthesis at commit 178c876. None came
within the limit, so none went on to a layout, and run 15 stays the top's
layout.

What the architecture stores
----------------------------

The top's netlist holds 39,971 flip-flops, more than the 35,000 cells that
the plan gave the whole top. Each of them is storage that the
specification calls for:

.. list-table::
   :header-rows: 1

   * - storage
     - flip-flops
   * - reorder input rings, 3 words of 4 beats for each of 64 plane inputs
     - 12,288
   * - sprayer lane FIFOs, 4 beats of 17 bits for each of 64 lanes
     - 4,352
   * - sprayer lane state and lane output registers
     - 3,712
   * - slot tags, 32 a port
     - 3,376
   * - release: expected numbers, timers, counts and slots, 8 sources a
       port
     - 3,088
   * - reorder input control and held headers
     - 2,816
   * - sprayer port registers, grant state and sequence numbers
     - 2,400
   * - SRAM write registers (DR11)
     - 2,272
   * - cfg registers and counters
     - 1,618
   * - reorder lane registers (one cycle on the long lanes, DR12)
     - 1,216
   * - other reorder state, egress streams, BIST, admission
     - 2,833

The kit's scan flip-flops have only an inverted output, and the timers,
sequence numbers and FIFO entries load through a multiplexer where their
clock is not gated: the 39,971 flip-flops came with 23,184 inverters, and
5,991 of them load through an AO32 gate.

The rings cannot be made smaller under any write order. When all eight
inputs of a port finish a word for the same bank in one cycle, the last of
them waits seven cycles. Meanwhile it finishes the next word and takes the
first beats of the one after, so an input holds two whole words and three
beats at least, 11 beats against the ring's 12. Staging the beats in the
SRAMs instead, as finding L2 of the design review suggested, fails on
bandwidth. With the write mask tied (DR11) a bank takes one write a cycle,
so eight planes at full rate would need eight writes a cycle against four
banks with a beat a write, and exactly four with two beats a write, which
leaves nothing for a conflict.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - cells
     - inverters
     - clock gates
     - estimate of setup at synthesis
   * - 1, the design as built (runs 9 to 15)
     - 130,998
     - 23,184
     - 1,088
     - -86.9 ps
   * - 2, storage behind clock gates
     - 121,389
     - 19,314
     - 1,792
     - -136.0 ps
   * - 3, as 2 with complements stored at three register groups
     - 121,547
     - 19,503
     - 1,792
     - -257.8 ps

Attempt 2 puts a clock gate ahead of every group of flip-flops that shares
a load enable: each lane FIFO entry, each lane's cell fields, each
destination's sequence number, each reorder input's two slot numbers, and
each source's timer, expected number and slot in the release logic (704
gates). The multiplexers and most of their inverters go, for 9,609 cells
(7.3%). All 12 runs of the top testbench pass on it. The later estimate at
synthesis comes from the gates' enable paths, which the layout would have
to close.

Attempt 3 takes attempt 2 and stores the complement in the SRAM write
registers, the sprayers' lane outputs and the egress data registers, whose
true outputs drive macro pins or ports, so that the inverted output of the
flip-flop gives the true value. Synthesis had already moved those
inversions into the logic ahead of the registers, and the count rose by 158
cells. It was not simulated.

On attempt 2 synthesis for area gave the same netlist, and synthesis
without the clock (area alone) gave 123,732 cells.

Result
------

The best count is 121,389 cells, 1.16 times what sign-off allows, and the
ceiling lies below the flip-flops that the architecture stores. The size
row stays in ``signoff/pending`` with these figures. Attempt 2 was not
carried into the layout: the check would still fail, and a new netlist
takes the top's placement, clock tree, routing and ECO from the start,
where run 15 meets setup by 0.8 ps and hold by 3.3 ps at the ingress
inputs.

The changes are kept beside this record as patches on the RTL of commit
178c876: ``016/storage-gates.patch`` (attempt 2) and
``016/stored-complements.patch`` (attempt 3, to apply after attempt 2). To
repeat a figure, apply them to a checkout, run ``make synth-bfe`` (it
builds the tile's views first) and read the count at the top of
``build/bfe/1_synth_cells.rpt``.
