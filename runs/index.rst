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
