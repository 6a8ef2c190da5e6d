Supply grid, scan budgets and routed slew at the top
====================================================

Runs 9 and 10 are the top as ``make flow`` built it at commits a1731e8 and
765fb66. They take up what run 010 read from the sign-off of run 8: the
static drop was more than twice the top's share, the flow timed the scan inputs for hold alone,
nets that the router took round the SRAM pairs broke the slew limit, and
the router left violations over the SRAM pairs of ports 3 and 4. The
synthesized netlist, floorplan and the tile's views are those of run 8.
Run 9 also widened the M7 and SRAM supply straps, which cost routing and
timing; run 10 keeps those as in run 8 and is the top's layout now.

Changes
-------

Supply grid
  The M8/M9 mesh goes from 1.6 um VDD/VSS pairs at 10 um to 1.5 um pairs
  at 5 um, so that each bump's 20 um pad covers four straps of its net.
  No signal uses M8 or M9. In run 9 the M7 straps were also 1.088 um wide
  in place of 0.544 (still at 10.8 um) and the SRAMs' M5 straps 0.216 um
  in place of 0.12; run 10 has run 8's.

Scan inputs
  The flow gives the scan inputs a setup budget of 2.6 ns of shift's 3 ns
  beside their hold budget, as a path delay from the ports, so that hold
  repair no longer strings slow buffers on scan_en.

Grant outputs
  Flow-only hold margin of 15 ps on the grant outputs, which flat timing
  found 7.2 ps short at FF in run 8.

Routed slew
  On the extracted routes the ECO stage gives each net over the slew limit
  a BUFx12f driver: a smaller buffer that drives it is swapped, a logic
  cell or a larger buffer gets one right after it.

Router violations
  Run 9's ECO stage took the nets of the router's last violations off
  their wires and routed them again once. Run 10's does not.

How the changes were judged
---------------------------

Grid
  Each candidate grid was rebuilt on run 8's routed placement in the
  layout tool and solved for VSS by the sign-off command's own solver
  script, with its layer resistances and the functional power of run
  010, fed from the bump pins and the M9 strap ends at the die's north and
  south edges, which sign-off also counts as sources. The same setup read
  run 8's grid at 4.18% (sign-off 4.17%).

  .. list-table::
     :header-rows: 1

     * - grid (M8/M9 mesh, M7, SRAM M5)
       - VSS drop
       - global route on run 9's placement
     * - 1.6 at 10 um, 0.544 at 10.8 um, 0.12 um (run 8)
       - 4.18%
       - no edge over capacity
     * - 1.5 at 5 um, 0.544 at 10.8 um, 0.12 um (run 10)
       - 2.61% (VDD 2.21%)
       - no edge over capacity
     * - 1.6 at 5 um, as run 8
       - 2.57%
       - (mesh spacing under the rule for long straps)
     * - 1.5 at 5 um, 0.544 at 5.4 um, 0.12 um
       - 1.95%
       -
     * - 1.5 at 5 um, 0.544 at 5.4 um, 0.216 um
       - 1.61%
       - 6 to 10 edges over, also with the added M7 straps cut out of the
         tile row
     * - 1.5 at 5 um, 0.544 at 10.8 um, 0.216 um
       - 2.31%
       - no edge over
     * - 1.5 at 5 um, 1.088 at 10.8 um, 0.216 um (run 9)
       - 2.05%
       - no edge over (but see run 9 below)
     * - 1.5 at 5 um, 1.632 at 10.8 um, 0.216 um
       - 1.93%
       - edges over

  The global routes were made on run 9's clock-tree database with its
  grid taken off and each candidate built in its place. Straps of 2.0 um
  at 5 um read 2.39% with the run 8 M7, but stand 0.5 um apart, where the rules ask 1 um between straps as long as the die. Fed
  from the bumps alone, run 8's grid read 6.06%.

Scan inputs
  A first try gave the scan ports a -max input delay of -1,922 ps. It lay
  under their -min of 0, the timer swapped the two, and every scan enable
  path was timed against one core period: -466.7 ps and a total of
  -14.5 us after the tree, with setup repair filling the channel between
  tiles 3 and 4, whose global route then overflowed. As a path delay the
  tree stage ended at -0.4 ps.

ECO
  On run 8's routed database the slew step made 31 drivers stronger and
  added 7 buffers; its worst setup went from -239.8 to -190.3 ps and the
  slew violations from 46 to 33. The ones left are nets whose wires the
  router took far round the SRAM pairs (61 fF on pins 22 um apart), which
  a stronger driver does not mend. Rerouting the nets of the router's
  violations took them from 26 to 20 in one round and to 60 in a second.

Run 9
-----

Run 9 reached global routing with no edge over capacity and routed, but
worse than run 8 (figures at SS from the flow's reports):

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup after the tree
     - -63.7 ps
     - -5.0 ps
   * - setup after repair on global routes
     -
     - -295.4 ps, TNS -130,019 ps
   * - routed setup, before the ECO
     - -239.8 ps
     - -277.8 ps, TNS -116,703 ps
   * - router violations after routing
     -
     - 108
   * - after the ECO: setup, TNS, hold
     - -239.8 ps, -48,664 ps, +5.3 ps
     - -258.4 ps, -106,480 ps, +5.2 ps
   * - slew violations in the flow's view, before and after the ECO
     - 46
     - 79 and 4 (43 drivers swapped, 7 buffers)
   * - router violations after the ECO
     - 15
     - 1,507 after its routing, 2,790 after routing the nets of those
       again
   * - cells, cell area
     - 212,697, 32,420 um2
     - 220,756, 32,896.8 um2

The ECO's detailed routing stopped after seven passes with 1,507
violations, 451 of them M6 shorts and most of the rest end-of-line rules
on M4 and M6, packed over port 4's SRAM pair (about x = 490 to 498 um),
where the router reported more nets than tracks. The lanes between far
tiles and ports lost about 100 ps against run 8 (-295.4 ps on global
routes, tile 0 to port 7's reorder). Run 9 was not signed off. Run 10
takes back the M7 and SRAM straps, since global routing alone did not show
what they cost, and drops the second routing of the violations' nets.

Flow results of run 10
----------------------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 8
     - run 10
   * - setup after the tree
     - -63.7 ps
     - -1.2 ps
   * - hold buffers after the tree
     - 9,931 (2.65%)
     - 10,215 (2.59%)
   * - setup after repair on global routes
     -
     - -264.7 ps, TNS -70,825 ps
   * - routed setup before the ECO, worst and total
     - -239.8 ps, -48,664 ps
     - -123.5 ps, -19,948 ps
   * - router violations after routing
     -
     - 2
   * - test-mode hold ends buffered by the ECO
     - 13
     - 134 (ingress data inputs of the sprayers in shift, 6 left at +2.4
       to +4.3 ps for their setup)
   * - slew violations in the flow's view, before and after the ECO
     - 46
     - 65 and 11 (35 drivers swapped, 12 buffers)
   * - after the ECO: setup, TNS, hold
     - -239.8 ps, -48,664 ps, +5.3 ps
     - -125.0 ps, -16,276 ps, +6.0 ps
   * - router violations after the ECO
     - 15
     - 634
   * - cells, cell area
     - 212,697, 32,420 um2
     - 209,528, 32,155.6 um2

The worst routed ends are a lane from tile 7 to port 0's reorder (-125.0
ps), the admission grant (-114.2 ps), port 4's SRAM write data (-100.0
ps) and the register port's read data from the BIST (-96.4 ps). Routing
closed with two violations, but the ECO's 134 hold buffers and 47 slew
changes left the router 634 after eleven passes, 157 of them M6 shorts
and most of the rest end-of-line rules on M2, M4 and M6, again packed over
port 4's SRAM pair (x = 486 to 498 um), where the router reports more nets
than tracks. The flow took 7 minutes for the tree, about 50 for routing
and 10 for the ECO at eight threads.

Sign-off
--------

The sign-off command ran on run 10 from commit 765fb66 in three groups
(timing, layout and logic, function), each with ``--record``. Eight minutes
in, the build cache's disk filled (trial databases of this run beside the
sign-off's parasitics), and the timing and layout groups stopped with
"No space left on device". What had finished::

    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        20 of 20 items passed
    PASS  goals        1 of 1 items passed (bench_egress_permille 990)

Slack, electrical, power, corners, parasitics, crossings, placement,
macros, grid, routing, IR, DRC, LVS, gatesim and levels were not judged on
run 10, and no figure of it was recorded. The sign-off rows of
``signoff/pending`` still give run 010's figures on run 8. The parasitics
that the timing group had written before it stopped (SS, TT and FF) are
what the own checks below read; flat timing found every driver with loads
annotated in them.

The constraint checks (sdc, constrained, clocks, exceptions) ran on run 8
from commit 231d0c6 with ``patience = 3`` and ``--record``, in 4.1 hours
at three jobs: all four pass (34 of 34, 26 of 26, 18 of 18 and 3 of 3
items), with 296,490 timed endpoints, 22 exceptions covering 2,166
endpoints and a largest max delay of 5.6779 ns; those four figures are
now in ``runs/signoff.csv``. They were not run on run 10.

Own checks on run 9
-------------------

Flat timing (sign-off's parasitics of both levels): func -141.2 ps setup
at SS (TNS -17,560 ps), met at FF (setup +81.5 ps, hold +1.2 ps, where
run 8 missed hold at the grant outputs by 7.2 ps); capture -141.2 ps at
SS and met at FF; shift hold met at SS and -1.8 ps at FF, shift setup
-306.8 ps at SS, from scan_en3 into tile 7: 2.23 ns across the top, within
the flow's new 2.6 ns budget, and 0.86 ns inside the tile's own scan enable
tree, for which the budget leaves too little room. Skew within a shift
group: 59.8 ps in group 0 and 12.6 to 12.8 ps in groups 1 to 3 at SS. IR
at 1.25 times power, fed from the bumps alone: every item passes, the top
at 2.51% VDD and 2.58% VSS in func against 2.7%, tile plus top at a tile
1.68% and 1.53%, shift VSS 1.17%. Targets: SLVT 23.8%, hold buffers 4.19%
of cell area, chains 7,206 to 7,207 flops. Scan shift, BIST and
four-state simulations pass on the routed netlists and fail on their bad
inputs. A second detailed routing of the ECO's database, tried on a copy,
ended at the same 634 violations.

What is left
------------

Run 10 halves run 8's routed setup miss in the flow (-125.0 against
-239.8 ps) and its flat timing (-141.2 against -231.5 ps), meets flat
hold in func at FF, and passes the own IR check in both modes. Its ECO
stage, though, leaves 634 router violations over port 4's SRAM pair,
against 2 after routing: the next run needs the ECO's test-mode hold
buffers and slew changes placed away from that pair, or fewer of them
(134 ends within 5 ps of hold in shift, most at the sprayers' ingress
data inputs). Sign-off has to run on run 10 in full, with the build
cache's disk cleared first. The M7 and SRAM straps that sign-off's IR
needs (1.61% in the trial, against 2.61% for run 10's grid) cost routing
over port 4's SRAM pair and the channel between tiles 3 and 4; they need
room made there first. The scan enable budget has to leave room for the
tiles' own enable trees (0.86 ns in tile 7).
