Units and their ports
=====================

The core is built from the units below, one module per file in rtl/. Every
unit runs on one clock, ``clk``, and takes ``rst_n``, a synchronous
active-low reset that the top delivers through a pipeline of equal depth.
Each unit registers ``rst_n`` once on entry and uses only that copy, so every
unit and every plane leaves reset in the same cycle. No unit has an
asynchronous reset, because the kit's scan flops have none.

Shared sizes are defined once, in ``rtl/bfe_defs.vh``:

.. list-table::
   :header-rows: 1

   * - macro
     - value
     - meaning
   * - BFE_BUF_DEPTH
     - 16 (chosen from 6 to 16 after trial synthesis)
     - beats in each plane element input buffer
   * - BFE_LANE_DEPTH
     - 4
     - beats in each sprayer lane FIFO
   * - BFE_BEAT_W
     - 20
     - beat width inside the core (see the interface page)

Beat layout: data 15..0, valid 16, head 17, tail 18, parity 19. Header data:
dest 2..0, src 5..3, seq 15..6.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function
   * - clock_gate
     - clk, en, test_en, gclk
     - ICGx1_ASAP7_75t_R; gclk runs when en or test_en is 1 (enable latched
       while clk is low)
   * - clock_mux
     - clk0, clk1, sel, clk_out
     - clk_out is clk1 when sel is 1, else clk0
   * - sync_2ff
     - clk, d, q
     - two-flop synchronizer; both flops are named ``sync_q1`` and
       ``sync_q2``
   * - reset_sync
     - clk, rst_n_async, rst_n
     - two flops clocked by clk sampling rst_n_async; rst_n is the second
   * - sram_2p
     - see below
     - fakeregfile_64x64 with BIST access, a write register stage and test
       bypass

``sram_2p``::

    input         clk, rst_n, test_mode,
    input         wen,  input [5:0] waddr, input [63:0] wdata,
    input         ren,  input [5:0] raddr,
    output [63:0] rdata,                       // valid in the cycle after ren
    input         bist_en,                     // 1: the bist_* inputs drive the memory
    input         bist_wen, input [5:0] bist_waddr, input [63:0] bist_wdata,
    input         bist_ren, input [5:0] bist_raddr

The memory's rclk and wclk both take clk, wmask_in is tied to all ones. The
write inputs pass one register stage after the BIST select, so the memory's
write pins are driven by flops that sit beside them (only the enable flop is
reset). A write presented in cycle t reaches the memory in cycle t+1 and is
stored at edge t+2, so a read of that address may be presented in cycle t+2
at the earliest. A read in cycle t+1 would meet the write at the memory in
one cycle, where the model returns the old word and the SRAM's result is not
specified. The design never issues it. In test_mode, rdata is the registered
write data, so no SRAM output is unknown in capture.

The SRAM model ``fakeregfile_64x64`` (tb/fakeregfile_64x64.v) has the pins
of the kit's LEF: rclk, wclk, ren_in, raddr_in[5:0], wen_in, waddr_in[5:0],
wdata_in[63:0], wmask_in[63:0], rdata_out[63:0]. A write stores
``wdata & wmask`` over the bits that wmask selects; a read returns the word
in rdata_out after the rising rclk edge at which ren_in was 1, and holds it
otherwise.

plane (tile)
------------

::

    input          clk, rst_n,
    input  [2:0]   plane_id,
    input          test_mode, scan_en,
    input  [1:0]   scan_in,
    output [1:0]   scan_out,              // 0 in the RTL
    input  [159:0] lane_in,               // input p at bits 20p+19 .. 20p
    output [7:0]   lane_credit,           // bit p: one beat left input p's stage-1 buffer
    output [159:0] lane_out               // output d at bits 20d+19 .. 20d

Input p comes from spray_port p, output d goes to reorder_port d. Modules:
plane, plane_buffer (one cut-through input buffer with credit), plane_sw2
(2 x 2 element, used for stage 1 and stage 3), plane_sw4 (4 x 4 element),
lfsr (stage-1 random choice).

Topology: stage-1 element i takes inputs 2i and 2i+1, its output m feeds
input i of middle element m (m = 0, 1). Middle element m's output j feeds
input m of stage-3 element j (j = 0..3). Stage-3 element j drives outputs 2j
and 2j+1. A stage-1 element picks its output at random for each new cell,
among those that are free and have credit. Middle elements route on
dest[2:1], stage 3 on dest[0]. An output stays with the input whose head won
it until that cell's tail passes. Competing heads are served round robin.

Every element input has a buffer of BUF_DEPTH beats with per-beat credit to
the output before it. Credit counters reset to BUF_DEPTH. lane_credit pulses
once for each beat that leaves a stage-1 buffer. Plane outputs take no
credit. Each buffer entry is a clock-gated register.

Latency: lane_in is registered at the tile's edge (input port register),
then each stage takes two cycles (buffer, element output register), and
lane_out is a register (output port register). A beat that meets no
contention reaches lane_out 8 cycles after it is on lane_in, within the
9-cycle limit.

spray_port (top, x8, parameter PORT)
------------------------------------

::

    input          clk, rst_n,
    input  [7:0]   ing_req,      // from the port: bit d
    input  [7:0]   ing_valid,    // lane k
    input  [127:0] ing_data,     // lane k at bits 16k+15 .. 16k
    output         gnt_valid,
    output [2:0]   gnt_plane, gnt_dest,
    output [7:0]   gnt_credit,
    output [159:0] lane_out,     // to plane k, input PORT, at bits 20k+19 .. 20k
    input  [7:0]   lane_credit,  // from plane k's lane_credit[PORT]
    input  [7:0]   plane_en,
    input  [7:0]   adm_avail,    // from admit: destination d has a free credit
    output         adm_req,      // one-cycle request for a credit ...
    output [2:0]   adm_dest,     // ... for this destination
    input          adm_rsp,      // the answer, one pulse, some cycles later
    input          adm_ok,       // with adm_rsp: the credit is taken
    output         drop_ret,     // an injected drop returns the credit of ...
    output [2:0]   drop_dest,    // ... this destination, in the cycle of the grant
    input          inj_drop, inj_parity,   // armed injections for this port
    input  [2:0]   inj_plane,
    output         inj_drop_done, inj_parity_done,
    output         granted       // pulse: count a grant

The ingress port registers are in spray_port. It keeps one request to admit
outstanding at a time. It asks as soon as an enabled plane has an idle lane,
so that the answer overlaps the drain of that plane's stage-1 buffer, and
after a refusal waits 1 to 4 random cycles before asking again, so that the
eight ports don't fall into step on one destination. A stage-1 buffer counts
as empty in the cycle its last credit arrives. After ``adm_ok`` it grants on a random eligible
plane (LFSR seeded from PORT), stamps seq from its counter for that
destination (10 bits, one per destination) and sends gnt_valid. No grant to
the same port follows within three cycles. The header enters lane k only
once data beat 0 is in the lane FIFO. Lane credits toward the plane count
from BUF_DEPTH at reset; a stage-1 buffer is empty when its count is
BUF_DEPTH. Lane FIFOs of BFE_LANE_DEPTH beats return gnt_credit pulses as
they pop; after reset each lane issues BFE_LANE_DEPTH credits, one a cycle.

admit (top, x1)
---------------

::

    input          clk, rst_n,
    input  [7:0]   req,          // bit p: spray_port p's adm_req
    input  [23:0]  req_dest,     // 3p+2 .. 3p
    output [7:0]   rsp, ok,      // bit p: answer to spray_port p
    output [7:0]   avail,        // bit d: a credit is free and admission is open
    input  [7:0]   ret_egress,   // bit d: a cell left egress port d
    input  [7:0]   ret_late,     // bit d: reorder_port d dropped a late cell
    input  [7:0]   ret_drop,     // bit p: spray_port p dropped a cell ...
    input  [23:0]  ret_drop_dest,// ... of this destination
    input  [7:0]   close,        // bit d: BIST holds admission for d closed
    output [7:0]   all_back      // bit d: all 32 credits of d are free

One counter per destination, 0 to 32, reset to 32. In one cycle a
destination grants at most one request, round robin among the ports, and
takes back every credit returned in that cycle.

reorder_port (top, x8, parameter PORT)
--------------------------------------

::

    input          clk, rst_n, test_mode,
    input  [159:0] lane_in,      // plane k's output PORT at bits 20k+19 .. 20k
    output         egr_valid, egr_last,
    output [63:0]  egr_data,
    input          egr_credit,   // from the port
    input  [15:0]  timeout,
    output         ret_egress, ret_late,
    output         cnt_sent, cnt_lost, cnt_dropped,
    output [3:0]   cnt_parity,   // beats with bad parity in this cycle
    input          bist_en,      // the four SRAMs are the BIST's
    input          bist_wen, input [5:0] bist_waddr, input [63:0] bist_wdata,
    input          bist_ren, input [5:0] bist_raddr,
    output [255:0] bist_rdata    // SRAM b at bits 64b+63 .. 64b

Holds the egress port registers, four sram_2p (u_bank0 .. u_bank3), slot tags
in flops, the expected sequence number and timer of each source, the release
chooser and the egress stream. Word w of slot s is in bank w mod 4 at
address 2s + w/4. A cell is marked complete two cycles after its word 7
leaves the write crossbar, once that word is stored, and only a complete
cell can be chosen and read.

mbist (top, x8)
---------------

::

    input          clk, rst_n,
    input          start,        // pulse from cfg_regs
    input          all_back,     // from admit
    output         close,        // to admit: hold admission closed
    output         waiting, running, done,
    output [3:0]   fail,
    output         bist_en, bist_wen, output [5:0] bist_waddr, output [63:0] bist_wdata,
    output         bist_ren, output [5:0] bist_raddr,
    input  [255:0] bist_rdata

March C- over 64 words of the four SRAMs at once, with data backgrounds of
all zeros and all ones (10 operations a word, about 640 cycles). An idle
cycle separates the elements, so that a read never follows a write of the
same address in the next cycle. Each 16-bit group of the read data is
reduced to "any one" and "all ones", which are registered before the
compare, and done and the fail bits are set four cycles after the last read.

cfg_bridge (top, x1)
--------------------

::

    input          cfg_clk, cfg_rst_n,   // cfg_rst_n already synchronized
    input          cfg_req, cfg_we,
    input  [7:0]   cfg_addr,
    input  [31:0]  cfg_wdata,
    output         cfg_ack,
    output [31:0]  cfg_rdata,
    input          clk, rst_n,            // core side, rst_n from the pipeline
    output         reg_req,              // one-cycle pulse in the core domain
    output         reg_we,
    output [7:0]   reg_addr,
    output [31:0]  reg_wdata,
    input          reg_rsp,              // one-cycle pulse, with reg_rdata
    input  [31:0]  reg_rdata

The request crosses as a level through sync_2ff with the access fields held
stable; the answer returns the same way. Each side's reset state is carried
into the other domain through sync_2ff.

cfg_regs (top, x1)
------------------

::

    input          clk, rst_n,
    input          reg_req, reg_we, input [7:0] reg_addr, input [31:0] reg_wdata,
    output         reg_rsp, output [31:0] reg_rdata,
    output [7:0]   plane_en,
    output [15:0]  timeout,
    output         inj_drop, inj_parity, output [2:0] inj_port, inj_plane,
    input  [7:0]   inj_drop_done, inj_parity_done,   // bit p from spray_port p
    output [7:0]   bist_start,
    input  [7:0]   bist_waiting, bist_running, bist_done,
    input  [31:0]  bist_fail,
    input  [7:0]   granted, sent, lost, dropped,      // one pulse a port
    input  [31:0]  parity                             // 4 bits a port

bfe (top)
---------

Holds the ports of the interface page, the reset synchronizers and reset
pipeline, the four clock muxes (one for each shift group) and the cfg clock
mux, eight plane tiles u_plane0 .. u_plane7, and the units above, with
spray_port, reorder_port and mbist in generate loops ``g_port[i]``.
