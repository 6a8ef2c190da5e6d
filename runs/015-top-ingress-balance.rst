Setup and hold balanced at the ingress inputs
=============================================

Run 15 is the top as ``make flow`` built it at commit 80c80bf. It keeps run
14's synthesized netlist, floorplan, grid, placement, clock tree and
routing (their stages were kept), and changes the timing lists and the ECO
stage. It takes up what record 014 left: sign-off missed setup by 2.5 ps in
func at SS (10 ends) and hold by 1.8 ps in shift at FF (31 ends), all at
ingress inputs into the sprayers' port registers.

The window at each ingress end
------------------------------

Record 014 took the misses for a window between the two checks that was
too narrow at these registers. Sign-off's own end tables on run 14 (the
slack of every end in each mode and corner) say otherwise. Of the 1,152
ingress D inputs, none had both setup and hold under 5 ps, and at each the
sum of its worst setup (func or capture at SS) and its worst hold (any mode
at FF or TT) was 10.4 ps or more:

.. list-table::
   :header-rows: 1

   * - end (run 14, sign-off)
     - setup, func at SS
     - hold, shift at FF
   * - ``g_port[4].u_spray.ing_data_q[49]``
     - -2.5 ps
     - +16.0 ps
   * - ``g_port[1].u_spray.ing_data_q[126]``
     - +30.3 ps
     - -1.8 ps
   * - ``g_port[1].u_spray.ing_data_q[117]``
     - +26.4 ps
     - -1.3 ps

So the ends that missed setup had hold to spare, and those that missed hold
had setup to spare: each needed a finer step than the ECO took. A BUFx2
RVT hold buffer gives about 12 ps at FF and costs about 33 ps at SS, and the
ECO's setup step gave every cell of a path its SLVT twin at once and took
them all back where hold fell under 5 ps.

A trial that was not kept
-------------------------

Before those tables were read, a trial clocked the ingress registers early
instead: each leaf that clocks them got a BUFx6f of its own, hung a level
further up the tree each round until its latest register came 65 ps ahead
of the registers' mean at FF. After six rounds the buffers stood 5 to 7
levels up, on trunk nets far from the registers; the added loads and wires
spread the clock arrivals at SS from 627 to 704 ps (run 14's tree) to 512
to 868 ps, the ingress registers came -217 to +130 ps from the mean at FF,
and the tree stage ended at -34.6 ps of setup and -168.5 ps of hold with
17,185 hold buffers (9,874 in run 14). The script went back, and the
trial's figures are not a run in the table.

Lists and ECO
-------------

* The timing lists (``7_test_ends``, ``7_setup_ends``) now read the
  constraints after the parasitics, as the sign-off does, so that the port
  budgets count from the same reference register. Record 014 had found the
  earlier order up to 8 ps off at ingress ends.
* Setup step: each end under 10 ps gives the cells of its worst path
  faster twins one at a time, from the end back: the SLVT twin, or the
  LVT twin where the SLVT one costs too much hold. A swap stays where the
  end's hold, as the lists read it less what this session reads it to
  lose, keeps 5 ps, or where it raises the lesser of setup and hold.
* Hold step: an end that one buffer serves, and whose setup lies within
  12 ps of that buffer's RVT price (33 ps at SS, 2 ps kept), gets one
  BUFx2 whose flavor (RVT, LVT or SLVT) leaves the better balance of setup
  and hold as this session reads each; where none beats the end without
  it, the buffer goes again and the end is left. The first trial of this
  step priced an RVT buffer at 33 ps without measuring it, and two ingress
  ends then read -1.0 and -0.1 ps of setup in OpenROAD, where the buffer
  had cost 36.6 ps; the band of 12 ps came from that.

On run 14's routed database the ECO gave 317 ends one faster twin each (14
ends left for their hold), clocked 38 registers later through 42 buffers
with 7 buffers ahead of their scan inputs, buffered 328 hold ends, 245 of
them with one LVT or SLVT buffer (39 trial buffers taken out again), and
repaired 10 nets for slew. Across 184 ends the session's forecast of setup
after the buffer was within -9.0 to +2.6 ps of OpenROAD's reading on the
final layout (median -0.7 ps), and of hold within -0.9 to +4.2 ps.

.. list-table::
   :header-rows: 1

   * - figure at the end of the ECO
     - flow's timer
     - OpenROAD, on a DEF of the final database
   * - setup, func at SS
     - -7.2 ps, TNS -43.0 ps (ingress ends)
     - +0.8 ps
   * - setup, capture at SS
     - n/a
     - +2.1 ps
   * - hold, worst of every mode at SS and FF
     - +5.3 ps (func)
     - +3.0 ps (shift at FF, ``g_port[7].u_spray.ing_req_q[1]``)
   * - pins over the 320 ps slew limit
     - 0
     - 0 (85 pins over 288 ps at SS, the largest 315 ps)

No router, DRC or antenna violation; 200,379 cells, 32,228.4 um2,
utilization 49.9%, SLVT 13.5%, hold buffers 3.71% of the cell area
(targets script). The stage takes about 4 minutes after 7 for the lists.
The landing checks (``make ci``) on a clean checkout of commit 4bf6887
rebuilt both levels through this ECO in 37 minutes and wrote the same top
netlist, byte for byte.

Sign-off
--------

Sign-off ran on run 15 at commit 80c80bf in three groups, each with its own
folder, side by side: the timing group (corners, parasitics, slack,
electrical, power; 51 minutes at four jobs), the layout and netlist group
(87 minutes at three jobs) and the constraint group (sdc, constrained,
exceptions, clocks; 3.5 hours at three jobs). Each wrote its figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - hold at TT
   * - func
     - +0.8 ps, ``g_port[0].u_spray.ing_data_q[109]`` from ``ing_data[109]``
     - +5.2 ps
     - +8.7 ps
   * - shift
     - +1,255 ps
     - +3.3 ps, ``g_port[7].u_spray.ing_req_q[1]`` from ``ing_req[57]``
     - +8.7 ps
   * - capture
     - +0.9 ps, the same end as in func
     - +4.2 ps
     - +8.7 ps

The timing group's summary::

    PASS  power        4 of 4 items passed, 2482 s
    PASS  parasitics   3 of 3 items passed, 3031 s
    PASS  electrical   19 of 19 items passed, 3031 s
    FAIL  slack        54 of 55 items passed, 3038 s
            fail pending/*: nothing fails under the pending row bfe:slack: remove the row
    PASS  corners      14 of 14 items passed, 3038 s
    figures: power_mw=548.83 period_ns=0.6779 setup_slack_ns=0.000788 hold_slack_ns=0.003297

Slack failed only on its pending row, which has since been removed.

The layout and netlist group passed every check but size, which stays
open (1.8 times the ceiling): lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, ir (VDD 1.79%, VSS 1.78%), drc (on 279 of the die's 1,394
windows, the deck's sample), lvs, levels and goals. The constraint group
passed all four checks (sdc, constrained, exceptions and clocks; 22
exceptions over 2,186 of 296,490 timed ends), so every check of the top
passes on run 15 but size.

Own checks
----------

On run 15, with the sign-off's parasitics where the check reads them:

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - run 15
   * - flat timing, func at SS (OpenSTA)
     - -8.2 ps, TNS -436.5 ps
     - -7.2 ps, TNS -62.7 ps, at ``g_port[0].u_spray.ing_data_q[109]`` (open)
   * - flat timing, capture at SS (OpenSTA)
     - -9.6 ps, TNS -766.6 ps
     - -9.3 ps, TNS -182.7 ps (open)
   * - flat timing, shift hold at FF (layout tool)
     - -2.6 ps, TNS -50.1 ps
     - +1.4 ps
   * - flat timing, every other mode and corner
     - met
     - met; +3.4 ps setup through a tile port
   * - shift skew, group 0 at SS and FF
     - 93.1 and 61.4 ps
     - 93.2 and 61.5 ps (at most 120)
   * - IR at 1.25 times power, functional top VDD and VSS
     - 2.84% and 2.92%
     - 2.84% and 2.92% (at most 3%)
   * - targets, scan, BIST and four-state simulations, equivalence
     - pass
     - pass

The functional IR figure comes from the sign-off's power table. Run once
while the timing group had emptied its folder, the script fell back to
the stated activity of 0.1 on every net (316.4 mW at the top against
290.2 mW from the table, both at 1.25 times) and read 3.17% on VDD and
3.21% on VSS at the top: over the 3% limit, so the margin is thin.

The tile's timing views are written one corner a session;
their fast view gives ``lane_out[0]`` a clock-to-output of 146 ps at
the smallest load, against 187 ps in the typical view and 260 ps in the
slow one, so no slow delay stands in the fast view.
