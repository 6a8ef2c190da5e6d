Sign-off of the routed top
==========================

The sign-off command ran on run 7, the top as ``make flow`` builds it at
commit d1f831d, with every check but gatesim in one run at three jobs
(``build/signoff/bfe``, where it also finds the tile's passing run), DRC in
a second run at one job, and the crossing check once more after its shift
entry was added. gatesim was not run: it simulates the eleven bench runs on
both netlists of the top from four starts each, which at this size takes
hours. The project's own checks ran on the same layout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - size
     - open
     - 130,770 cells against at most 105,000 (design review L2)
   * - structure, equiv, rtl, placement, grid, power, parasitics, corners
     - pass
     - power: the workload on the routed netlist, 289.9 mW
   * - crossings
     - fail, then pass
     - 1,926 shift-mode paths between scan groups had no entry; with the
       entry added, a run of the crossing check alone passed
   * - lvs
     - fail
     - 23 shorts, the router's unclosed violations over the SRAM pairs
   * - electrical
     - fail
     - 45 pins over the 320 ps slew limit at SS (worst 882 ps); 53 ports
       meet logic without a buffer (cfg_addr and others on the west edge)
   * - slack
     - fail
     - see below
   * - ir, macros, clocks, sdc, constrained, exceptions, routing, levels,
       drc
     - not finished
     - the main run was still in its constraint audit, and the DRC run in
       its windows, when the session's runs ended; the early sign-off of
       the placed top passes sdc, constrained and exceptions

Slack, the worst end of each item that missed::

    setup/func/SS            -221 ps  port 4's SRAM read data into egr_data (1,890 ends)
    setup/func/TT, FF        -111, -46 ps, the same end alone
    hold/shift/SS, TT, FF    -1124, -764, -563 ps  scan_in[13] to u_plane6/scan_in[1]
    output_setup/capture/SS  -1167 ps  cfg_rdata, from the bridge in the west column
    setup/capture/SS, TT     -838, -354 ps  the cfg side's own paths on the core clock
    hold/capture/TT          -4.5 ps  cfg_req into the bridge

Functional hold at FF, shift setup and the capture hold at SS and FF met.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func SS / FF
     - setup -221.1 / -46.2 ps, hold +18.5 / +4.6 ps
   * - flat timing, shift SS / FF
     - setup -334.7 / +1078 ps, hold -74.9 / -56.6 ps
   * - flat timing, capture SS / FF
     - setup -1231.8 / -433.4 ps, hold -0.9 / -24.3 ps
   * - skew within a shift group, SS / FF
     - group 0 58.7 / 52.2 ps, groups 1 to 3 12.1 to 12.7 ps (pass)
   * - IR at 1.25 times power, shift
     - top 1.70% VDD, 1.90% VSS; tile plus top at a tile 0.92% (pass)
   * - IR at 1.25 times power, functional (289.9 mW)
     - top 2.90% VDD, 3.04% VSS (miss); tile plus top at a tile 2.05%,
       2.10%
   * - targets
     - SLVT 17.5%, hold buffers 5.56%, chains 7,206 to 7,207 (pass)
   * - equivalence of the routed netlist with the RTL
     - equivalent (31 s)
   * - scan shift, four-state reset, BIST on the routed netlists
     - pass, and each fails on its bad input

Flat timing read the sign-off run's parasitics, since the flow's own
extraction keeps none while the layout has connection faults (46). The
shift-mode hold miss at the tiles' scan inputs, which the flow's own
estimates did not show, comes from the chain inputs' wires to the far tiles,
whose hold the flow repairs only against the core clock. The capture misses
all sit at the register port, which runs on the core clock in that mode and
whose paths to its pins went through about 50 repeaters of the routed
repair in the crowded west column.
