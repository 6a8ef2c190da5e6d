Shift and capture on the routed top
===================================

Run 8 is the top as ``make flow`` builds it at commit 98ce54e. It takes up
the causes that run 009 read from the sign-off of run 7: the scan clocks
reached their group muxes as data nets, the chain inputs of groups 1 to 3
were repaired for the wrong clock, and the flow timed the cfg side only at
cfg_clk's 10 ns. The synthesized netlist, floorplan, power grid and the
tile's views are those of run 7.

Changes
-------

Scan clock trunks
  The clock-tree stage places the four group muxes and fixes them, then
  runs each scan clock from its port to its mux through BUFx12f buffers,
  one beside the mux and one every 100 um back to the west column, on M5
  and M6, kept from every later repair (5, 4, 6 and 8 buffers for groups 0
  to 3). Placement leaves the four nets alone.

Group 0's mux
  The plan puts group 0's mux at the west end. A first try placed it there:
  the top's tree then ran its trunk the length of the strip, and on global
  routes the east registers came up to 240 ps after the west tiles (worst
  setup -366.6 ps after repair on global routes, against -263.7 ps with the
  mux in the middle). The mux now stands at the middle of the strip, on the
  north edge of the tile row, where the tree builder had put it in run 7,
  and scan_clk0 reaches it by its trunk. Left movable, a mux placed in the
  west column ended at the centre of its sinks after the clock-tree stage,
  away from its trunk, so the muxes are fixed.

Chain inputs and the register port
  The flow frees the scan ports for hold repair as before. Those of groups
  1 to 3 now count from the ideal core_clk edge, because in shift their
  groups have no register of the top's own and their inputs count from the
  ideal edge of their scan clock. The register port's inputs get hold 45 ps
  early: in shift and capture the cfg flops take group 0's clock through the
  cfg clock mux and their own tree, later than the top's registers. At 150
  ps early capture setup at those inputs missed by 36 ps, and at 80 ps by
  22 ps, because hold binds at FF, where a repair buffer is three times
  faster than at SS.

The cfg side at the core period
  ``flow/bfe/common.tcl`` sets ``flow_cfg_period`` to 677.9 ps, which
  ``constraints/bfe/func.sdc`` then gives cfg_clk and the register port's
  40% budgets. Synthesis and sign-off read the SDC without it (10 ns).

Port buffers
  Every port without a buffer of its own gets a BUFx4f beside its pin
  during repair on global routes (230 ports). Placement buffers are not
  added, since buffering every port there overflowed the channel between
  tiles 0 and 1 in run 7.

Test-mode hold by ECO
  The functional constraints false-path hold between the cfg and core
  sides, but in shift and capture the scan steps between them are one
  clock. A new stage (``flow/bfe/test_ends.tcl``) lists every hold end
  under 5 ps in shift and in capture at SS and FF on the routed database,
  and the ECO stage puts a BUFx2 ahead of each for every 12 ps it is short,
  with the other cells locked, and routes them in. 14 ends were listed
  (worst -9.2 ps, the bridge's scan steps between its core and cfg
  registers); 13 were buffered and one, an ingress register with 28.3 ps
  of functional setup slack, was left at +4.3 ps.

How the changes were judged
---------------------------

Each change was judged at the clock tree, in timing sessions of the layout
tool that read shift.sdc or capture.sdc alone on the clock-tree database
with estimated wires (worst hold and setup at SS)::

    shift hold at SS, run 7 tree                      -977 ps (trial of run 009)
    trunks, mux 0 west, no cfg offset                  -51.2 ps  register port inputs
    as above, register port 80 ps early                +10.8 ps  (capture setup -21.7 ps)
    mux 0 middle, register port 45 ps early            +11.8 ps  (capture setup -63.7 ps, the
                                                                  functional worst end, u_admit)

Flow results
------------

.. list-table::
   :header-rows: 1

   * - figure at SS
     - run 7
     - run 8
   * - setup after the tree
     - -12.9 ps
     - -63.7 ps
   * - routed setup, worst and total
     - -198.0 ps, -52,960 ps
     - -239.8 ps, -48,664 ps
   * - routed hold (FF)
     - +5.6 ps
     - +5.3 ps
   * - hold buffers after the tree
     - 10,019 (2.63%)
     - 9,931 (2.65%)
   * - router violations after the ECO
     - 34
     - 15 (13 shorts, 2 end-of-line keep-outs)
   * - cell area
     - 32,719 um2
     - 32,420 um2

The top's flow took 6 minutes for the tree, 55 minutes for routing and 8
for the ECO at eight threads.

Sign-off
--------

The sign-off command ran on run 8 from commit 98ce54e in three groups at
four jobs each (timing, layout and function), each with ``--record``. The
constraint audits (sdc, constrained, exceptions, clocks) were not run on
run 8. On run 7, from the same SDC files at commit 20763e0 with
``patience = 3``, all four passed (sdc 34 of 34 items, constrained 26 of
26, clocks 18 of 18, exceptions 3 of 3) in 4.5 hours at three jobs, the
audits of func, shift and capture taking 77 to 87 minutes each; their
figures (296,490 timed endpoints, 22 exceptions, 2,206 excepted endpoints)
are those of run 7 and were not recorded.

.. list-table::
   :header-rows: 1

   * - check
     - run 7 (run 009)
     - run 8
   * - slack, shift
     - hold -1,124 ps at SS (chain inputs)
     - met in every corner
   * - slack, capture
     - output -1,167 ps, setup -838 ps, hold -4.5 ps at TT
     - setup -250 ps at SS and -37 ps at TT, the functional paths on the
       core clock (write data register into the BIST's compare); outputs
       and hold met
   * - slack, func
     - setup -221 ps at SS
     - setup -232 ps at SS, -121 ps at TT, -60 ps at FF, port 4's SRAM read
       data into egr_data (1,596 ends at SS); hold met
   * - electrical
     - 45 slew pins at SS, 53 ports without a buffer
     - 61 slew pins at SS (worst 873 ps); every port has its buffer
   * - routing
     - 38 markers
     - 17 markers, over port 4's SRAM pair and at (407.5, 42.1) um
   * - lvs
     - 23 shorts
     - 13 shorts
   * - ir
     - VDD 3.261%, VSS 4.163%
     - VDD 3.245%, VSS 4.166% (limit 1.9%)
   * - drc
     - 2 markers (M6.S.2)
     - no marker in the deck's sample of 263 of the die's 1,312 windows (the
       same sample as run 009); 239,813 markers in the 13 rules that stock
       blocks also break are not judged
   * - size
     - 130,770 cells
     - 130,770 cells (the same netlist)
   * - lock, design, structure, bench, coverage, mutants, gatesim, equiv,
       rtl, crossings, placement, grid, macros, power, parasitics, corners
     - pass
     - pass (gatesim 24 of 24; mutants with no survivor at the top)
   * - levels, goals
     - pass
     - pass (goals in a run of its own with the bench, whose figure it reads)

Excerpt of the timing group's summary::

    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   10 of 19 items passed
    OPEN  slack        49 of 54 items passed
    PASS  corners      14 of 14 items passed

Own checks on run 8
-------------------

Flat timing (sign-off's parasitics of both levels): func -231.5 ps setup
at SS and -7.2 ps hold at FF (grant credit outputs, whose budget counts
from a tile register once the tiles' registers join the mean); shift hold
at SS now met (+16.9 ps) and -0.6 ps at FF on one end; shift setup -452.7 ps
at SS from scan_en3 through 2.3 ns of small repeaters and the tile's scan
enable tree, since the flow times the scan enables for hold only; capture
hold met at SS and FF, setup -249.9 ps at SS. Skew within a shift group:
63.5 ps in group 0 and 12.7 to 23.6 ps in groups 1 to 3 at SS. IR at 1.25
times power: shift met (top 1.90% on VSS), func top VSS 3.16% (open) and
tile plus top 2.14%. Scan shift, BIST and four-state simulations pass on
the routed netlists and fail on their bad inputs.

What is left
------------

The shift mode and the register port now meet timing. The functional
misses remain as in run 7, slightly worse in the worst end and better in
total, and are now the only setup misses besides the capture mode's copy
of them. The router still leaves violations at the pin edges of port 4's
SRAMs, and IR is unchanged, since the grid is. The scan enables need a
setup budget in the flow, or flat timing keeps missing in shift.
