First sign-off run on the routed top
====================================

The sign-off command ran on the top routed in run 005 (placement of commit
9dae23f, clock tree and routing by hand), at two jobs, with every check but
the function group. It was stopped after 2 h 35 min, when the timing,
electrical and layout checks had reported and the routing and DRC checks
were still running. The layout behind it is superseded, so the figures
below are the first picture of the top in every mode, not results.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - size
     - open
     - 128,920 cells against at most 105,000 (design review L2)
   * - equiv, rtl, lvs, placement, grid, macros, parasitics, corners
     - pass
     -
   * - structure
     - fail
     - cfg_wdata[31:16] unread, not listed
   * - crossings
     - fail
     - no entries for the register port's crossings; in shift no clock
       reached a register
   * - power, ir
     - error
     - the workload failed on the netlist at its scan_out check
   * - electrical
     - fail
     - 75 pins over the 320 ps slew limit at SS; 107 ports meet logic
       without a buffer
   * - slack
     - fail
     - see below

Slack, worst end of each mode and corner that missed::

    setup/func/SS     -138 ps  SRAM read data to egr_data, the egress output port
    hold/func/FF      -8.6 ps  ing_valid[21] to the sprayer's input register
    setup/shift/SS    -465 ps  scan_en0 to SE pins at the east end
    hold/shift/SS     -685 ps  scan_in[12] to u_plane6/scan_in[0]
    setup/capture/SS  -639 ps  u_cfg_bridge.cfg_rdata_q to cfg_rdata (271 ps budget)
    hold/capture/SS   -35 ps   cfg_rdata_q to a scan input of the reorder stage

Diagnosis and fixes
-------------------

* The crossing search holds the [[inserted]] scan enables at 0, and the
  group clock muxes select on test_mode and the group's scan enable, so in
  shift every mux passed the stopped core_clk. The shift constraints now
  hold the muxes' own select pins, the four scan clocks are declared
  related, and the register port's handshake, bundled fields and reset
  synchronizers have their [[crossing]] entries.
* The bench checked scan_out for 0, which only the RTL can meet. The check
  is gone and the interface page says so.
* The scan inputs and enables are held constant by the functional
  constraints, so placement and repair never saw their slew: a scan input
  crossed the strip to u_plane6 unbuffered. Placement now frees them, and
  routing gives them a hold check.
* The register port's flops stood 900 ps of wire from their pins, which
  the functional constraints (cfg_clk at 10 ns) allow but capture (core
  clock, 40% budget) does not. The bridge now sits in a region of the west
  column.
* The write paths into the SRAMs and the BIST compare missed setup by up
  to 74 ps in the flow, behind the SRAMs' planned clock lead. A register
  stage now drives every SRAM write input, and the BIST registers 16-bit
  group reductions of the read data.

Not reached in this run: clocks, sdc, constrained, exceptions, routing and
drc.
