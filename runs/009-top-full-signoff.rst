Whole sign-off of the routed top
================================

The sign-off command ran once more on run 7, the layout that run 008 had
read (the same synthesized netlist, DEF and GDS, and the tile's views of
run 004), this time with every check and to its end: one run at six jobs
from commit 3cf2995 (``signoff run signoff/bfe.toml -j 6``, about
four hours and three quarters, most of it in the three constraint audits, which run one
job each). Run 008 had stopped before IR, macros, clocks, constraints,
routing, levels and DRC, and had left out gatesim.

gatesim then failed every test at time 0, on both netlists, in an assertion
of the tile's RTL model (``credit_limit`` in the tile's output stage). The
top's netlist starts from a random state, so the reset pipeline that drives
a tile's ``rst_n`` may start high, and the tile's assertions were checked on
power-up state before any reset had come. Commit 3cac256 holds them off
until ``rst_n`` has been low once (simulation-only code; synthesis gives the
same netlists at both levels, the tile bench passes its 8 runs and the top
bench its 11). gatesim alone, on the same two netlists of run 7 with that
commit, then passed 22 of 22 in 272 s (``--only gatesim``, which is no
sign-off by itself).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - lock, design, structure, bench, placement, coverage, equiv, rtl,
       crossings, grid, mutants, power, parasitics, corners, macros
     - pass
     - crossings passes with the shift entry of run 008; mutants with two
       survivors that the README lists; power 289.9 mW as in run 008
   * - gatesim
     - fail, then pass
     - every test stopped at time 0 in a tile assertion before reset (see
       above); 22 of 22 after commit 3cac256
   * - size
     - open
     - 130,770 cells against at most 105,000 (design review L2)
   * - slack
     - open
     - 40 of 54 items; as run 008: func SS -221 ps, shift hold SS -1,124
       ps, capture output SS -1,167 ps, capture setup SS -838 ps, capture
       hold TT -4.5 ps
   * - electrical
     - open
     - 45 slew pins at SS (worst 882 ps), 53 ports without a buffer
   * - lvs
     - open
     - 23 shorts at the router's unclosed violations
   * - drc
     - fail
     - 2 markers of M6.S.2 (see below); now listed
   * - ir
     - fail
     - VDD 3.261% (22.8 mV, port 3's SRAM bank 2), VSS 4.163% (29.1 mV,
       port 6's SRAM bank 1), against the top's 1.9%; now listed
   * - sdc, constrained, exceptions, clocks
     - error, not judged
     - the constraint audit runs one job a mode and had not ended in func
       after the command's 60-minute time-out; ``signoff/bfe.toml`` now
       sets ``patience = 3``
   * - routing
     - fail
     - 38 markers in 12 rules (17 M2 shorts, 5 M4 shorts, end-of-line and
       cut spacing on M3 to M6), all at the router's unclosed violations
       over port 3's and port 4's SRAM pairs; now listed
   * - levels, goals
     - pass
     -
   * - record
     - error
     - no row for the top in ``runs/signoff.csv``: the run was not made
       with ``--record``

The run ended ``SIGNOFF FAIL bfe (not signed off): 17 passed; failed:
gatesim, routing, ir, drc, clocks, sdc, constrained, exceptions, record;
open: size, lvs, slack, electrical``. A run of IR, macros, routing and
levels alone at commit 3cac256 gave the same IR figures.

The own IR script had read 2.90% on VDD and 3.04% on VSS at 1.25 times
this power (run 008), that is about 2.3% and 2.4% at the power itself: it
reads the top's drop 30 to 40% lower than the sign-off command does, and
the two are not yet reconciled. The own script's figures therefore do not
stand for the top's drop.

Causes read from the reports
----------------------------

These are what the next layout has to change; none was tried in this run.

Shift hold at the chain inputs (-1,124 ps at SS)
  The scan clocks reach their group muxes as plain data nets. The flow's
  functional constraints do not time them, so placement's design repair
  strung them with small buffers: at SS, scan_clk0 takes 979 ps from its
  port to the group 0 mux, scan_clk1 817 ps, scan_clk2 1,181 ps and
  scan_clk3 1,976 ps, against 247 ps from core_clk to the group 0 mux on the
  built tree. The group 0 mux stands at x = 376.8 um, where the placer put
  it, and not at the west end where the plan puts it. Groups 1 to 3 have no
  register of the top's own, so their chain inputs count from the ideal
  clock edge (port budgets count from the registers' mean arrival, and the
  tiles are macros), and a chain input needs as much data delay as its
  tile's clock has latency. The fix: the group 0 mux in the west column,
  a trunk of clock buffers for each scan clock from its port to its mux,
  held from later repair, and hold repair in shift mode on the chain
  inputs.

Capture at the register port (-1,167 ps output, -838 ps setup at SS)
  In capture the cfg side runs on core_clk, but the flow times it only in
  func, at cfg_clk's 10 ns. The paths inside the cfg side (the acknowledge
  synchronizer into the read-data register: 1.44 ns of logic and wire) and
  from the read-data register to the cfg_rdata pins (about 1.4 ns of
  repeaters) were therefore never repaired for 677.9 ps. The fix: the flow
  times the cfg side at the core period, so that one repair serves func and
  capture.

Several modes in one session
  The layout tool loads modes side by side (``read_sdc -mode``, then
  ``define_scene`` for each corner of each). A trial on run 7's clock-tree
  database loaded func and shift at SS and FF and ran hold repair with func
  as the current mode: func hold at FF went from -4.6 to +5.1 ps, but shift
  hold only from -976.8 to -870.0 ps at SS and -663.7 to -610.2 ps at FF
  (estimated wires). Repair in shift mode needs its own call, with setup in
  func watched.

DRC
  The deck ran on 263 of the die's 1,312 windows, drawn by the command.
  Two markers of M6.S.2 (M6 spacing, 40 nm) stand at (407.51, 40.91) um,
  in the egress channel above port 3's SRAMs (y from 28 to 42 um), on
  one of the 34 violations that the router left (an M6 end-of-line
  keep-out between the same two shapes).
  The 242,074 markers in the 13 rules that stock blocks also break are not
  judged by the command.

Excerpt of the run's summary lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    OPEN  size         1 of 2 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed
    PASS  bench        19 of 19 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    FAIL  gatesim      0 of 22 items passed
    PASS  grid         7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  lvs          6 of 7 items passed
    FAIL  drc          3 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   9 of 19 items passed
    OPEN  slack        40 of 54 items passed
    PASS  corners      14 of 14 items passed
    ERROR sdc          0 of 1 items passed
    ERROR exceptions   0 of 1 items passed
    ERROR constrained  0 of 1 items passed
    ERROR clocks       0 of 1 items passed
    PASS  macros       11 of 11 items passed
    FAIL  ir           0 of 2 items passed
    FAIL  routing      4 of 16 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed

and of gatesim alone at commit 3cac256::

    PASS  gatesim      22 of 22 items passed, 272 s
