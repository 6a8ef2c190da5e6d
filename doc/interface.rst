Interface of duitama-bfe
========================

duitama-bfe switches 64-byte cells between eight ingress ports and eight
egress ports. This page gives what is seen at the core's ports and registers,
with the outcome wherever two requests meet on one address or resource. It is
written so that a testbench can be built from it alone. All times are in
cycles of core_clk (677.9 ps) unless they name cfg_clk.

A cycle ``t`` is the interval after rising edge ``t``. A signal "in cycle t"
is the value sampled at edge ``t+1``. Every output is driven from a register,
and every input is sampled into a register at the port (port register).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - core_clk
     - in
     - 1
     -
     - core clock, 677.9 ps
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ing_req
     - in
     - 64
     - core_clk
     - bit 8p+d: ingress port p holds at least one cell for egress port d
   * - ing_valid
     - in
     - 64
     - core_clk
     - bit 8p+k: a data beat on lane 8p+k (port p to plane k)
   * - ing_data
     - in
     - 1024
     - core_clk
     - bits 16(8p+k)+15 .. 16(8p+k): the beat of lane 8p+k
   * - gnt_valid
     - out
     - 8
     - core_clk
     - bit p: one cell of port p is granted in this cycle
   * - gnt_plane
     - out
     - 24
     - core_clk
     - bits 3p+2 .. 3p: plane (lane) of the grant
   * - gnt_dest
     - out
     - 24
     - core_clk
     - bits 3p+2 .. 3p: egress port of the granted cell
   * - gnt_credit
     - out
     - 64
     - core_clk
     - bit 8p+k: one beat of space freed in lane 8p+k
   * - gnt_ready
     - out
     - 1
     - core_clk
     - the core logic is out of reset
   * - egr_valid
     - out
     - 8
     - core_clk
     - bit d: a word on egress port d
   * - egr_last
     - out
     - 8
     - core_clk
     - bit d: the word is the eighth (last) of its cell
   * - egr_data
     - out
     - 512
     - core_clk
     - bits 64d+63 .. 64d: the word of egress port d
   * - egr_credit
     - in
     - 8
     - core_clk
     - bit d: one word of space at egress port d
   * - egr_ready
     - out
     - 1
     - core_clk
     - the core logic is out of reset
   * - cfg_clk
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to core_clk
   * - cfg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - cfg_req, cfg_we
     - in
     - 1, 1
     - cfg_clk
     - access request, write
   * - cfg_addr
     - in
     - 8
     - cfg_clk
     - register address (one 32-bit register per address)
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - access done
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - read data, valid while cfg_ack is high
   * - scan_clk0 .. scan_clk3
     - in
     - 1 each
     -
     - shift clocks of the four shift groups
   * - test_mode
     - in
     - 1
     -
     - 0 in functional operation
   * - scan_en0 .. scan_en3
     - in
     - 1 each
     - scan_clk{g}
     - shift enable of group g
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - see the plan
     - scan chains 0 to 15

In functional operation test_mode and scan_en0..3 are 0, and scan_clk0..3
may be left low. scan_out is 0 in the RTL, since the chains are stitched
in the layout. In the netlist it shows the last flop of each chain, so its
value in functional operation is not specified.

Cells and beats
---------------

A cell is 64 bytes. The ingress block sends it as 32 data beats of 16 bits.
Byte 2i of the cell is bits 7..0 of beat i, byte 2i+1 its bits 15..8. The
egress port sends it as 8 words of 64 bits: word w holds beats 4w to 4w+3,
beat 4w+j in bits 16j+15 .. 16j. So the cell leaves in the byte order in
which it came.

Inside the core each beat carries 4 control bits. The sprayer puts a header
beat in front of each cell, so a cell holds a lane for 33 beats. These
internal beats are visible only at the plane tile's ports:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15 .. 0
     - data; in the header beat dest (2..0), src (5..3), seq (15..6)
   * - 16
     - valid
   * - 17
     - head (the header beat)
   * - 18
     - tail (data beat 31)
   * - 19
     - parity, even over bits 15..0 (the XOR of the 16 data bits)

Ingress
-------

The ingress block keeps one queue for each egress port (a virtual output
queue) and raises ``ing_req[8p+d]`` while queue d of port p holds a cell. The
sprayer grants a cell of port p by ``gnt_valid[p]`` for one cycle, with the
plane k in ``gnt_plane`` and the egress port d in ``gnt_dest``. The ingress
block must then send exactly the 32 data beats of the oldest cell of queue d,
in order, on lane 8p+k, and no other beats on that lane until the cell is
complete.

Rules for the ingress block:

* ``ing_req`` is a level. From the cycle after a grant, ``ing_req[8p+d]``
  must not count the granted cell. The sprayer makes no further grant to
  port p in the three cycles after a grant, so ``ing_req`` has two cycles to
  follow.
* A beat may be sent on a lane only against a lane credit. Each pulse of
  ``gnt_credit[8p+k]`` gives one credit, and each beat sent uses one. The
  ingress block keeps one count per lane, cleared while gnt_ready is low.
* After gnt_ready rises, the sprayer gives each lane 4 credits, one a cycle,
  starting within two cycles of gnt_ready rising. A lane sustains one
  beat a cycle when the ingress block answers a credit within two cycles.
* The beats of a granted cell must all be sent within 256 cycles of the
  grant while credits are held. This bounds the age of a cell in the core
  (see Reorder window).
* While gnt_ready is low the ingress block drops any cell partly sent and
  sends nothing. Cells it had been granted are lost to the core, and it may
  offer them again after reset.

A grant is given only when the destination has an end-to-end credit (see
Admission), an enabled plane of port p has an idle lane and an empty stage-1
buffer, and port p requests that destination. Among the destinations that
port p requests and that have a credit, the choice is round robin. Among the
eligible planes, the choice is random. Several ports may be granted in one
cycle, also for one destination.

Admission
---------

Each egress port has 32 end-to-end credits, one for each slot of its reorder
buffer. A grant takes one. The credit comes back exactly once, in one of
three ways:

* when the cell's last word leaves the egress port (``egr_last``),
* when the sprayer drops the cell by error injection, in the cycle it is
  dropped,
* when the reorder stage drops the cell as late.

A timeout returns no credit. So the free credits of an egress port plus the
cells admitted for it and not yet returned are always 32, and the reorder
stage never pushes back on a plane.

Planes
------

Each granted cell crosses one plane, the one named in the grant. The plane
choice does not change the order in which the cells of one source leave an
egress port. Cells of one source and destination may arrive out of order
because they take different planes, and the reorder stage puts them back in
order.

Egress
------

Egress port d sends one 64-bit word per cycle at most, with ``egr_valid[d]``,
and ``egr_last[d]`` on the eighth word of a cell. The 8 words of a cell leave
in order, not necessarily in consecutive cycles, and the words of two cells
never interleave on one port. A word is sent only against an egress credit:
each pulse of ``egr_credit[d]`` gives one. The core keeps one count per port,
cleared in reset, of up to 63 credits; the egress block must hold no more
than 63 outstanding. After egr_ready rises the egress block issues its
credits afresh.

Order at an egress port:

* The cells of one source leave in the order of their sequence numbers,
  which is the order in which the sprayer granted them for that port.
* The order between cells of different sources is free. At each choice the
  reorder stage takes the first source after the one served last that has a
  cell ready in that cycle. An idle port chooses two cells ahead of its
  credits.
* A cell that the reorder stage declares lost never leaves. A cell that
  arrives after it was declared lost is dropped (a late cell).

With egress credits returned at once and every queue of the ingress block
full (uniform random destinations), every egress port carries at least 0.99
words a cycle at BUF_DEPTH 16 (the design's depth) and 12, by the plane
saturation runs and the top workload over 12,000 cycles; at BUF_DEPTH 6 it
carries about 0.97 (0.96 to 0.99 by port). The same holds for a single
flow, one source sending only to one egress port: the next cell in sequence
is chosen while the current one is still leaving, so cells leave back to
back. In numbers, once a cell in a slot is complete and next in sequence for
its source, the reorder stage chooses it within two cycles, and while the
port holds a credit and such a cell has waited five cycles, the port sends a
word in every cycle. A word leaves at the earliest in the fourth cycle after
the egr_credit pulse that allows it.

Reorder window
--------------

Each egress port stores 32 cells at most. For each source it expects one
sequence number, starting at 0 after reset. A cell's header is compared with
the expected number of its source:

* ``(seq - expected) mod 1024`` from 0 to 63: the cell takes a slot.
* 64 or more: the cell is late. It takes no slot, its beats are discarded,
  the DROPPED counter of the port counts it, and its credit is returned.

The window is twice the 32 cells in flight because an injected drop returns
its credit at once: the cells behind the gap can run up to 32 further ahead
while the timer runs. The host must therefore keep at most 32 injected drops
of one source and destination granted and not yet counted in LOST.

A cell whose sequence number is the expected one is released when complete.
Release advances the expected number at once. If no slot holds the expected
number of a source, while a slot holds a later cell of that source (from its
header's check, complete or not), a timer runs. The cell is declared lost in
the (TIMEOUT+1)-th cycle in which the timer runs: the expected number
advances by one, the LOST counter counts it, and the timer starts again if
the condition still holds. The expiry also waits while a header of that
source is waiting to be checked at the port's plane inputs (for at most 10
cycles, up to the 11th after it leaves its plane), and while a release or
another source's expiry takes that cycle. Two losses of one source are at
least max(TIMEOUT+1, 4) cycles apart. A header that takes a slot for the
expected number stops the timer, and wins over an expiry in the same cycle.
A cell whose header has arrived is never declared lost.

A sequence number can't alias within the window under the conditions
below. A stale header would be taken for a later one only if the expected
number of its source had moved 961 or more past it. The expected number
never runs more than one past the newest number granted to the source and
destination, and grants to one ingress port are at least four cycles apart,
so that takes 960 further grants and at least 3,840 cycles. At BUF_DEPTH 16,
while the ingress block keeps its 256-cycle rule, a header is checked at
most 3,720 cycles after its grant (*Specification of duitama-bfe*, section
"Reorder window", gives the count), so the window holds for every TIMEOUT.
Below BUF_DEPTH 16 no age bound is stated, and the window holds only where
TIMEOUT is longer than any cell's age and no cell lives 7,000 cycles. The
same condition applies at any depth where the ingress block breaks its rule.
A TIMEOUT longer than any cell's age leaves only injected drops to be
declared lost.

Parity
------

The sprayer gives every beat even parity over its 16 data bits. The reorder
stage checks every data beat and the header, and counts each beat with bad
parity in the PARITY counter of its egress port. A cell with a parity error is
still stored and sent unchanged.

Registers
---------

One register per address, 32 bits. Bits not listed read 0 and ignore writes.
An address not listed reads 0 and ignores writes. All registers are in the
core domain and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x0BFE0100
     - design number and version
   * - 0x01
     - PLANE_EN
     - RW
     - 0x000000FF
     - bit k: plane k may take new grants
   * - 0x02
     - TIMEOUT
     - RW
     - 0x00000400
     - bits 15..0: cycles a missing cell is waited for; 0 reads as 0 and
       acts as 1. A running timer keeps the value that it started with. A
       write applies from the next start.
   * - 0x03
     - INJECT
     - RW
     - 0
     - bit 0 DROP, bit 1 PARITY, bits 6..4 port, bits 10..8 plane
   * - 0x04
     - BIST_START
     - W
     - 0
     - writing 1 to bit d starts BIST on egress port d; reads 0
   * - 0x05
     - BIST_STATE
     - R
     - 0
     - bits 7..0 waiting, 15..8 running, 23..16 done, one bit a port
   * - 0x06
     - BIST_FAIL
     - R
     - 0
     - bit 4d+b: SRAM b of egress port d failed its last test
   * - 0x10 + p
     - GRANTED[p]
     - RC
     - 0
     - cells granted to ingress port p
   * - 0x20 + d
     - SENT[d]
     - RC
     - 0
     - cells sent by egress port d (counted at egr_last)
   * - 0x28 + d
     - LOST[d]
     - RC
     - 0
     - cells of egress port d declared lost by the timeout
   * - 0x30 + d
     - DROPPED[d]
     - RC
     - 0
     - late cells dropped at egress port d
   * - 0x38 + d
     - PARITY[d]
     - RC
     - 0
     - beats with bad parity at egress port d

RC counters are 32 bits, wrap round, and are cleared by a write of any
value. When a write and an increment meet in one cycle the write wins and the
count reads 0.

PLANE_EN is read at each grant. Cells already granted on a plane that is
disabled finish normally. With every plane disabled no cell is granted and
the requests wait.

INJECT: writing DROP or PARITY with a port and plane arms a single injection
on the next cell that port p grants on plane k. DROP: the cell's sequence
number is used up, its 32 data beats are taken from the lane and discarded,
and its credit is returned in the cycle of the grant. GRANTED counts it. The
reorder stage then meets a gap, and the timeout declares the cell lost.
PARITY: the parity bit of the cell's data beat 0 is inverted, so PARITY of
the destination counts one. With both bits set, the drop takes the next cell
and the parity error the cell after it. Each bit clears itself when its
injection has been made, so INJECT reads 0 once both are done. INJECT reads
0 while neither bit is armed. Writing INJECT while an injection is armed
replaces it.

BIST_START: a start on port d closes admission for d (no further credit is
taken for that destination; a cell already admitted is still granted), and
the port shows waiting until all 32 of its credits are back. The March test
then runs on the port's four SRAMs (running), and done is set and the fail
bits written when it ends. Admission reopens in the cycle after done is set.
A start on a port that is waiting or running is ignored. A new start clears
done and the fail bits of that port. Cells for other ports flow on during
the test. A BIST start never overwrites a stored or arriving cell.

Register port
-------------

cfg is a four-phase handshake on cfg_clk. The host sets cfg_we, cfg_addr and
cfg_wdata and raises cfg_req. It holds them until cfg_ack rises, then lowers
cfg_req. The core lowers cfg_ack after cfg_req falls. cfg_rdata holds the
read data while cfg_ack is high (for a write it is 0). An access takes about
6 cfg_clk cycles. The host must not raise cfg_req again before cfg_ack has
fallen.

Accesses through cfg and the core's own updates meet only on the counters
(rule above), INJECT (an injection made in the cycle of a write to INJECT
clears the written bit of the same kind (DROP or PARITY) if the write names
the same port and plane; otherwise the write wins) and BIST_START (a start
is taken whatever the port's traffic).

Resets
------

Both resets are asynchronous and active low. Each is synchronized into its
own domain by two flops. core_rst_n reaches the core logic through a reset
pipeline of equal depth to every unit and plane, so the logic enters and
leaves reset at the 5th core_clk edge after the port changes, and gnt_ready and
egr_ready change at the 6th, when the units' registered outputs follow.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - core_rst_n
     - 64 core_clk cycles, with both clocks running
     - every core register, the planes and the SRAM pipelines; the SRAM
       contents are kept but unused
   * - cfg_rst_n
     - 4 cfg_clk cycles, with both clocks running
     - the cfg-side half of the register port

Core reset, alone: gnt_ready and egr_ready fall within 8 cycles of
core_rst_n falling and stay low until the core logic is out of reset. A
ready output falls in the cycle that the outputs behind it go quiet, and
rises no earlier than the logic behind it leaves reset. All
credit counts of the core then read zero, every cell inside the core is
lost, and the registers return to their reset values. The ingress and egress
blocks must clear their credit counts and abandon any cell partly sent while
the ready signal is low. After gnt_ready rises the core issues its lane
credits afresh, and after egr_ready rises the egress block issues its word
credits afresh. Every core unit and every plane leave reset in the same
cycle. No grant, beat or word leaves the core while gnt_ready or egr_ready is
low, and none is taken from the ingress or egress block.

A register access that meets a core reset is held with cfg_ack low and is
carried out once after the reset ends, on the registers as reset, whether or
not it had taken effect before. The host therefore sees exactly one
acknowledge for each request. The cfg side learns of a core reset through a
synchronizer, so an access whose cfg_ack rises up to 3 cfg_clk cycles after
core_rst_n falls may instead complete normally before the reset; its effect
is then cleared by the reset like any other register contents. A bench must
accept either outcome in that window, and only there.

cfg reset, alone: the cfg side abandons any access in progress and drives
cfg_ack low. A write abandoned by a cfg reset may have taken effect. The
core side ignores requests while the cfg side is in reset, and the core
logic and traffic are not affected. An access whose request
rises after cfg_rst_n has been high for 3 cfg_clk cycles is carried out
normally.

Both together: as a core reset; the access in progress is abandoned.

Reset ports in test modes
-------------------------

In shift and capture modes the reset ports are held high, and the reset
synchronizers are scan flops, so the tester controls the internal resets
through the chains.
