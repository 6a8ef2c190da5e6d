Specification of duitama-bfe
============================

duitama-bfe is the switching core of a fabric chip. The chip has 64 fabric
ports and eight of these cores, so each core is an 8 x 8 switch for 64-byte
cells between eight ingress ports and eight egress ports. It is built in
ASAP7 for a core clock of 1.475 GHz (677.9 ps) at the slow corner (SS, 0.63
V, 100 C).

An ingress port asks to send a cell to a given egress port. The sprayer of
that port grants it to one of eight identical Benes planes, and the ingress
block sends the cell's 32 beats of 16 bits on the lane to that plane. The plane
carries the cell to the reorder stage of the egress port, which puts the
cells of each source back in sequence and sends them on a 64-bit egress
stream, one word a cycle. The eight planes together offer 128 bits a cycle to
each egress port, twice what it needs, so the egress port is the bottleneck
by design and the planes can lose some throughput to blocking.

The core is planned at about 283,000 placed cells: eight plane tiles of about
31,000 cells and a top of about 35,000, plus 32 SRAMs. The plane tile is
hardened once and placed eight times. Everything else, the SRAMs included,
lives in the top.

What is seen at the ports and registers is specified in *Interface of
duitama-bfe*, and the modules and their ports in *Units and their ports*.
This page explains how the design meets them. Where this page and those two
disagree, those two are the contract.

Cells and beats
---------------

A cell arrives as 32 data beats of 16 bits on one lane and leaves as 8 words
of 64 bits. Inside the core every beat is 20 bits wide, with 4 control bits
(valid, head, tail and even parity over the data). The sprayer puts a header
beat in front of each cell, holding the destination, the source and a 10-bit
sequence number, so a cell holds a lane for 33 beats. The exact byte order
and bit positions are in *Interface of duitama-bfe*, section "Cells and
beats".

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - count
     - function
   * - plane
     - tile
     - 8
     - 8 x 8 Benes network on 20-bit lanes
   * - spray_port
     - top
     - 8
     - requests and grants of one ingress port, random plane choice, sequence
       stamp, lane FIFOs, credits toward the planes
   * - admit
     - top
     - 1
     - end-to-end credits, 32 for each egress port
   * - reorder_port
     - top
     - 8
     - one egress port: plane inputs, four SRAMs, slot tags, in-order release,
       timeout, egress stream
   * - mbist
     - top
     - 8
     - March test of the four SRAMs of one reorder_port
   * - cfg_bridge, cfg_regs
     - top
     - 1
     - register port in the cfg domain, registers in the core domain
   * - wrappers
     - both
     -
     - sram_2p, clock_gate, clock_mux, sync_2ff, reset_sync

Lane 8p+k runs from spray_port p to input p of plane k, and output d of plane
k runs to reorder_port d. So every ingress port reaches every plane, and
every plane reaches every egress port. These two all-to-all buses of 64 lanes
each run east-west along the strip, one north of the tiles and one south of
them, and they set the floorplan.

Plane
-----

Topology
~~~~~~~~

A plane is a three-stage Benes network. Stage 1 is four 2 x 2 elements,
stage 2 two 4 x 4 elements and stage 3 four 2 x 2 elements. Stage-1 element i
takes plane inputs 2i and 2i+1, and its output m feeds input i of middle
element m. Middle element m feeds input m of every stage-3 element, and
stage-3 element j drives plane outputs 2j and 2j+1.

The middle elements route on dest[2:1] and stage 3 on dest[0]. Stage 1 has a
free choice, and it picks the middle element at random for each new cell,
among those whose output toward it is free and has credit. The random source
is an LFSR seeded from the tile's plane_id strap, so the eight planes do not
make the same choices. The choice stays random when both paths are free,
because a fixed preference piles cells onto one middle element and costs
throughput under uniform load.

An element output is held by the input whose head beat won it until that
cell's tail passes. Competing heads are served round robin. Because a cell
holds an output for 33 beats and a buffer holds fewer, blocking is wormhole.

Buffers and credit
~~~~~~~~~~~~~~~~~~

Each of the 24 element inputs has a cut-through buffer of BUF_DEPTH beats of
20 bits, built from clock-gated flop entries, with per-beat credit to the
stage before. Stage 1 gives its credit to the sprayer (lane_credit). Plane
outputs take no credit, because the reorder stage accepts every beat.

BUF_DEPTH was planned at 12 and may lie from 6 to 16. It was chosen after
the trial synthesis, for size, among the depths that pass the plane
saturation runs: depth 6 fails the run with the sprayer's grant rule, and 16
comes nearest the planned tile size, so BUF_DEPTH is 16. The figures are
recorded in the runs.
The value is set once, in ``rtl/bfe_defs.vh``. A depth of 6 takes about a
third off the tile.

Latency
~~~~~~~

A beat that meets no contention crosses a plane in 8 cycles, from the tile's
input port register to its output port register, against a limit of 9. The
input port register takes one cycle, each of the three stages two (buffer and
element output register), and the output port register one.

Sprayer and admission
---------------------

Requests and grants
~~~~~~~~~~~~~~~~~~~

The ingress block keeps a queue for each egress port and raises one request
bit for each ingress port and destination (``ing_req``, 64 bits). An earlier
plan had one head cell per ingress port with its destination. That blocks at
the head of line: when one egress port runs out of credits, every ingress
port whose head is for it stops, other egress ports run dry, and the load
that fits is about 0.96 words a cycle against the 0.99 needed. With requests
per destination, spray_port p picks round robin among the destinations that
port p requests and that have a free end-to-end credit, and the grant returns
the destination (``gnt_dest``) with the plane.

spray_port keeps one request to admit outstanding and asks only while some
enabled plane has an idle lane and an empty stage-1 buffer. Once admit has
given the credit, it grants on a random eligible plane (LFSR seeded from the
port number), stamps the header with the next sequence number of that source
and destination, and sends ``gnt_valid``. It makes no other grant to the same
port in the three cycles that follow, which gives ``ing_req`` time to drop the
granted cell. The sprayer grants only to lanes whose stage-1 buffer is empty,
and the header enters the plane only once data beat 0 is in the lane FIFO.
Both rules keep a cell from holding plane outputs while its data is still on
the way.

Each lane has a FIFO of 4 beats (BFE_LANE_DEPTH) that covers the credit loop
to the ingress block, and the ingress block sends a beat only against a lane
credit. The rules the ingress block must keep are in *Interface of
duitama-bfe*, section "Ingress".

Credit conservation
~~~~~~~~~~~~~~~~~~~

admit holds 32 credits for each egress port, one for each reorder slot. A
grant takes one, so every admitted cell has a slot waiting and the reorder
stage never pushes back on the planes. A credit comes back exactly once, in
one of three ways: when the cell's last word leaves the egress port, when the
sprayer drops the cell by error injection (in the cycle of the grant), or
when the reorder stage drops the cell as late. A timeout returns none, since
the lost cell may still arrive and would then return its credit as late. So
for each egress port the free credits plus the admitted cells not yet
returned always make 32. Each destination grants at most one request a cycle,
round robin among the ports, and takes back every credit returned in that
cycle.

Reorder and egress
------------------

Slots and banks
~~~~~~~~~~~~~~~

Each reorder_port has 32 slots of one cell each, held in four two-port SRAMs
(fakeregfile_64x64, 64 words of 64 bits). Word w of slot s lies in bank w mod
4 at address 2s + w/4, so a cell takes two rows in each bank. Each of the 8
plane inputs assembles 4 beats into a word and queues it for its bank. The
banks take four writes a cycle, the plane inputs bring at most two a cycle on
average, and a plane's words visit the banks in turn, so a short queue for
each input bounds the wait. The egress stream reads one word a cycle, and each
bank's own read port serves every fourth of them. The slot tags (valid,
source, sequence number, words written, in service) are flops.

Release
~~~~~~~

A complete cell is released when its sequence number is the one expected for
its source. Release marks the slot in service and advances the expected
number at once, so the next cell of that source can be chosen while this one
is still being read. The slot is freed, and its credit returned, when the
last word leaves. Tying release to the freed slot instead would either send
the cell in service twice or leave two to three idle cycles a cell on a
single flow. Sources with a cell ready are served round robin. The chooser
picks a ready cell within two cycles, so cells leave back to back while the
egress block returns its credits at once.

Timeout and late cells
~~~~~~~~~~~~~~~~~~~~~~

A source's expected cell is missing when no slot holds its number while a
slot holds a later cell of that source. A timer (register TIMEOUT) then
runs, and on expiry the cell is declared lost, the expected number moves on
by one and LOST counts it; *Interface of duitama-bfe*, section "Reorder
window", gives the cycle of the expiry and what holds it back. A header
that takes a slot for the expected number stops the timer and wins over an
expiry in the same cycle, so a cell whose header has arrived is never
declared lost. "Missing" must not mean "no complete
cell", because a timeout between header and data would then strand the slot
and its credit.

Each header is compared with the expected number of its source. When
(seq - expected) mod 1024 is from 0 to 63, the cell is stored. When it is 64
or more the cell is late. It takes no slot, its beats are discarded, DROPPED
counts it and its credit is returned.

Reorder window
~~~~~~~~~~~~~~

At most 32 cells of one source and destination hold credits, because
admission holds 32 credits per egress port. The window is still 64 numbers
wide, because an injected drop returns its credit at once: while the timer
waits on the gap, the cells behind it can run up to 32 numbers further
ahead. The host keeps at most 32 injected drops of one flow granted and not
yet counted in LOST, which makes 64 enough. The message model found this
case.

With 10-bit sequence numbers, a stale header is taken for a later one only
if the expected number of its source has moved 961 or more past it while the
cell was in the core. The expected number never runs more than one past the
newest number granted to the flow, since a release needs the cell and an
expiry a later one that holds a slot. So that takes 960 further grants of
the flow, and grants to one ingress port are at least four cycles apart: at
least 3,840 cycles after the cell's grant, whatever TIMEOUT is and however
many late cells return their credits early.

The age of a header at its check is bounded by the ingress block's
256-cycle rule and the planes. At BUF_DEPTH 16 the count is this:

* Credits. Once a cell's head has won its stage-1 output, the rest of the
  cell fits in the buffers ahead of it (16 beats a stage and the 4 of the
  lane FIFO, against 33), so the ingress block then lacks lane credits only
  while they are on their way back, and sends the last beat within 256
  cycles of that win. The header enters the plane with data beat 0, within
  260 cycles of the grant.
* Stage 3. An output is held from a head to its tail. A plane output never
  stalls, so its holder's tail passes it within 256 + 9 cycles of the
  holder's earlier stage-1 win. A head at a stage-3 input waits for at most
  one holding by the other input, which the round robin serves first: at
  most 270 cycles.
* Stage 2. A holder frees a stage-2 output at most 2 + 270 + 18 = 290
  cycles after winning it: its head reaches stage 3 in 2 cycles and waits
  there, and its tail passes 18 cycles after the head wins the plane
  output. A head at a stage-2 input waits for the
  holder and for the two other inputs that the round robin may serve first:
  at most 3 x 290 = 870 cycles.
* Stage 1. A stage-1 output stays closed while its holder's head waits at
  stages 2 and 3, by holding or by a full stage-2 buffer: at most
  2 + 870 + 2 + 270 + 4 < 1,150 cycles. A head at stage 1 takes the first
  output that opens, unless the other input's head takes it; the round
  robin of each output lets that happen once, so the head waits at most
  2 x 1,150 = 2,300 cycles.
* In all: 260 cycles to data beat 0, 2,300, 870 and 270 of waiting, 9 of
  crossing from the lane to the plane's output port register, and the
  header check at most 11 cycles after the header leaves its plane: at most
  3,720 cycles from the grant to the check.

This bound is counted by hand from the RTL's rules; no tool has proved it.
It stays below 3,840, so the window holds for every TIMEOUT. At a smaller
BUF_DEPTH the rest of a cell no longer fits behind its head, and no bound is
stated. There, and at any depth where the ingress block breaks its rule, the
window holds only where TIMEOUT is longer than any cell's age, so that only
injected drops are declared lost, and no cell lives 7,000 cycles: in 7,000
cycles a source then advances at most 875 + 2 times by release (one cell
every 8 cycles at an egress port, and the two chosen ahead) and 79 + 1 times
by injected drops (one cfg access each, at least 88 cycles), 957 in all,
below 961. The case that the review raised, a cell held back 6,000 cycles
with TIMEOUT at 1,000, breaks the 256-cycle rule; within the rule the cell's
header is checked within 3,720 cycles of its grant, fewer than 930 grants
behind, and the cell is dropped as late.

Parity
~~~~~~

The sprayer gives every beat even parity over its 16 data bits, and the
reorder stage checks every header and data beat and counts bad beats in
PARITY. A cell with a parity error is still stored and sent unchanged.

Register port, counters and BIST
--------------------------------

cfg is a four-phase request and acknowledge port at 100 MHz. cfg_bridge
carries each access into the core domain as a level through two-flop
synchronizers, with the access fields held stable until the far side
answers, and the answer comes back the same way. All registers live in the
core domain. Addresses and fields are in *Interface of duitama-bfe*, section
"Registers".

.. list-table::
   :header-rows: 1

   * - register
     - use
   * - ID
     - design number and version
   * - PLANE_EN
     - planes that may take new grants
   * - TIMEOUT
     - cycles a missing cell is waited for
   * - INJECT
     - one-shot drop or parity error on a chosen port and plane
   * - BIST_START, BIST_STATE, BIST_FAIL
     - memory test control and status
   * - GRANTED, SENT, LOST, DROPPED, PARITY
     - event counters per port, cleared by a write

Error injection makes the timeout, late-drop and parity paths reachable from
the ports. An injected drop uses up the cell's sequence number and discards
its data beats, and the sprayer returns its credit in the cycle of the grant,
so the reorder stage meets a gap and the timeout declares the cell lost.

mbist runs March C- over the 64 words of a port's four SRAMs at once, with
all-zero and all-one backgrounds (10 operations a word, about 640 cycles). A
BIST start closes admission for its port, and the test takes the SRAMs only
when all 32 credits of that port are back, so no stored or arriving cell is
overwritten. Admission reopens in the cycle after done is set. Cells for
other ports flow on meanwhile.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
     - capture
   * - core_clk
     - port core_clk
     - 677.9 ps, every core flop
     - stopped
     - 677.9 ps, every flop
   * - cfg_clk
     - port cfg_clk
     - 10 ns, cfg side of the bridge, asynchronous to core_clk
     - stopped
     - unused
   * - scan_clk0 .. scan_clk3
     - ports, from the tester
     - unused
     - 5 ns, rising edges at 0, 1, 2 and 3 ns
     - unused

Uncertainty is 20 ps for setup and 8 ps for hold on every clock, and OCV is
5% at both corners.

Shift groups and clock muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flops are split into four shift groups whose scan clocks rise 1 ns
apart, so that the shift current is drawn in four steps rather than at one
edge.

.. list-table::
   :header-rows: 1

   * - group
     - shift clock
     - rising edge
     - flops
   * - 0
     - scan_clk0
     - 0 ns
     - the whole top (cfg side included), tiles 0 and 1
   * - 1
     - scan_clk1
     - 1 ns
     - tiles 2 and 3
   * - 2
     - scan_clk2
     - 2 ns
     - tiles 4 and 5
   * - 3
     - scan_clk3
     - 3 ns
     - tiles 6 and 7

Each group has a clock_mux that passes scan_clk{g} when test_mode and
scan_en{g} are both 1, and core_clk otherwise. A fifth mux gives the cfg
domain cfg_clk in functional operation and group 0's clock in test mode. The
muxes are plain static muxes. They need no glitch protection because the
tester holds every clock low while a scan enable or test_mode changes. The
group 0 mux sits at the middle of the strip, where the top's tree starts,
and each other group's mux sits by its two tiles on the core_clk trunk. Each
scan clock reaches its mux from the west edge through a trunk of large
buffers. With the group 0 mux at the west end, as first planned, the top's
tree ran the length of the strip and its east end came 240 ps late on global
routes (run 010).

SRAM clocks
~~~~~~~~~~~

The SRAM inputs need 50 ps of hold at every corner (estimate, from the
typical view). Buffering them would take about five hold buffers on each of
the 2,496 driven inputs (78 on each of 32 SRAMs: two enables, two 6-bit
addresses and 64 data bits), about 14% of the top's cell area against a
hold-buffer target of 7%. wmask is tied to all ones, which removes 64 more
inputs per SRAM.

Instead, the SRAM clock pins are clocked earlier than the registers that drive
them, by the hold shortfall at the fast corner. An earlier plan made them
later, but lateness adds to the hold shortfall. The earliness has two
effects on timing. The read path (about 240 ps of derated clock to data,
estimate) gains it, and the SRAM input setup (write and read address, data
and enables) is timed with the earliness taken off its cycle. For example, if
the quickest driver reaches an SRAM input 15 ps after its clock at the fast
corner, the shortfall is 35 ps, the SRAM clocks are set 35 ps ahead, the
input paths have 642.9 ps instead of 677.9 ps and the read path has 35 ps
more. The actual offset is set when the clock tree is built.

Ingress registers
~~~~~~~~~~~~~~~~~

The ingress budgets count from the mean clock arrival. Setup in func and
capture at SS runs from the mean at the late derate to the capture
register's clock at the early one, and hold in shift at FF from scan_clk0's
mean at the early derate to the register's clock at the late one, with a
least input delay of 0. With the sprayers' port registers at the mean, each
ingress input needed six to eight hold buffers for shift, which cost about
2.5 times as much at SS as they gave at FF, and setup kept under 1 ps (run
15). So the port registers that ing_req, ing_valid and ing_data reach take
their clock from a buffer of their own on each leaf, hung two levels above
the leaf. They come one buffer earlier, 7 to 50 ps ahead of the mean at SS
and up to 34 ps at FF, and the window between the two checks grows. The
paths that these registers launch lose the same amount of hold, which the
layout's repair buffers inside the top, where setup has most of a cycle to
spare. Sign-off lists them as registers clocked apart for pin timing.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - timed clocks
   * - func
     - test_mode = 0, scan_en0..3 = 0
     - core_clk, cfg_clk
   * - shift
     - test_mode = 1, core_rst_n = cfg_rst_n = 1 (scan_en0..3 are timed as
       ports)
     - scan_clk0..3
   * - capture
     - test_mode = 1, scan_en0..3 = 0, core_rst_n = cfg_rst_n = 1
     - core_clk

The reset ports are held released in both test modes because the reset
synchronizers are scan flops, so the tester sets the internal resets through
the chains.

In shift mode the functional paths from the top into tiles 2 to 7 cross from
group 0 to a later edge. Every flop takes its scan input there and no chain
runs that way, so these paths are never captured, and the shift constraints
drop their hold check (with the reason written beside it) while keeping
setup.

Resets
~~~~~~

core_rst_n and cfg_rst_n are asynchronous and active low. Each is synchronized
into its own domain by reset_sync, two flops of group 0. The logic uses
synchronous resets, because the kit's scan flops have no asynchronous
reset.

The synchronized core reset reaches every unit and tile through a register
pipeline of the same depth everywhere. The top registers it twice (the second
stage is copied once for each tile), and every unit and tile registers its
own copy once more on entry, so all of them leave reset in the same cycle.
gnt_ready and egr_ready are registered two cycles behind the pipeline, so
they fall when the units' outputs go quiet and rise with the first lane
credits. Each domain's reset state is also synchronized into the other
domain, so that an access that meets a core reset is held and carried out
once afterwards.

The minimum lengths, with both clocks running, are 64 core_clk cycles for
core_rst_n and 4 cfg_clk cycles for cfg_rst_n (*Interface of duitama-bfe*,
section "Resets"). The core reset must last at least 3 cfg_clk cycles so that
the cfg side sees it through its synchronizer. 64 cycles of 677.9 ps are
43.4 ns, which covers the 30 ns of three cfg_clk cycles with room for the
synchronizers on both sides. The cfg reset of 4 cycles outlasts its two-flop
synchronizer (two to three cycles), so the synchronized reset is low for at
least one full cycle.

Test
----

The design has full scan with 16 chains. Each tile has 2 chains of equal
length, and the top's flops are cut into 16 equal segments. Chain c runs from
scan_in[c] through chain c mod 2 of tile c/2 and then through top segment c to
scan_out[c]. Segment c is stitched from top flops near tile c/2, so chain c
stays local. With a tile of F flops and a top of T, every chain holds
F/2 + T/16 flops, and the 16 chains stay within 5% of each other by
construction. Flops are swapped for scan flops after the floorplan, and the
chains are stitched by placement, so scan_out is 0 in the RTL.

No chain needs a lockup latch. Data crosses a group boundary only from a tile
in group 1, 2 or 3 into a top segment in group 0, that is from a later edge
to an earlier one. A bit launched at 1 to 3 ns is captured at the next group 0
edge at 5 ns, which leaves 2 to 4 ns of setup, and the group 0 edge at 0 ns
has already passed, so there is no hold hazard. In the opposite order, a bit
launched by the top at 0 ns would reach a later tile before its edge and be
taken one shift early, so that order would need a latch.
*Early Capture for Boundary Scan Timing Measurements* describes outputs
skewed on purpose to limit supply bounce, with latches of opposite clock
polarity keeping the edges matched. Such latches are the usual means at a
group boundary, and the chain order lets us do without them.

Each group has its own scan enable, scan_en{g}, timed against its own
scan_clk{g}. One enable with a 2 ns input delay can't reach groups whose
edges lie 1 to 3 ns apart, because for any reference clock some group is
left with no time before a tree of tens of thousands of enable pins. Group
g's scan flops, clock gate test enables and clock mux all take scan_en{g}.
scan_in[c] is timed against the clock of its tile's group (g = c/4) and
scan_out[c] against scan_clk0. Skew within a shift group is at most 120 ps.

The SRAM wrapper has a test-mode bypass. In test_mode, rdata is the write
data selected at the memory's input, so no SRAM output is unknown in capture.

Floorplan
---------

The core is a strip of about 750 x 150 um (5:1), long axis east-west,
between the ingress block to the north and the egress block to the south. It
has three bands.

.. list-table::
   :header-rows: 1

   * - band
     - height
     - contents
   * - north
     - about 30 um
     - ingress port registers and the eight spray_ports, each under its own
       pins, admit at the middle, the ingress all-to-all bus
   * - tile row
     - about 78 um
     - u_plane0 .. u_plane7 from west to east, lanes entering on the north
       side and leaving on the south side, channels of at most 12 um
   * - south
     - 47.5 um
     - the eight reorder_ports, each under its own egress pins, with their
       SRAMs flush with the south edge, and a clear channel of about 19.5 um
       for the egress bus between the SRAM tops and the tile row

Each port's four SRAMs (8.36 x 28 um, all 208 signal pins on the 28 um west
edge on M4) stand unrotated as two back-to-back pairs, R0 and MY with their
pinless edges touching, and the port's logic sits on both pin sides. Four
SRAMs abutted in a row would hide three pin edges. The SRAMs block M1 to M4
over their whole area, so no east-west top wire passes beside them below M6.

The south band was planned at 42 um, with a 14 um channel. At that height
the router took wires across the middle ports' SRAM pairs round through
the north band, up to 320 um for pins 25 um apart, which broke the slew
limit and the lanes' timing. Ten more rows (47.52 um) gave the channel the
tracks it lacked, and the top then routed without such detours.

Pins follow the neighbours' port order, port 0 at the west.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - north
     - ing_req, ing_valid, ing_data, gnt_valid, gnt_plane, gnt_dest,
       gnt_credit, gnt_ready (each ingress port's 159 pins together)
     - 1,273
   * - south
     - egr_valid, egr_last, egr_data, egr_credit, egr_ready
     - 537
   * - west
     - cfg, clocks, resets, test_mode, scan enables, scan_in, scan_out
     - 120

The north edge takes one pin every 0.59 um on average, which the edge
layers carry with several tracks to spare. cfg, clocks and scan enter at the
west end, where the cfg bridge and the reset synchronizers sit. The scan
clocks run from there to the group muxes in trunks above the tile row.

Tiles route M1 to M6 and the top routes up to M7, which is how north-south
top signals (credit returns, cfg, BIST, reset, scan) cross the tiles. M8 and
M9 carry only power. The long lane paths, sprayer to tile and tile to
reorder_port, take one cycle register to register and are up to about 650 um
long. Lanes longer than about 450 um are routed on M6, the others on M4, and
M2 carries only local nets, for the wire delays worked out under "Lane
timing" below. In the south band M4 is open
only in the 19.5 um channel, so there more lanes go to M6 over the SRAMs, as
the widest cut below shows.

Power
-----

VDD and VSS bumps lie on a 50 um grid over the whole strip in a checkerboard
(VDD where the row and column indices sum to an even number), as the package
fixes, which gives about 45 bump sites. The top's grid is an M8 and M9 mesh
fed at the bumps, with M7 straps down to the tiles' M6 straps and the top's
own rails. Each bump feeds its rail wherever the straps pass under its pad,
not at one point. A tile has M1 and M2 rails and M5 and M6 straps at 5.4 um
pitch, and its M6 straps are its supply pins.

Static IR drop must stay within 3% of the supply on each rail at 1.25 times
each mode's power, which is 2.4% at the power that a run measures. That is
split 0.5% to the tile's own grid and 1.9% to the top, because the drops of
the two levels add. Functional power comes from full-load uniform traffic,
shift power from 50% toggle at 200 MHz.

The SRAMs count at 1.5 mW each (estimate), so the south band holds 48 mW in
about 750 x 42 um and is the top's hotspot. A south-row bump serves about 5
mW of SRAM power and about 8 mW in all (estimate), and the south band's M8
and M9 straps are sized from that current. The tiles are the core's densest
power at full load, and their own grid must hold its 0.5% under it.

Sizes and margins
-----------------

Egress need
~~~~~~~~~~~

An egress port must carry at least 0.99 words a cycle, about 4 data beats a
cycle. Each cell carries 32 data beats behind a header, so the planes must
deliver 4 x 33/32 = 4.125 beats a cycle to that port. These come from its 8
plane outputs, one in each plane, so each plane output must carry at least
4.125 / 8 = 0.52 beats a cycle when the planes are saturated. With plain
wormhole routing a plane output was worked out at about 0.485, which is why
stage 1 picks at random among free paths, the sprayer grants only to empty
stage-1 buffers, and BUF_DEPTH is chosen only among depths whose saturation
runs reach 0.52.

Lane period
~~~~~~~~~~~

An ingress port needs one cell every 8 cycles (8 words at one word a cycle).
A lane carries a cell in 33 beats, and the grant rule (stage-1 buffer empty,
header behind data beat 0) leaves a gap of about 9 cycles, so a lane takes a
new cell about every 42 cycles. The port's eight lanes then take one cell
every 42 / 8 = 5.25 cycles, about 1.5 times the need. The sprayer grants a
port at most once in four cycles, twice the need. So the planes, not the
sprayer, limit a port, and they offer more than the egress port can take.

Credit loop
~~~~~~~~~~~

A beat leaves the sprayer's lane register, is taken by the tile's input port
register, is written into the stage-1 buffer, and when it leaves the buffer
its credit crosses back to the sprayer's register and is counted. Because the
long lane paths take one cycle each way, this loop takes at most 5 cycles. A
lane that sends one beat a cycle needs as many credits as the loop has
cycles, so any BUF_DEPTH from 6 to 16 covers it, and the beats beyond 5 absorb
blocking downstream.

Widest cut
~~~~~~~~~~

At the middle of the strip 32 lanes cross in each band, 16 from the western
ports to the eastern tiles and 16 the other way in the north, and likewise
between tiles and reorder_ports in the south. A north lane is 21 wires (20
bits and a credit) and a south lane 20, so the cut carries about 670 wires in
the north band and 640 in the south, besides cfg, BIST and credit returns.

.. list-table::
   :header-rows: 1

   * - band
     - wires
     - M4 tracks (48 nm)
     - M6 tracks (64 nm)
   * - north, 30 um
     - about 670
     - 625
     - 469
   * - south, 47.5 um
     - about 640
     - 406 (19.5 um channel only)
     - 742

In the north band about 12 of the 32 crossing lanes are longer than 450 um and
take M6 (about 250 wires on 469 tracks), and the other 20 take M4 (about 420
wires on 625 tracks). In the south band the channel's 406 M4 tracks would not
hold the 400 wires of the 20 shorter lanes besides the ports' own wiring, so most south lanes at the middle
run on M6 over the SRAMs and the channel takes what it can. Power straps, pin
access and the other top signals come out of these tracks, and the first full
global route of the top must show no overflow.

Lane timing
~~~~~~~~~~~

A repeated wire at SS costs about 0.5 ps/um on M6, 0.65 ps/um on M4 and 0.94
ps/um on M2. Of the 677.9 ps cycle about 460 ps are left for the wire once the
setup uncertainty (20 ps), the 5% OCV derate, the launching flop's clock to
output, the capturing flop's setup and the logic at each end are taken off. A
650 um lane then costs:

.. list-table::
   :header-rows: 1

   * - layer
     - delay at SS
     - left of 460 ps
   * - M6
     - 325 ps
     - 135 ps
   * - M4
     - 423 ps
     - 37 ps
   * - M2
     - 611 ps
     - fails by 151 ps

A lane of 450 um on M4 costs about 290 ps and keeps over 150 ps for detours
and skew, which sets the 450 um threshold for M6.

Tile size
~~~~~~~~~

A tile of about 31,000 cells with a mean of about 0.14 um² a cell, flops
included, holds about 4,400 um² of cells. At 68% utilization that needs
about 6,500 um², for example 83 x 78 um. Eight such tiles with 10 um
channels and 20 um at the west end span 8 x 83 + 7 x 10 + 20 = 754 um, and
the three bands stack to 30 + 78 + 42 = 150 um, which gives the 5:1 strip.
The floorplan script sizes the tile from the synthesized cell area as it
will be after the scan swap, at the aspect 78 : 83, and rounds its rows and
sites so the tile stays on the top's placement grid. Trial synthesis and
placement set the final figures, which are recorded in the runs.

IR budget
~~~~~~~~~

At 0.63 V the 3% limit at 1.25 times power is 18.9 mV, or 15.1 mV at the
measured power. The tile's share is 3.2 mV and the top's 12.0 mV. A south-row
bump at about 8 mW draws about 12.7 mA (estimate).

Verification
------------

The top-level testbench is self-checking and written from *Interface of
duitama-bfe* against a reference model. Its sustained workload keeps every
ingress port saturated with uniform random destinations while the egress
block returns credits at once, and prints the worst egress port as
``FIGURE egress_permille``, which must be at least 990. The plane has its own
bench, with saturation runs at depths 6, 12 and 16, once with an ideal sender
and once with the sprayer's grant rule and register delays.

The protocol of cells, credits, sequence numbers and timeout is checked in
two Murphi models before the reorder RTL, run by ``make model``. The message
model covers one egress port, with credit conservation and slot invariants
and switches for the known faulty rules (missing meaning "no complete cell",
a timeout that returns a credit), which must fail. The release model follows
the release pipeline cycle by cycle. Both run at the smallest size at which
requests collide (two sources, two planes, three slots, sequence numbers
modulo 8), so they leave out the other egress ports, the full window and the
data values. Their results are kept with the runs.

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - setup and hold, every mode
     - met at SS, hold also at FF, 5% OCV
   * - egress throughput
     - at least 0.99 words a cycle on every port
   * - SLVT cells
     - at most 32%
   * - tile utilization
     - 68%
   * - static IR drop
     - 3% at 1.25 times power, 0.5% tile and 1.9% top at measured power
   * - hold buffers
     - under 7% of cell area
   * - skew within a shift group
     - at most 120 ps
   * - scan chains
     - 16, within 5% of each other

The measured results stand in the README's table.

Estimates
---------

The SRAM comes with a typical view only (0.7 V, 25 C), so every figure that
rests on it is an estimate: its 50 ps input hold, the read path of about 240
ps, the 1.5 mW per SRAM and the south band hotspot built on it. The
constraints give the SRAM twice the OCV derate (10%) to cover the missing
slow and fast views.
