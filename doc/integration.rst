Integration notes for duitama-bfe
=================================

duitama-bfe is handed over as one hard block, ``bfe``, a strip of about
750 x 150 um that the chip places eight times, each instance serving 8 of the
64 fabric ports. It holds eight hardened plane tiles and 32 SRAMs. It sits
between the ingress block to the north and the egress block to the south,
with the register port, clocks and scan on its west edge. How the core works
is in *Specification of duitama-bfe*, and every port and register in
*Interface of duitama-bfe*. This page lists what the chip team receives and
what the block expects of its surroundings.

Views
-----

``make handoff`` copies the views of both levels from the routed layouts into
``build/handoff/plane`` and ``build/handoff/bfe``. The tile is handed over as
a block of its own, so the chip team gets both levels and reads the tile's
views wherever the top places it (the eight instances u_plane0 to u_plane7 of
``plane``). Each folder holds the same set of files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - final.gds
     - layout. The top's has the tiles and the standard cells merged in, and
       the 32 SRAMs as empty cells (see Open items).
   * - plane.lef, bfe.lef
     - abstract: outline, signal and supply pins, and every layer that the
       level uses blocked over its whole outline
   * - plane_slow.lib, plane_fast.lib, plane_typ.lib (bfe the same)
     - timing models at the slow (SS, 0.63 V, 100 C), fast (FF) and typical
       (TT) corners
   * - final.v
     - routed netlist with the scan flops, clock tree and stitched chains,
       without fill cells
   * - final_slow.spef, final_fast.spef
     - parasitics of the routed level alone
   * - func.sdc, shift.sdc, capture.sdc, common.sdc
     - constraints of the three modes, each of which reads common.sdc from
       its own folder
   * - manifest.txt
     - every file above with its size in bytes and its SHA-1

The abstract and the timing models are written from the routed database,
one session a corner, from the functional constraints without the
set_driving_cell line. A driving cell on the clock port would otherwise be
counted into every arc of the model (about 25 ps on ASAP7). The tile's views
are the ones that the top itself is built against (``flow/plane/finish.tcl``),
and the top's come from ``flow/bfe/finish.tcl``. The models leave out the
exceptions that end at a port, such as the cut to scan_out, so they are
slightly pessimistic there. The log of each session
(``build/plane/7_final_<corner>.log``, ``build/handoff/views/bfe_<corner>.log``)
prints the mean clock arrival at the level's registers, which the
neighbours' port registers must be balanced to.

The kit's extraction rules have a single model, so the slow and fast SPEF
files carry the same RC, and no typical SPEF is written. The constraints
source the sign-off tool's ``sdc.tcl`` for ``at_mean_arrival``, which the
chip's timing run must provide as well.

For flat timing, read both netlists with their SPEF files (the tile's once
for each instance) and the mode's SDC.

Equivalence
-----------

The routed netlist of each level (final.v above) is proved equal to its RTL
by ``make equiv-plane`` and ``make equiv-bfe``, with the results in
``build/equiv/<level>``. The proof is sequential. For every state that the
netlist can power up in, the RTL has a state from which both give the same
outputs for every sequence of inputs. Registers need not pair one to one,
since the RTL holds a few register bits that nothing reads and synthesis
drops. The top's macros (the 32 SRAMs and the eight tiles) are compared at
their pins: every macro input pin is compared, and every macro output is a
free input to both sides. The inside of the tile is covered by the tile's
own proof.

.. list-table::
   :header-rows: 1

   * - level
     - clocks
     - held at 0
     - free
     - run time
   * - plane
     - clk
     - scan_en
     - test_mode, scan_in
     - 5 s
   * - bfe
     - core_clk, cfg_clk, scan_clk0 .. scan_clk3
     - scan_en0 .. scan_en3
     - test_mode, scan_in
     - 31 s, and 20 s for the synthesis run that guides it

scan_out is left out of both designs, because the RTL ties it low and the
layout drives it from the chains. The following are not covered:

* shift itself, since the chains carry data only while a scan enable is
  high. The scan shift simulation (``make scan-sim``) covers it.
* at the top, with several clocks, glitches on clocks and resets and the
  crossings between cfg_clk and core_clk. These rest on the synchronizers and
  on the crossing constraints in func.sdc.
* the tap cells, which have no logic, the SRAM contents and all timing.

``make equiv-selftest`` turns the buffer that drives lane_credit[0] in a
copy of the tile's netlist into an inverter, and passes only if the check
then fails at that port.

Neighbours
----------

The pins follow the neighbours' port order, port 0 at the west. Each ingress
port's 159 north pins lie together, and each egress port's pins lie together
on the south edge.

Ingress block
~~~~~~~~~~~~~

The ingress block must:

* keep one queue for each egress port and raise ``ing_req[8p+d]`` while
  queue d of port p holds a cell, dropping the granted cell from the request
  within the time that *Interface of duitama-bfe*, section "Ingress", allows,
* send the 32 beats of a granted cell on the lane named by gnt_plane, only
  against lane credits, one credit a beat,
* send every beat of a granted cell within 256 cycles of the grant while it
  holds credits, because the reorder stage relies on that bound to keep
  sequence numbers from aliasing,
* clear its lane credit counts, drop any cell partly sent and send nothing
  while gnt_ready is low, then count the credits that the core issues afresh
  once gnt_ready rises.

A lane sustains one beat a cycle only when the ingress block answers a credit
within two cycles. A slower answer costs throughput and nothing else.

Egress block
~~~~~~~~~~~~

The egress block must take every word that the core sends against its
credits, return one ``egr_credit`` pulse for each word of space and never hold
more than 63 credits outstanding for one port. While egr_ready is low it
clears its credit counts and discards any cell partly received, and once
egr_ready rises it issues its credits afresh. Throughput is measured with
credits returned at once, and a slower return lowers it.

Host
~~~~

The host uses the four-phase handshake on cfg_clk. It sets the access fields,
raises cfg_req, holds everything until cfg_ack rises, then lowers cfg_req,
and raises it again only after cfg_ack has fallen. Each request gets exactly
one acknowledge, also when a core reset meets it. A cfg reset abandons the
access in progress.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - core_clk
     - 677.9 ps (1.475 GHz)
   * - cfg_clk
     - 10 ns, any phase with respect to core_clk
   * - core_rst_n
     - asynchronous, active low, at least 64 core_clk cycles with both
       clocks running
   * - cfg_rst_n
     - asynchronous, active low, at least 4 cfg_clk cycles with both clocks
       running

The block is timed with 20 ps of setup and 8 ps of hold uncertainty on every
clock, which must cover the jitter of the chip's clocks. Each reset is
synchronized inside the block and may be released at any time. Both resets
must be held high (released) in shift and capture.

Test
----

The tester drives four shift clocks at 200 MHz, staggered so that the four
shift groups switch at different times.

.. list-table::
   :header-rows: 1

   * - clock
     - rising edge in the 5 ns period
     - group
   * - scan_clk0
     - 0 ns
     - top logic, tiles 0 and 1
   * - scan_clk1
     - 1 ns
     - tiles 2 and 3
   * - scan_clk2
     - 2 ns
     - tiles 4 and 5
   * - scan_clk3
     - 3 ns
     - tiles 6 and 7

test_mode is 1 in shift and capture. For shift the tester holds scan_en0 to
scan_en3 high, and for capture it holds them low and pulses core_clk. The
clock muxes are static, so every clock must be low while a scan enable or
test_mode changes. scan_en{g} is timed against scan_clk{g}, scan_in[c]
against the clock of group c/4 and scan_out[c] against scan_clk0. There are
16 chains, and their lengths come with the netlist. The SRAMs are bypassed in
test mode, and the BIST is started and read over cfg.

Power
-----

VDD and VSS bumps lie on the package's 50 um checkerboard over the whole strip
(VDD where the row and column indices sum to an even number). The block's
supply pins are on M9, under the bump sites. The block is timed at 0.63 V at
the slow corner, and its own static IR drop is held within 3% of the supply at
1.25 times each mode's power. The chip must therefore deliver at least 0.63 V
at the bumps at the slow corner. The south band, where the 32 SRAMs sit at 1.5
mW each (estimate), is the block's hotspot. The measured power of each mode is
in the README's table.

Port budgets
------------

Input budgets give the latest arrival after the clock edge, and output
budgets the time the receiving block needs before the next edge. Both are
taken from the mean clock arrival at the block's port registers, so the
neighbours' port registers must be balanced to that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - func and capture
     - shift
   * - ing_req, ing_valid, ing_data, egr_credit (in)
     - 305 ps after core_clk
     - 40% of the period (2 ns) against scan_clk0
   * - gnt_valid, gnt_plane, gnt_dest, gnt_credit, gnt_ready (out)
     - 340 ps before core_clk
     - 2 ns against scan_clk0
   * - egr_valid, egr_last, egr_data, egr_ready (out)
     - 270 ps before core_clk
     - 2 ns against scan_clk0
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata (in), cfg_ack, cfg_rdata (out)
     - 40% of the period, 4 ns of cfg_clk in func and 271.2 ps of core_clk in
       capture, where the cfg side runs on group 0
     - 2 ns against scan_clk0
   * - scan_en0 .. scan_en3, scan_in (in)
     - held at 0 by the chip, not timed
     - 2 ns against the group's own clock
   * - scan_out (out)
     - not observed outside shift, not timed
     - 2 ns against scan_clk0

Every input is timed as driven by BUFx2_ASAP7_75t_R, and every output as
loaded with 4 fF. The neighbours must keep to that, with their port drivers
and registers close to the boundary.

Open items
----------

The layout is not signed off yet. Every measured figure (timing, power, IR
drop, area, chain lengths) comes from the README's table, and each miss that
is still open stands in signoff/pending with its best figure. Until sign-off, the
hand-off views come from the best routed database.

The plane buffer depth (BUF_DEPTH) was chosen after the trial synthesis,
within its range of 6 to 16, and the choice is recorded in the runs.

The kit gives the SRAM (fakeregfile_64x64) as an abstract and a typical
timing view (0.7 V, 25 C) only, with no layout. Every figure that rests on
it is an estimate: the SRAM's input hold and read timing, the offset of the
SRAM clocks, its 1.5 mW and the south band's IR drop. The GDS places the 32
SRAMs as references to a cell that the chip's memory layout must fill, and
the Liberty views carry the SRAM timing under twice the usual derate.

The scan shift simulation through every chain, the BIST simulation on the
final netlist and the IR reports of each mode are part of the hand-over, and
their status stands in the README's table.

The top routes with no violation since run 11, so ``make handoff`` writes
its SPEF beside the abstract, the timing views, the netlist and the GDS.

The top's clock tree holds, beside the tree builder's buffers, one
BUFx6f a leaf (``ingress_clock*``) that clocks the ingress port registers
one buffer ahead of their neighbours (run 17), the ECO's
useful-skew buffers (``skew_clock*``), which clock a few dozen registers
one to three BUFx2 later than their leaf (the admission registers and
reorder lane registers among them, runs 14 and 15), and the hold buffers
of the ECO (``hold_test*``, ``hold_scan*``). A re-route or a new clock tree
drops that skew, and the ECO stage must run again. At the ingress inputs
the ECO balances setup against hold with single hold buffers of all three
flavors (RVT, LVT, SLVT) and faster twins of path cells, and sign-off
meets there by +7.9 ps of setup and +2.3 ps of hold (run 17): a hold-fixing
or resizing tool that swaps those buffers back to one flavor can undo it.
