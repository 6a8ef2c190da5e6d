Repair on global routes and a timing ECO at the top
====================================================

Run 14 is the top as ``make flow`` built it at commit 11090c7. It keeps
run 12's synthesized netlist, floorplan, grid, placement and clock tree
(their stages were kept), and changes the repair on global routes, the
hold lists and the ECO stage. It takes up what record 012 left: setup
missed by 81.9 ps in sign-off on run 12, and repair on global routes lost
60 to 100 ps that the routed repair won back only in part.

Repair on global routes
-----------------------

In run 12 the slew repair on the global routes put 19,851 buffers on
18,388 nets, and took setup from -61.5 to -757 ps; timing repair won back
all but 97 ps. The repair's own summary named the cause: 10 slew and 3
capacitance violations, but 18,393 nets "into or over blocks that need
sharper edges", which no limit asks for. A lane from port 0's sprayer to
tile 6 (512 um) ended with a BUFx12f every 17.5 um on M6: 850 to 900
ps/mm, against 335 ps/mm that the flow's path report gives as the best
for repeated wire; its stages were buffer delay, not wire.

All trials start from run 12's clock-tree database:

.. list-table::
   :header-rows: 1

   * - repair on global routes
     - threads
     - after that repair
     - routed
     - slew violations routed (flow)
   * - whole design (run 12)
     - 8
     - -158.5 ps
     - -77.0 ps, TNS -21,163 ps
     - 0
   * - whole design, the layout tool's sign-off aim at plain tables
     - 7
     - -104.9 ps
     - -66.0 ps
     - 0
   * - none
     - 7
     - -60.9 ps
     - -35.5 ps
     - 824 pins on 10 nets
   * - only the nets over a limit, every other net held (run 14's
       script)
     - 7
     - -60.5 ps
     - -36.8 ps
     - 0
   * - the same (run 14)
     - 8
     - -60.5 ps
     - -5.0 ps, TNS -16.1 ps
     - 0

The aim setting did not stop the sharper-edge buffering (18,393 nets
again). Without any slew repair, the 10 nets over a limit were test and
BIST selects of up to 306 loads whose trees the earlier repairs had taken
away (3.4 to 5.0 ns of slew). Held to those nets, the repair put 333
buffers on them, and the rest is left to timing repair. The same scripts
at 7 and at 8 threads routed 31.8 ps apart, so results are compared at
the pinned 8 threads; the flow's stages repeat exactly at that count.

Run 14 has 199,954 cells after routing against run 12's 212,048, and its
detailed routing ended with no violation.

A grid with M5 straps at 2.7 um in place of 5.4 um (run 13's) was built
again with this repair at 7 threads: routed -18.7 ps, -19.2 ps after the
old ECO. So the grid alone does not explain run 13's -365 ps, which came
with the whole-design repair. It was not signed off, and the grid of run 12
stays.

Sign-off of the routing with the old ECO
----------------------------------------

With run 12's ECO stage, sign-off (slack, electrical; stopped before power)
read:

.. list-table::
   :header-rows: 1

   * - check
     - flow
     - sign-off
   * - setup, func at SS
     - -5.0 ps
     - -20.2 ps, ``u_admit.req_q[7]`` to ``u_admit.ok_q[7]``
   * - hold, shift at FF
     - +5.3 ps (func); the hold lists read +13.0 ps at
       ``u_plane6/scan_in[0]``
     - -23.6 ps at ``u_plane6/scan_in[0]``, about -6 ps at ingress inputs
   * - slew at SS
     - no pin over 320 ps
     - 21 pins on two nets, up to 471 ps at reorder clock gates' enables

The three readings differed for three reasons:

* Setup: sign-off read the admission path 15.2 ps worse than the flow's
  timer.
* Hold: the layout tool's extraction and timer read +13.0 ps at the tile's
  scan input, with or without the platform's cut resistances and through a
  SPEF. OpenROAD's own extraction and timer, with the cut resistances,
  read -23.5 ps, as sign-off did.
* Slew: the enable net of 18 reorder clock gates, 250 um long and driven
  by a BUFx2, read 205 ps in the flow and 471 ps in sign-off. Sign-off's
  SPEF gave it less capacitance than the flow's (42.7 against 54.4 fF), so
  the gap lies in the delay calculation on a resistive net. The functional
  constraints also hold the scan enables constant, and the flow checked
  no slew on their nets.

Timing lists from OpenROAD
--------------------------

The flow's own timer (the layout tool's) read the same routed top
otherwise than sign-off: setup 15.2 ps better on the admission path,
hold 36 ps better at the tile's scan input, slew 2.3 times lower on the
enable net. OpenROAD's own extraction (with the cut resistances of the
platform's wire values, which the technology LEF lacks) and timer, on a
DEF of the routed database, read what sign-off reads: -20.2 ps setup at
``u_admit.ok_q[7]`` and -23.5 ps hold at ``u_plane6/scan_in[0]``. The
stage before the ECO now writes, for each mode at SS and at FF in a
session of its own, every end under 40 ps of hold, every end under 100
ps of setup, and every pin over 90% of the slew limit, as OpenROAD reads
them; the ECO steers by these lists and reads in its own session only
what each edit gains or costs.

The lists read the constraints before the parasitics, and the sign-off
after them. The port budgets count from the register whose clock arrives
nearest the mean, and without wires that is another register: at
``g_port[4].u_spray.ing_data_q[49]`` the lists read +5.1 ps of setup on
run 14 and the sign-off -2.5 ps. A trial with the order turned (commit
11090c7 and that change, outside the flow) moved 116 registers' clocks
and buffered 144 hold ends; OpenROAD then read func setup at -0.2 ps (1
end) and shift hold at -2.7 ps (40 ends) at FF. It was not signed off,
and the flow keeps the order that built run 14.

ECO
---

The ECO stage now runs these steps on the routed database:

1. Setup: each end under 10 ps in the lists gets the SLVT twin of every
   logic cell and buffer on its worst path. A twin has the same footprint,
   so no wire changes. Where the end's hold, in the session or in the
   lists less what the session reads it to lose, falls under 5 ps, the
   path's cells go back.
2. Useful skew: a register whose D input is still under 10 ps takes its
   clock through up to three BUFx2 beside it (about 16 ps at SS and 10 ps
   at FF each), where its outputs have the setup and its inputs the hold
   in every mode and corner. A scan input without the hold gets hold
   buffers of its own. The admission registers ``u_admit.ok_q[4..7]``
   went from -20.5 to +27.3 ps this way.
3. Hold: each end under 5 ps in the lists gets a buffer for every 12 ps it
   lacks, as long as its setup in the lists pays 35 ps at SS for each;
   where it cannot pay for the margin, as few as reach zero.
4. Slew: every net with a pin over 60% of the 320 ps limit in the flow's
   view, with the scan enables freed, or over 90% in the lists, is
   repaired with every other net held, to 40% of the limit in the flow's
   view where the lists name a net.

On run 14 the lists held 423 ends under 10 ps of setup. The steps gave
79 cells of 22 ends their SLVT twins (365 ends kept their cells for their
hold), clocked 69 registers later through 73 buffers with 22 buffers ahead
of their scan inputs (334 ends left, nearly all ingress registers without
the hold), buffered 137 hold ends (482 left, ingress ends whose setup
could not pay), and repaired 10 nets for slew, 2 of them from the lists.
The stage takes about 2 minutes after 8 minutes for the lists.

.. list-table::
   :header-rows: 1

   * - figure at the end of the ECO
     - flow's timer
     - OpenROAD, on a DEF of the final database
   * - setup, func at SS
     - -6.2 ps, TNS -20.5 ps (ingress ends)
     - +4.5 ps
   * - hold, worst of func, shift and capture at FF and TT
     - +4.2 ps (func)
     - +2.3 ps (shift at FF)
   * - pins over the 320 ps slew limit
     - 0
     - 0 in every mode at SS, FF and TT

The flow's view still misses setup at ingress ends, where OpenROAD reads
every end at +4.5 ps or more; the flow check lists the miss.
No router or DRC violation; 200,234 cells, 32,217.9 um2, utilization
49.9%, SLVT 13.4% (targets script: 13.7% of 200,186 in the DEF), hold
buffers 3.65% of the cell area (targets script).

Ingress inputs: functional setup against shift hold
---------------------------------------------------

The ingress inputs (ing_data, ing_req, ing_valid) into the sprayers' port
registers have little room between the two checks. In func at SS their
budget counts from the mean clock arrival at its late derate, and the port
registers take their clock at the early derate, about 100 ps before it. In
shift at FF the budget counts from scan_clk0's mean arrival, which the
same registers follow, so their D inputs missed hold by up to 9 ps in the
lists. A hold buffer gives about 12 ps at FF for about 33 ps at SS, and a
later clock costs hold as it gains setup. With the layout tool's own
setup reading, which is worse than sign-off's at these ends, the ECO left
them all, and sign-off found 103 ends under zero in shift at
FF and 11 at TT (commit 94f35f5). Paid from OpenROAD's setup reading, the
buffers fit. The limits ask for a minimum input delay of 0 in every mode,
shift included, so the constraints cannot take the tester's drive time at
40% of the period instead.

Sign-off
--------

Sign-off ran in two groups on run 14, at commit 11090c7: the timing
group (corners, parasitics, slack, electrical, power; 61 minutes at four
jobs) and the layout and netlist group (lock to levels; at three jobs).
Each wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - ECO with the layout tool's hold lists (commit 94f35f5)
     - run 14
   * - setup, func at SS
     - -81.9 ps, 1,085 ends
     - -0.1 ps, 1 end
     - -2.5 ps, 10 ends, TNS -9.9 ps
   * - setup, capture at SS
     - -81.9 ps
     - -0.1 ps
     - +0.1 ps
   * - hold, shift at FF
     - +1.7 ps
     - -8.1 ps, 103 ends
     - -1.8 ps, 31 ends, TNS -17.8 ps
   * - hold, shift at TT
     - met
     - -5.3 ps, 11 ends
     - +8.7 ps
   * - hold, func and capture at FF
     - met
     - +1.9 ps
     - +4.0 ps
   * - slew (electrical)
     - 40 pins over by up to 0.4 ps
     - 1 pin, 325.9 ps
     - pass
   * - static IR, VDD and VSS
     - 1.78%, 1.904%
     - not run
     - 1.79%, 1.78% (pass)
   * - power
     - 550.8 mW
     - not run
     - 548.8 mW

Every miss of run 14 lies at the ingress inputs (above). The other checks
of the two groups: lock, design, structure, equivalence, RTL, grid,
crossings, placement, macros, gatesim, LVS, routing, DRC (on the deck's
sample of 279 of the die's 1,394 windows, 87 minutes) and levels pass,
and so do electrical and the static drop, whose runs failed only on
their pending rows, now removed. Size stays open: 130,770 cells against
at most 105,000.

The constraint checks (sdc, constrained, exceptions, clocks) were started
on the netlist of commit 2426157 (an earlier ECO of run 14) and stopped
after two hours, when memory ran short beside the two other groups; they
stand on run 11.

Own checks on run 14
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on run 14
   * - equivalence of the routed netlist with the RTL
     - equivalent (25 s)
   * - scan shift through all 16 chains, BIST, four-state reset on the
       routed netlists; the same on their bad inputs
     - pass; the bad inputs fail as they must
   * - targets (SLVT, hold buffers, chains, tile utilization)
     - pass: SLVT 13.7%, hold buffers 3.65% of the cell area, 7,206 to
       7,207 flops a chain
   * - IR at 1.25 times power, both levels added
     - pass: shift 0.91% and 0.86% at the top, 0.54% and 0.43% added at a
       tile; func 2.84% and 2.92% at the top, 1.44% and 1.41% added
   * - floorplan and flow checks
     - pass, with the flow's placed and routed setup listed as pending
   * - flat timing (OpenSTA, sign-off's parasitics of both levels)
     - func at SS -8.2 ps setup (TNS -436.5 ps), capture at SS -9.6 ps
       (TNS -766.6 ps), shift at FF -2.6 ps hold (TNS -50.1 ps), all at
       ingress inputs; +3.4 ps setup through a tile port; every other
       session met (hold +4.0 ps at FF in func and capture)
   * - shift skew (layout tool)
     - pass: 93.1 ps in group 0 at SS (39.5 ps on run 12; the useful-skew
       buffers add to it), 12.5 to 28.1 ps in groups 1 to 3; 61.4 ps and
       12.8 to 20.8 ps at FF

Flat timing of func and capture now runs in OpenSTA: in the layout tool
the same netlists and parasitics read func setup -8.5 ps and capture -8.1
ps at SS. Shift stays in the layout tool, and so does the skew check:
in OpenSTA, 31,536 of group 0's registers, those behind clock gates whose
enables the shift constraints leave free, had no clock arrival, and the
flat shift sessions had not ended after 50 and 60 minutes when they were
stopped.
Flat timing counts the port budgets from the mean clock arrival over all
registers, the tiles' inside registers among them, where sign-off sees
the tiles through their timing views; its ingress setup is therefore
about 6 ps worse than sign-off's.
