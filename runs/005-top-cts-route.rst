Top clock tree and first routing
================================

The top's clock tree and routing stages (cts-bfe, route-bfe) were run by
hand with the make environment at 8 threads, on the placement of the
working tree at the time, so their stage stamps were not written and the
stages are not yet part of ``make flow`` or CI.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - note
   * - 1
     - clock tree
     - +8.7
     - 0
     - +6.7
     -
     - the builder's own tree, 12 levels behind u_clk_mux0, mean 558 ps
   * - 1
     - global route and repair
     - -204.7
     - -25,949
     - +5.7
     - 0
     - the east end of the tree came in 115 ps later than estimated
   * - 2
     - clock tree
     - -6.8
     - -9.8
     - +5.8
     -
     - hops held to 140 um: mean 629 ps, drift on routes 8 ps
   * - 2
     - detailed route
     -
     -
     -
     - 1 edge
     - swung between 14 and 105 violations at ports 3 and 4, stopped
   * - 6
     - routed and extracted
     - -109.7
     - -15,316
     - +5.4
     - 0
     - 202,501 cells, hold buffers 4.37% of cell area

Clock tree. Left alone, the tree builder made a tree whose east end drifted
115 ps later once routed, and the lanes from the east sprayers to u_plane0
lost about 190 ps to that skew. Holding its hops to 140 um makes it deeper
(629 ps mean at SS, 402 at FF) but stable within 8 ps. Five tiles take one
buffer ahead of their clk pin, so that the tiles' registers sit within
-12.7 to +3.1 ps of the top's mean at every corner. Each SRAM hangs on the
register tree through its own buffer, 3 to 5 levels above its drivers'
leaf, so that it is clocked 10 to 32 ps ahead of them at FF, as the
specification asks; its inputs then hold by at least 17.6 ps.

Cause of the setup miss: lanes of 360 to 600 um carry 320 to 370 ps of
buffers at global route, about 0.9 ps/um against the 0.5 ps/um that the
lane budget assumes on M6, and each hold repair on global routes added
4,600 to 5,900 buffers, many on port 3's SRAM write inputs. Worst ends::

    g_port[3].u_reorder.u_bank0.u_mem/wdata_in[3]  -129.7  skew -64.4  buffers 313.1  wire 57.2 (53 um)
    u_plane1/lane_in[153] from g_port[7] sprayer   -102.4  buffers 359.4  wire 54.9 (404 um)

The router's DRC report holds 48 "Port Not Drawn" entries on M9, one for
each bump port of the top's grid; signal and clock wiring is clean. The
next pass needs lanes routed on M6 as planned, a clock trunk instead of the
builder's tree, and the bump ports drawn. Not run: sign-off of the top,
routed clock skew and latency, the GDS content.
