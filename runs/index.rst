Runs
====

One line for each run that reached a stage and decided something. Figures
are at SS with 5% OCV and 20 ps of setup uncertainty, from the flow's own
reports; hold, overflow and DRC count wait for the clock tree and routing.
Area is standard-cell area without the SRAMs and tiles.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, depths 6, 12, 16
     - plane
     - synthesis
     - met
     - 0
     - n/a
     - n/a
     - n/a
     - 1,806 / 3,017 / 3,815
     - 001-trial-synthesis
   * - first placement
     - plane
     - placement
     - +34.7
     - 0
     - n/a
     - worst 66%
     - n/a
     - 4,779
     - 002-first-placement
   * - first placement
     - bfe
     - placement
     - -128.3
     - -3,043
     - n/a
     - 9% of die over 100%, worst 152%
     - n/a
     - 26,400
     - 002-first-placement
   * - t1, flat synthesis, kit-cell muxes
     - bfe
     - placement
     - -316.8
     - -25,286
     - n/a
     - worst 147%, not likely to route
     - n/a
     -
     - 003-top-placement
   * - t5, soft blockages over pair channels
     - bfe
     - placement
     - -48.2
     - -386
     - n/a
     - worst 136%, will route
     - n/a
     -
     - 003-top-placement
   * - run5, final flow
     - bfe
     - placement
     - +14.5
     - 0
     - n/a
     - 9% over 100%, worst 128%, will route
     - n/a
     - 26,835
     - 003-top-placement
   * - tile clock tree, route, GDS (run 4 of the record)
     - plane
     - routed, signed off after the grid fix
     - +25.7 (sign-off)
     - 0
     - +5.9 (sign-off, FF)
     - 0
     - 0
     - 4,951
     - 004-tile-route
   * - stitched chains, early admission requests (CI run)
     - bfe
     - placement
     - +13.3
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - 003-top-placement
   * - first clock tree and routing, by hand
     - bfe
     - routed
     - -109.7
     - -15,316
     - +5.4
     - 0
     - 48 (bump ports)
     - 30,276
     - 005-top-cts-route
   * - first sign-off of the routed top (run 005's layout)
     - bfe
     - sign-off, stopped after timing
     - -138 (func SS)
     - n/a
     - -8.6 (func FF)
     - n/a
     - n/a
     - n/a
     - 006-top-first-signoff
   * - 7a, bump pins on their straps
     - bfe
     - routed
     - -81.0
     - -4,911
     - +5.6
     - 0
     - 1
     - n/a
     - 007-top-closing
   * - 7b, DR12 lane layers before placement
     - bfe
     - global route, ideal clocks
     - -395.3
     - -30,957
     - n/a
     - 0
     - n/a
     - n/a
     - 007-top-closing
   * - 7c, no slew repair on global routes
     - bfe
     - global route and repair
     - -88.1
     - -6,267
     - +0.9
     - 0
     - n/a
     - n/a
     - 007-top-closing
   * - 7d, as 7c with a track rule for late nets
     - bfe
     - detailed route, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 128
     - n/a
     - 007-top-closing
   * - 7g, SRAM write registers, 10 um bump mesh, without slew repair on
       global routes
     - bfe
     - routed
     - -373.3
     - -51,324
     - +5.4
     - 0
     - 301
     - n/a
     - 007-top-closing
   * - 7e, 7f, port buffers
     - bfe
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 9 and 5 edges
     - n/a
     - n/a
     - 007-top-closing
   * - 7, as 7g with slew repair on global routes (make flow)
     - bfe
     - routed, ECO, GDS
     - -198.0
     - -52,960
     - +5.6
     - 0
     - 34
     - 32,719
     - 007-top-closing, 008-top-signoff, 009-top-full-signoff
   * - 8, scan clock trunks, cfg side at the core period, test-mode hold
       ECO (make flow)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -239.8 (flow), -232 (sign-off)
     - -48,664
     - +5.3
     - 0
     - 15
     - 32,420
     - 010-top-test-modes
   * - 9, denser mesh, wider M7 and SRAM straps, scan budgets, routed
       slew ECO (make flow)
     - bfe
     - routed, ECO, GDS
     - -258.4
     - -106,480
     - +5.2
     - 0
     - 1,507 (ECO)
     - 32,897
     - 011-top-grid-and-slew
   * - 10, as 9 with run 8's M7 and SRAM straps (make flow)
     - bfe
     - routed, ECO, GDS, sign-off in part
     - -125.0 (flow); sign-off stopped on a full disk
     - -16,276
     - +6.0
     - 0
     - 2 routed, 634 after the ECO
     - 32,156
     - 011-top-grid-and-slew
   * - 11, south band of 47.52 um, scan budget at the tiles, slew ECO by
       SLVT swaps (make flow)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -92.8 (flow), -106.4 (sign-off)
     - -13,719
     - +6.2 (flow), -12.4 (sign-off)
     - 0
     - 0
     - 31,332
     - 012-top-south-band
   * - 12, as 11 with M7 straps at 5.4 um, 0.216 um SRAM straps and hold
       ends one corner a session (make flow)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -77.0 (flow), -81.9 (sign-off)
     - -21,163
     - +0.9 (flow), +1.7 (sign-off)
     - 0
     - 0
     - 32,950
     - 012-top-south-band
   * - 13, as 12 with M5 straps at 2.7 um (not kept)
     - bfe
     - routed
     - -365.0
     - -129,086
     - +0.7
     - 0
     - 0
     - n/a
     - 012-top-south-band
   * - 14a, run 12's tree with slew repair on global routes held to the
       nets over a limit, run 12's ECO
     - bfe
     - routed, ECO, GDS, slack and electrical in sign-off
     - -5.0 (flow), -20.2 (sign-off)
     - -16.1
     - +5.3 (flow), -23.6 (sign-off, shift at FF)
     - 0
     - 0
     - 32,197
     - 014-top-repair-and-eco
   * - 14, as 14a with the ECO steered by OpenROAD's timing lists (make
       flow at commit 11090c7)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -6.2 (flow), -2.5 (sign-off)
     - -20.5 (flow), -9.9 (sign-off)
     - +4.2 (flow), -1.8 (sign-off, shift at FF)
     - 0
     - 0
     - 32,218
     - 014-top-repair-and-eco
   * - 15, run 14's routing with the ECO balancing setup against hold
       at the ingress inputs, lists read as sign-off reads them (make
       flow at commit 80c80bf)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -7.2 (flow), +0.8 (sign-off)
     - -43.0 (flow), 0 (sign-off)
     - +5.3 (flow), +3.3 (sign-off, shift at FF)
     - 0
     - 0
     - 32,228
     - 015-top-ingress-balance
   * - 16a, storage behind clock gates (size attempt 2, synthesis only)
     - bfe
     - synthesis
     - -136.0 (estimate)
     - -42,213 (estimate)
     - n/a
     - n/a
     - n/a
     - 121,389 cells
     - 016-top-size-attempts
   * - 16b, as 16a with stored complements (size attempt 3, synthesis
       only)
     - bfe
     - synthesis
     - -257.8 (estimate)
     - -98,095 (estimate)
     - n/a
     - n/a
     - n/a
     - 121,547 cells
     - 016-top-size-attempts
   * - 17, run 15's placement with the ingress registers a buffer ahead of
       the tree, routing and ECO again (make flow at commit 0298ef5)
     - bfe
     - routed, ECO, GDS, signed off in groups
     - -4.4 (flow), +3.9 (sign-off)
     - -5.8 (flow), 0 (sign-off)
     - +1.0 (flow), +2.3 (sign-off, shift at FF)
     - 0
     - 0
     - 32,315
     - 017-top-ingress-clock
