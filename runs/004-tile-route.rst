Tile clock tree, routing and first sign-off
===========================================

The tile went from placement through clock tree, routing, GDS and views in
about 30 s a pass, so each idea could be judged on a routed and extracted
database and on sign-off itself.

Clock tree. With the default buffers the tree builder picked RVT cells and
reached 287 to 297 ps of latency at SS. LVT buffers from BUFx4f to BUFx24
gave 202 to 212 ps and SLVT 164 to 177 ps; LVT was kept for its leakage.
With the trunk on M5 and M6 the routed latency was 184 ps, against 205 ps
with M4 included. Skew is bounded at 20 ps.

Sign-off runs on the tile, each read on the delivered DEF and GDS:

.. list-table::
   :header-rows: 1

   * - run
     - failing item
     - cause
     - fix
   * - 1
     - every layout and timing check (DEF unreadable)
     - the layout tool writes scan chains into the DEF in a form that the
       sign-off reader rejects
     - the routed DEF is written without that section
   * - 2
     - electrical/port_buffers, 7 lane_in valid bits
     - the valid bits reach an AND2 and a clock gate enable with no buffer
     - port buffers after placement
   * - 3
     - hold in shift at FF, -6.7 ps (scan_en to rst_q/SE)
     - the functional constraints hold scan_en at 0, so no repair saw its
       shift-mode hold
     - the flow leaves scan_en free with a minimum input delay of 0
   * - 4
     - ir: VSS 0.621%, VDD 0.567% against 0.5%
     - the last M5 pair lay 4.5 um from the east edge and the last M6 pair
       3.8 um from the north edge
     - straps start 2.3 um (M5) and 2.133 um (M6) in: 0.426% in a trial

Run 4's figures: setup +20.3 ps at SS, +81.4 at TT, +111.4 at FF; hold
+5.05 ps at FF, the same in func, capture and shift; clock latency 174 ps at
SS, skew 12.1 ps, clock slew 36.0 ps at typical (limit 60); DRC 0 beyond the
kit's stock markers, router violations 0, LVS clean; power 7.54 mW. Also
failing in run 4 and fixed in the configuration: the synthesized netlist was
named wrongly (size, equiv and gatesim then pass) and test_mode is unread in
the tile, since its clock gates take the group's scan enable.

Flow figures of the delivered tile (run 4):

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - hold (ps)
     - cells
     - area (um2)
     - utilization
   * - place
     - +31.9
     -
     - 21,533
     - 4,786.6
     - 69.2%
   * - clock tree
     - +16.6
     - +5.8
     - 22,391
     - 4,922.3
     - 71.2%
   * - global route (no overflow)
     - +16.4
     - +3.2
     -
     -
     -
   * - routed and extracted
     - +17.0
     - +5.2
     - 22,751
     - 4,952.1
     - 71.6%

Hold buffers are 806 cells, 1.36% of the cell area, against the 7% target.

Sign-off after the grid fix, with the tile's power taken from the saturated
workload (every input loaded): SIGNOFF PASS, 26 checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS (func, shift, capture)
     - +25.7 ps
   * - hold slack, FF (func, shift, capture)
     - +5.9 ps
   * - clock latency at SS, skew, clock slew at TT
     - 174 ps, 12.5 ps, 35.6 ps
   * - power at full load (TT)
     - 11.33 mW
   * - static IR drop
     - 0.437% (2.98 mV at the run's power) against 0.5%
   * - DRC, router violations
     - 0 beyond the kit's stock markers, 0
   * - placed cells, utilization
     - 22,745, 72.0%

The routed utilization is 72.0% against the plan's 68%. The outline was
sized at 68% from the scan netlist, and port buffers, repair, the clock tree
and hold buffers added 4 points. A larger outline is the fix; it moves the
top's floorplan, so it was left for the next pass.
