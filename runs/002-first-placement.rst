First placement of both levels
==============================

Both levels placed at full size, scan flops swapped in after the floorplan,
at SS with 5% OCV and 20 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - WNS
     - TNS
     - congestion
   * - plane
     - 21,480
     - 69.1%
     - +34.7 ps
     - 0
     - worst 66%
   * - bfe
     - 167,883
     - 44.3%
     - -128.3 ps
     - -3,043 ps
     - 9% of the die over 100%, worst 152%

The tile met its target at once. The top did not, for three causes.

First, synthesis built each clock mux as a glitch-free OA222, whose consensus
term passes both clocks, so case analysis could not stop core_clk from
reaching the cfg registers. That showed as -3.4 ns on the cfg paths and made
synthesis relax the whole clock. The muxes are now an inverter and an AND-OR
cell from the kit, and both clocks stay apart without any exception.

Second, nothing held each port's logic under its own pins. Worst paths::

    -128  g_port[7].u_reorder cnt_lost <- hdr_pend   logic 313, buffers 278, wire 89, 472 um
    -118  gnt_valid[7] <- u_spray.gnt_valid_q       flop placed 529 um from its pin
    -112  u_plane7/lane_in <- spray port 2 lane     434 um, nearly all buffer delay
     -99  u_admit.all_back_q <- req_dest_q          350 ps of logic

Third, 300 to 350 ps of logic sat in the reorder header and release paths
and in admit. These were pipelined in the RTL: the parity count, the header
and late decision, the timer inputs and the counter pulses each gained a
register, with the port timing the interface page allows.

Tried and dropped: lanes on M6 before placement (repair then chained BUFx2
buffers along them, 385 ps worse) and a 5 um SRAM pin halo (worse on both
counts).
