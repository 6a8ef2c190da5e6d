Ingress registers clocked a buffer ahead
=========================================

Run 17 is the top as ``make flow`` builds it at commit 0298ef5, whose flow
files the stages ran from before the commit was made. It keeps run
15's synthesized netlist, floorplan, grid and placement, and builds the
clock tree, routing and ECO again with one change to the tree. It takes up
the thin margins that record 015 left at the ingress inputs, and the own
flat timing's setup misses there.

Cause
-----

In run 15 each sprayer port register that an ingress port reaches sat at
the registers' mean clock arrival. Setup in func and capture at SS runs
from the mean at the late derate to that register's clock at the early one
(711 against 612 ps at ``g_port[0].u_spray.ing_data_q[109]``), and hold in
shift at FF from scan_clk0's mean at the early derate to the register's
clock at the late one, from a least input delay of 0. Hold therefore took
six to eight BUFx2 on every ingress input, about 230 ps at SS for some 100
ps at FF, and setup kept 0.8 ps. The flat timing, whose mean also counts
the tiles' registers, read the same ends 8 ps (func) and 10 ps (capture)
lower and missed.

A clock that comes earlier helps hold at FF and costs setup at SS, as a
hold buffer does the other way round, but the hold buffers that it saves
cost more at SS than they gave at FF. The trial of record 015 went too far
the same way: it hung the registers five to seven levels up, loaded the
trunk and spread the whole tree.

Change
------

The clock tree stage now hangs the ingress registers of each leaf on a
BUFx6f of their own, driven from the net two levels above the leaf, so
that they come one buffer ahead of their neighbours (128 buffers for 1,152
registers, kept from repair). Nothing else in the flow changed. Sign-off's
clocks check holds registers on port paths within 30 ps of the mean on
ASAP7, so ``signoff/bfe.toml`` lists these registers as clocked apart for
pin timing, with the reason.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - ingress registers ahead of the mean, SS
     - about 0 ps
     - 7.3 to 49.8 ps
   * - ingress registers ahead of the mean, FF
     - about 0 ps
     - -2.8 to 33.6 ps
   * - clock arrivals of all registers, SS
     - 626.9 to 703.9 ps
     - 626.9 to 703.9 ps
   * - setup after the tree (flow's timer)
     - -6.5 ps, TNS -20.5 ps
     - -0.8 ps, TNS -1.2 ps
   * - hold buffers after the tree
     - 9,874
     - 9,256
   * - setup after routing (flow's timer)
     - -5.0 ps
     - -0.7 ps
   * - hold buffers in the final layout (targets script)
     - 14,732, 3.71% of the cell area
     - 16,455, 4.04%
   * - ingress inputs' hold buffers on the worst setup ends
     - 8 (227 to 233 ps at SS)
     - 6 or 7 (188 to 210 ps)
   * - shift group 0 skew at SS and FF (own script)
     - 93.2 and 61.5 ps
     - 109.8 and 66.1 ps

The paths that the ingress registers launch lost the hold that their
inputs gained, and repair buffered them inside the top, so the layout
holds 1,723 hold buffers more. The earlier registers also widen shift
group 0's clock spread to 109.8 ps at SS, against the 120 ps target, which
is why they go no higher than one buffer.

ECO
---

Before the ECO, OpenROAD's lists read the ingress ends with 27 to 37 ps of
setup where hold in shift at FF was short (1.3 to 4.4 ps). The ECO's hold
step gave three of them one LVT or SLVT buffer and left one at 4.4 ps:

::

    hold: g_port[7].u_spray.ing_data_q[103]$_DFF_P_/D at 1.3 ps, setup 30.8 ps: one BUFx2 SL, setup 12.7 ps, hold 10.4 ps
    hold: g_port[7].u_spray.ing_data_q[91]$_DFF_P_/D at 2.8 ps, setup 27.5 ps: one BUFx2 SL, setup 9.7 ps, hold 11.8 ps
    hold: g_port[0].u_spray.ing_data_q[103]$_DFF_P_/D at 3.7 ps, setup 37.2 ps: one BUFx2 L, setup 16.6 ps, hold 13.4 ps
    hold: g_port[7].u_spray.ing_data_q[96]$_DFF_P_/D left at 4.4 ps, its setup slack is 23.3 ps, with no buffer flavor to spare

OpenROAD's reading of the final layout, as the sign-off reads it:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 17
   * - worst setup, func at SS
     - +0.8 ps (ingress)
     - +3.9 ps (``u_admit.ok_q[4]``); ingress +7.9 ps
   * - worst setup at an ingress end, capture at SS
     - +2.1 ps
     - +10.0 ps
   * - worst hold, shift at FF
     - +3.0 ps (ingress)
     - +4.7 ps (ingress)
   * - worst hold elsewhere
     - +4.2 ps (capture at FF)
     - +5.0 ps (func at FF)

The flow's own summary reads -4.4 ps, TNS -5.8 ps at ingress ends (run 15:
-7.2 ps, TNS -43.0 ps), where OpenROAD reads +7.9 ps or more.
The landing checks (``make ci``) on a clean checkout of commit 8a2e128
rebuilt both levels through this ECO in 28 minutes and wrote the same top
netlist, byte for byte.

Sign-off
--------

Sign-off ran on run 17 in groups, each with its own folder: the timing
group (corners, parasitics, slack, electrical, power; 48 minutes at four
jobs) and the layout and netlist group (78 minutes at three jobs) side by
side. The constraint group (sdc, constrained, exceptions, clocks) started
beside them was stopped after 40 minutes, when memory ran short beside a
flat timing session, and was started again alone at four jobs. Its
audits run one mode at a time, about 50 minutes each; it had finished
func and shift, but not capture, when the session ended, and it gave no
verdict. The constraint checks of run 17 are therefore not judged.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - hold at TT
   * - func
     - +3.9 ps, ``u_admit.ok_q[4]`` from ``u_admit.req_q[5]``; ingress
       +7.9 ps
     - +5.0 ps, a reorder ring's scan input
     - +8.8 ps
   * - shift
     - +1,280 ps
     - +2.3 ps, ``g_port[7].u_spray.ing_data_q[96]`` from
       ``ing_data[992]``
     - +8.8 ps
   * - capture
     - +3.9 ps, as in func
     - +5.0 ps, as in func
     - +8.8 ps

Against run 15, setup gained 3.1 ps and hold lost 1.0 ps at the worst
ends. The end that sets hold is the one that the ECO left at 4.4 ps by the
lists (OpenROAD read 4.7 ps on the final layout and sign-off 2.3 ps). The
timing group's summary::

    PASS  power        4 of 4 items passed, 2111 s
    PASS  parasitics   3 of 3 items passed, 2860 s
    PASS  electrical   19 of 19 items passed, 2861 s
    PASS  slack        54 of 54 items passed, 2865 s
    PASS  corners      14 of 14 items passed, 2865 s
    figures: power_mw=550.27 period_ns=0.6779 setup_slack_ns=0.003854 hold_slack_ns=0.002264

The layout and netlist group passed every check but size (open, record
016): lock, structure, design, equivalence, RTL, bench, coverage (100% of
lines, 99.7% of branches), grid, crossings, placement, netlist
simulations, LVS, macros, IR (VDD 1.68%, VSS 1.76% against 1.9%), routing,
mutants (100%), DRC (0 violations on the deck's sample of 279 of 1,394
windows), levels, goals and record.

Own checks
----------

All pass on run 17, with the sign-off's parasitics where they need them:

.. list-table::
   :header-rows: 1

   * - check
     - run 15
     - run 17
   * - flat timing, setup at SS (func, capture)
     - -7.2 ps, -9.3 ps at ingress inputs (open)
     - +3.9 ps, +3.9 ps (``u_admit.ok_q[4]``)
   * - flat timing, hold in shift at FF
     - +1.4 ps
     - +1.6 ps
   * - flat timing, setup through a tile port
     - +3.4 ps
     - +11.9 ps
   * - shift group 0 skew, SS and FF
     - 93.2 and 61.5 ps
     - 109.8 and 66.1 ps
   * - IR at 1.25 times power, func top VDD and VSS
     - 2.84% and 2.92%
     - 2.66% and 2.90%
   * - IR at 1.25 times power, shift top VDD and VSS
     - 0.91% and 0.86%
     - 0.91% and 0.85%
   * - SLVT, hold buffers (targets script)
     - 13.5%, 3.71%
     - 16.0%, 4.04%

The scan shift simulation of all 16 chains, the four-state reset run and
the BIST run pass on the routed netlists and fail on their bad inputs,
and the routed top is proved equal to its RTL.

The flat timing first ran on the flow's own extraction of run 17 and
stopped with an error: an unannotated input port that its listing of
unannotated drivers could not look up, and, with that mended in a copy,
14,173 unannotated drivers against a listing of 52,618 lines. Those runs
gave no figures; the figures above read the sign-off's parasitics, as on
run 15, and the script is unchanged.

The functional IR figure above takes the top's cell power from the
sign-off's power table of the full-load workload. With the stated
activity of 0.1 on every net of the top instead, and the tile's own
table (``make ir-func IR_WORKLOAD_DIRS=build/signoff`` with only the
tile's power group run, on the rebuilt folder of commit a6c7074), the
top's own drop is over the limit, as on run 15::

    func bfe: 317.53 mW, analysed at 1.25 times, ... 8 plane at 11.335 mW
    FAIL ir_func_bfe_vdd: func bfe VDD: 19.94 mV (3.17%) at clkbuf_7_6_0__043381_ (104.6, 22.9) against 18.90 mV
    FAIL ir_func_bfe_vss: func bfe VSS: 20.12 mV (3.19%) at clkbuf_8_10__f__043381_ (132.7, 20.0) against 18.90 mV
    PASS ir_func_combined_vdd: func VDD: tile 5.39 mV + top 4.46 mV at u_plane7 = 9.86 mV (1.56%) against 18.90 mV

The worst points are clock buffers in the south band. With the tile at
the stated activity too (29.1 mW a tile), the top reads 3.21% and 3.29%.

Sign-off again on a rebuilt folder
----------------------------------

``make flow`` at commit a6c7074, on an empty build folder at eight
threads, rebuilt both levels and gave the same layout: the flow's summary
reads -4.4 ps, TNS -5.8 ps and hold +1.0 ps, as before. On it the tile's
whole sign-off passed again (27 checks), and the top ran in its three
groups side by side, each in its own folder:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - timing (power, corners, parasitics, slack, electrical), four jobs,
       6,677 s
     - pass, with the same figures: 550.27 mW, setup +3.854 ps, hold
       +2.264 ps
   * - layout and netlist (every other check but the constraint group),
       four jobs, 7,820 s
     - 20 pass, size open; DRC again on the deck's sample of 279 of
       1,394 windows
   * - constraints (sdc, constrained, exceptions, clocks), four jobs
     - clocks stopped with an error after 5,549 s; the audits of the
       other three had not ended when the folder was left

The clocks check read the offset entry that run 17 added for the ingress
registers and stopped::

    ERROR clocks       0 of 1 items passed, 5549 s
            error run: [[timing.offset]] g_port[*].u_spray.ing_req_q matches no register

The entry wrote the names as the crossing entries do, with ``[*]`` for a
generate index and no bit index, and none of them matched the registers'
flat names in the timing runs (``g_port[0].u_spray.ing_req_q[0]$_DFF_P_``).
Commit ee0dd60 writes them as ``g_port*.u_spray.ing_req_q*`` and the
like, which cover the 64, 64 and 1,024 registers of the three groups in
that list and nothing else. The clocks check also needs the constraint
audits, one mode at a time, and its run on that commit was stopped
unfinished in the func audit, so whether the new names match is not yet
judged.

The audits themselves took about two hours a mode beside the other
groups, against some 50 minutes alone (run 17's first attempt). The
constraint group of run 17 is therefore still not judged: it wants a run
of its own, alone on the machine, of about four hours.

The early run on the placed top (``--early``, ideal clocks, as CI runs
it) at commit ee0dd60 passes sdc, constrained and exceptions, with the
figures that ``runs/signoff.csv`` holds (22 exceptions, 2,186 excepted
and 296,490 timed endpoints). The clocks check is not part of an early
run, so the offset entry was not judged there.

The constraint group alone
--------------------------

``make flow`` at commit 7a82670 (documents only since a6c7074), on an
empty build folder at eight threads, took 41 minutes and wrote the same
top netlist, byte for byte. The constraint group then ran alone on the
machine, at eight jobs, from 23:12:

* Its nine timing sessions (three modes at three corners) ran one at a
  time, 10 to 14 minutes each, and ended after 107 minutes.
* The shift audit followed, one job, alone. It was still running 105
  minutes later, 1,113 of the 1,902 ports into its second pass over the
  ports, when the run was stopped: the func and capture audits, one after
  the other, could not have ended in the time left.

The clocks check alone (``--only clocks``, four jobs, its own folder),
started beside the shift audit at 02:31, also ran its nine sessions one
at a time, about 14 minutes each; it had finished seven of them when it
was stopped, and gave no verdict.

Neither run gave a verdict. The constraint group of run 17 wants 107
minutes of timing and then an audit for each mode; the first ran over 105
minutes alone, so if the other two take as long the group runs over seven
hours alone on this machine, besides the rebuild.
The estimate of four hours above is withdrawn. On run 15 the same group
ended in 3.5 hours beside the other groups; why it now takes longer is
not known.

The offset names of commit ee0dd60 match the register clock pins in the
timing output of these runs
(``g_port[0].u_spray.ing_req_q[0]$_DFF_P_/CLK``): 64, 64 and 1,024 by
shell-style matching, read from the func session at FF. That is a reading
of the names, not the clocks check's verdict.
