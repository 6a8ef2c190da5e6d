South band, M7 grid and hold per corner at the top
==================================================

Runs 11 and 12 are the top as ``make flow`` built it at commits 9210680
and 3116bfe. They take up what run 011 left: the ECO stage's slew repair
left the router 634 violations over port 4's SRAM pair, the static drop
was over the top's share, and flat timing missed shift setup at
the tiles' scan enables. The synthesized netlist and the tile's views are
those of run 8.

Wires round the SRAM pairs
--------------------------

The slew misses of run 10 were nets in the south band whose pins stand on
either side of an SRAM pair. The router had taken them up the channel
between two tiles into the north band, across on M6 and down again over a
tile on M7: a net from a buffer at (463.4, 10.0) um to an egress register
at (507.0, 0.8) um had 321.6 um of wire. In run 10, 779 nets with every
pin in the south band crossed port 4's bank 2 and 3 pair, where only M6
passes over the SRAMs and the channel above them was 14 um high.

The ECO stage was tried on run 10's routed database in three ways:

.. list-table::
   :header-rows: 1

   * - slew step
     - router violations after the ECO
     - slew misses in the flow's view
   * - BUFx12f swaps and added buffers (run 10)
     - 634
     - 11
   * - none
     - 0
     - 65
   * - BUFx12f swaps alone
     - 1,757 after the first pass, stopped
     - not reached
   * - SLVT twins of the drivers, same footprint
     - 0
     - 60

Every swap or buffer that moved a pin sent its long net back to the
router through the same crowded place. The ECO's slew step now gives each
driver its SLVT twin and leaves the wires alone, and the cause was taken
up in the floorplan.

Changes
-------

South band
  47.52 um in place of 42.12 (ten rows), so the channel above the SRAMs
  is 19.5 um. The die is 812.592 x 160.38 um (130,323.5 um2, 3.5% more).
  The tiles, the north band and the bump grid stand as before; the bump
  rows move 2.7 um north with the die's centre.

Scan budget at the tiles
  The tiles' timing views give scan_en and scan_in no setup check, so the
  2.6 ns budget of the scan inputs never reached the tiles' pins, and
  scan_en3 took 2.23 ns to tile 7 through 60 small buffers. The paths to
  the tiles' scan pins now get 1.8 ns.

M7 and SRAM straps (run 12)
  M7 strap pairs at 5.4 um in place of 10.8 um, and 0.216 um SRAM straps
  on M5 in place of 0.12 um.

Hold ends one corner a session (run 12)
  The stage before the ECO lists the hold ends of every mode, func now
  among them, in a session for each mode and corner. With both corners
  loaded, the input budgets counted from another reference register than
  sign-off's, and sign-off of run 11 found input hold misses of up to 12.4
  ps at FF (ing_data into the sprayers) where the flow read +6.2 ps.

How the grid was chosen
-----------------------

On run 11's routed placement, each grid was rebuilt in the layout tool
and solved by the sign-off command's own solver script with run 11's
sign-off power and layer resistances, fed from the bump pins and the M9
strap ends. Global routes were made on run 11's clock-tree database with
its grid replaced.

.. list-table::
   :header-rows: 1

   * - M7 pitch, SRAM M5 width
     - VDD drop
     - VSS drop
     - global route
   * - 10.8 um, 0.12 um (run 11)
     - 2.47% (sign-off)
     - 2.48% (sign-off and trial)
     - no edge over capacity, M7 at 5.5% of its tracks
   * - 5.4 um, 0.12 um
     - 1.94%
     - 1.80%
     - no edge over capacity
   * - 5.4 um, 0.216 um (run 12)
     - 1.67%
     - 1.74%
     - no edge over capacity, M7 at 5.8%

With the 42.12 um band the same M7 straps had overflowed global routing
between tiles 3 and 4 (run 011).

Flow results
------------

Figures at SS from the flow's reports.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11
     - run 12
   * - setup after placement
     - -141.0 ps
     - -170.3 ps
     - -47.2 ps
   * - setup after the tree
     - -1.2 ps
     - -57.3 ps
     - -6.5 ps
   * - setup after repair on global routes
     - -264.7 ps
     - -156.2 ps
     - -158.5 ps
   * - routed setup, TNS
     - -123.5 ps, -19,948 ps
     - -92.8 ps, -13,719 ps
     - -77.0 ps, -21,159 ps
   * - detailed routing
     - 29 min, 2 violations
     - 7 min, 0
     - 7 min, 0
   * - hold ends buffered by the ECO
     - 134
     - 33
     - 58 (140 left at 0.2 to 5.0 ps for their setup)
   * - slew misses before the ECO's slew step
     - 65
     - 0
     - 0
   * - router violations after the ECO
     - 634
     - 0
     - 0
   * - after the ECO: setup, hold
     - -125.0 ps, +6.0 ps
     - -92.8 ps, +6.2 ps
     - -77.0 ps, +0.9 ps
   * - cells, cell area
     - 209,528, 32,155.6 um2
     - 203,153, 31,331.5 um2
     - 212,048, 32,949.9 um2

Repair on global routes still loses slack in runs 11 and 12 (-61.5 to
-158.5 ps in run 12), which the routed repair wins back in part. That
was not looked into.

Sign-off
--------

Both layouts were signed off in groups of checks (timing; layout,
logic and decks; bench and goals). The run of run 12's layout, logic and
deck checks was stopped by the machine running out of memory after the
IR check, and routing, DRC, the level check, placement and size ran
again on their own.

.. list-table::
   :header-rows: 1

   * - check
     - run 11
     - run 12
   * - setup, func and capture at SS
     - -106.4 ps (admission request to grant), 442 ends
     - -81.9 ps (port 0's sprayer to tile 7), 1,085 ends
   * - hold
     - missed at FF and TT in every mode and at SS in shift, worst -12.4
       ps (ing_data into the sprayers, shift at FF, 223 ends)
     - met in every mode and corner, worst +1.7 ps
   * - slew
     - pass
     - 40 pins at SS up to 0.4 ps over 320 ps
   * - static drop, VDD and VSS
     - 2.470%, 2.482%
     - 1.78% (pass), 1.904%
   * - routing, LVS
     - pass
     - pass (the run failed only on the stale pending rows, since removed)
   * - DRC (279 of 1,394 windows)
     - pass
     - pass
   * - power at the workload
     - 541.2 mW
     - 550.8 mW

From run 12's sign-off reports::

  OPEN  slack        52 of 54 items passed
    fail setup/func/SS: -0.081938 ns (at least 0), g_port[0].u_spray.g_lane[7].u_lane.lane_out[10]$_DFF_P_/QN
      to u_plane7/lane_in[10]; 1085 of 84814 endpoints miss, by 23.5 ns in all
  OPEN  electrical   16 of 19 items passed
    fail slew/func/SS: 40 pins over; worst _187263_/A2 0.3204 ns (at most 0.32)
  OPEN  ir           1 of 2 items passed
    fail drop/VSS: 1.9037 % (at most 1.9), 13.3 mV at clkbuf_8_10__f__043381_ (132.732, 19.98)

Lock, design, bench, goals, structure, equivalence, the RTL match,
crossings, the netlist simulations, placement, macros and the grid pass
on both, and size stays open. The constraint checks (sdc, constrained,
exceptions, clocks) ran on run 11 only, and pass (34, 26, 3 and 18
items, 3.8 hours at three jobs). ``runs/signoff.csv`` holds run 12's
figures, and run 11's for those four checks.

The slew misses of run 12 are nets whose slew the flow's extraction put
under 304 ps, so an ECO limit of 95% found nothing to swap. The VSS
drop is worst at a clock buffer beside port 1's SRAM pair, where the
rails reach M6 only through the 5.4 um M5 straps. In a trial on run 12's
placement, M5 straps at 2.7 um read VSS 1.46% and VDD 1.66%, and global
routing stayed within capacity, but the layout built with them (run 13,
not kept) placed differently and missed setup by 365 ps after routing,
on the register port's timeout into port 7's release timers and the
register port itself.

The project's own checks on run 12, with the sign-off run's parasitics:
flat timing -82.6 ps at SS in func and capture and met in shift (+365.0
ps, which missed by 306.8 ps in run 10), hold met in every mode but at
one egress output at FF, which reads -0.0 ps (under 0.05 ps), shift
group skew 39.5 ps at most, IR at 1.25 times power within 3% in both
modes (top alone VDD 2.82% and VSS 2.93% in func, the two levels added
at a tile 1.44% and 1.41%), and the targets, scan, BIST and four-state
simulations pass. The flat timing check passed a hold of -0.0 ps until
it was made to read the sign.
