Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each row is a failing case that the review worked out,
with the fix now in the specification and the test or run that covers it.
A covering test that has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - Saturated uniform load with wormhole blocking: a plane output carried
       about 0.485 beats a cycle against 0.52 needed, so egress came out near
       0.94 words a cycle.
     - Stage 1 picks at random among free middle paths with credit. The
       sprayer grants only to lanes whose stage-1 buffer is empty, and the
       header waits for data beat 0. BUF_DEPTH is chosen only among depths
       that pass a plane saturation run.
     - Plane bench saturation runs at depths 6, 12 and 16, with an ideal
       sender and with the sprayer's grant rule: 539 at depth 16 under the
       grant rule, 511 at depth 6 (out). Top workload run: 990 on the worst
       port with the bench's seed, 990 to 1000 on seeds 1 to 8; over 12,000
       cycles the worst port carries 997 to 1000 at depth 16 and 966 to 974
       at depth 6 (``make workload-depths``).
   * - DR2
     - high
     - An injected drop takes a credit that nothing returns. After 32 drops
       to one port, the port stops. Returning it at the timeout instead
       returns a late cell's credit twice.
     - Each credit returns exactly once: at the egress, at an injected drop
       (in the cycle of the grant) or at a late drop. The timeout returns
       none. A late cell takes no slot.
     - Message model with the conservation invariant (passes, and fails
       with a timeout credit switched on). Bench drops and errors runs
       pass.
   * - DR3
     - medium
     - A single flow: release tied to the freed slot either sends the cell
       in service again or leaves 2 to 3 idle cycles a cell.
     - In-service tag bit. The expected number advances at release. Slot and
       credit are freed at the last word.
     - Release-pipeline model (passes). Bench single-flow run: 1,000 words
       per 1000 cycles.
   * - DR4
     - high
     - A 32 um south band beside 28 um SRAMs leaves 520 to 670 tracks for 600
       to 640 egress wires at the middle of the strip.
     - South band of about 42 um, SRAMs flush south, a clear channel of about
       14 um above them. Outline about 750 x 150 um. The layout has a band
       of 47.52 um and a channel of 19.5 um.
     - Global route of the top without overflow (run 7). At 42.12 um the
       router took wires across the middle SRAM pairs round through the
       north band and left violations there (runs 7 to 10). At 47.52 um
       the top routes with no violation and no such detour (runs 11 and
       12, record 012).
   * - DR5
     - medium
     - All SRAM pins are on the 28 um west edge, so four SRAMs in a row hide
       three pin edges.
     - Back-to-back pairs (R0 and MY) with logic on both pin sides.
     - Floorplan check script in CI (macro orientation and pairs): passes.
   * - DR6
     - high
     - One scan enable with a 2 ns input delay can't reach groups whose edges
       are 1 to 3 ns apart. A bypassed reset failed the same way.
     - scan_en0 to scan_en3, each timed against its own group clock. The
       reset synchronizers are scan flops, and the reset ports are held
       released in test modes.
     - Shift-mode constraints pass the early sign-off at both levels.
       Shift-mode sign-off timing of the routed top, met in every corner
       since the scan clock trunks (run 010), and the scan shift simulation
       through all 16 chains of the routed netlists.
   * - DR7
     - high
     - A core reset alone in mid-cell or mid-stream loses credits or sends a
       stale half cell under a fresh header.
     - gnt_ready and egr_ready are low in reset. Credit counts reset to zero,
       the neighbours clear theirs, and credits are issued afresh. Equal-depth
       reset pipeline.
     - Bench core_reset run: passes.
   * - DR8
     - high
     - BIST started during traffic overwrites stored cells, which then leave
       as cells.
     - A BIST start closes admission for its port and waits for all 32
       credits. Admission reopens when the test is done.
     - Bench bist run under saturated traffic, on all eight ports: passes.
       BIST simulation on the routed netlist, with good SRAM models and with
       a stuck-bit model that must fail.
   * - DR9
     - medium
     - A core reset during a cfg read acknowledges with cleared data, and the
       replayed access answers the next read with old data.
     - Each reset state is synchronized into the other domain. The cfg side
       holds the access through a core reset and completes it once.
     - Bench reset_sweep, cfg_reset and both_reset runs: pass.
   * - DR10
     - high
     - A south-row bump serves about 8 mW, which scales to about 2.6% drop
       against the top's share of 1.6%.
     - Split of 0.5% to the tile and 1.9% to the top. Straps sized from a
       south-row bump, each bump fed at several points under its pad.
     - Sign-off IR at both levels and the project's IR script in shift and
       functional mode at 1.25 times power with both levels' drops added.
       The first top grid read 8.3%; the 10 um mesh with pads followed
       (runs 007, 008). With a 5 um mesh, M7 straps at 5.4 um and wider
       SRAM straps, sign-off reads VDD 1.78% and VSS 1.904% (run 12,
       VSS open); the script passes in both modes.
   * - DR11
     - medium
     - About five hold buffers on each of 2,496 SRAM inputs would take about
       14% of the top's cell area against the 7% target.
     - SRAM clock pins on the register tree, wmask tied (see also R4 below
       for the sign of the offset).
     - Targets script on the routed layouts: hold buffers under 7% of cell
       area at both levels (run 008).
   * - DR12
     - medium
     - A 650 um lane on M2 takes about 610 ps against about 460 ps left in
       the cycle.
     - Lanes over about 450 um on M6, the rest on M4, M2 for local nets.
     - Placed setup at SS: the lane paths meet. The lane rule as planned
       (M4 below four tiles) lost 300 ps at global route, because the
       egress lanes cross the SRAM pairs, which block M1 to M4 (run 7b).
       Only lanes still over 450 um after placement take M6. Slew repair
       over the whole design on global routes strung the long lanes with a
       buffer every 17 to 50 um (850 to 900 ps/mm); held to the nets over
       a limit, routed setup went from -77.0 to -5.0 ps (run 14, record
       014).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One head cell per ingress port: when one egress port runs out of
       credits, every port whose head is for it stops, and other egress ports
       run dry. With 32 credits per port and 8 heads in all, the load that
       fits is about 0.96 words a cycle, against 0.99.
     - Per-destination requests: ing_req has one bit for each ingress port
       and destination, and the grant returns the destination (gnt_dest).
       The sprayer picks round robin among destinations with a credit.
     - Top workload run: 990 on the worst port with the bench's seed, 990
       to 1000 on seeds 1 to 8, and 997 to 1000 over 12,000 cycles on the
       same nine seeds (``make workload-depths``).
   * - R2
     - high
     - A timeout while the expected cell's header has arrived but its data
       hasn't strands its slot and its credit, if missing means "no complete
       cell".
     - Missing means that no slot holds the expected number. A header that
       takes a slot stops the timer and wins over an expiry in the same
       cycle.
     - Message model (the faulty rule as a switch fails in 9 steps).
       Bench errors run: passes.
   * - R3
     - medium
     - After a timeout, a cell held back for thousands of cycles can alias to
       a future sequence number and be delivered in place of the new cell.
     - A header takes a slot only when it is 0 to 63 ahead of the expected
       number, else it is late. At BUF_DEPTH 16 the ingress block's
       256-cycle rule bounds a header's age at its check to 3,720 cycles,
       below the 3,840 that 960 further grants of its flow take
       (*Specification of duitama-bfe*, section "Reorder window"; a count
       by hand).
     - Bench assertions on the 256-cycle rule and on the age of every cell
       (under 4,096 cycles at egress; the 3,720-cycle bound on a header's
       check is not asserted).
   * - R4
     - medium
     - Clocking the SRAMs later than their drivers adds the lateness to the
       50 ps input hold shortfall on all 2,496 inputs.
     - The SRAM clock pins are clocked earlier than the registers that drive
       them, by the hold shortfall at the fast corner, and the write inputs'
       setup is timed with that earliness in.
     - The top's clock tree report: each SRAM 10 to 32 ps ahead of its
       drivers at FF. Fast-corner hold of the routed top (run 008) and the
       hold-buffer area in the targets script.
   * - R5
     - medium
     - The plane saturation run had a perfect sender, while the sprayer
       grants a lane only when its stage-1 buffer is empty, which leaves an
       idle gap of about 9 cycles a cell.
     - The plane bench has a second saturation run with the sprayer's grant
       rule and its register delays.
     - Plane bench saturation run with the grant rule: 539 at depth 16.

Found later
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - With a reorder window of 32, an injected drop returns its credit at
       once, so the cells behind the gap run up to 32 past the expected
       number and live cells are dropped as late, though never declared
       lost (found by the message model in 15 steps).
     - Window of 64, with at most 32 injected drops of one flow waiting for
       their timeout. The bound against aliasing is restated on the
       interface page.
     - Message model; reorder unit stress runs with cells up to 63 ahead.
   * - L2
     - high
     - The top synthesizes to 126,617 cells against a planned 35,000 and a
       ceiling of 70,000 (sign-off allows 1.5 times that). The reorder ports
       take about 75,000 of it.
     - Kept for the first full pass. The count is the function as planned
       (per reorder port about 3,100 registers: three 64-bit staging words
       for each of eight plane inputs, 32 slot tags, release timers), with
       about one inverter for every second register, because the kit's scan
       flops have only an inverted output. Beats staged in the SRAMs
       would need more writes a cycle than the four banks take with the
       write mask tied, and the rings can't be smaller under any write
       order (record 016). The top stores 39,971 flip-flops, above the
       35,000 cells planned for it, and the best of three attempts, with
       storage behind clock gates, synthesizes to 121,389 cells. Sign-off's
       size check stays open.
     - Sign-off size check (open); three attempts measured at synthesis
       (record 016). The top's layout checks ran on the routed top
       (equivalence, RTL match and LVS passed).
