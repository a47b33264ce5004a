Plan review
===========

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it by
hand: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. A second reading of the plan added the cases S1 and S2. Every finding below changed the plan
or was answered, and each names the bench run (``+case=NAME``) or the placement or timing run in the run records that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A lone descriptor leaves the lane verdict register valid behind a closed clock gate, and the ungated east station
       repeats the verdict every cycle.
     - serious
     - The gate enable covers every stage up to the edge that clears the last valid bit leaving the partition, so every
       valid output is 0 when a gate closes.
     - ``isolated``, ``random``
   * - R2
     - Buckets charged with offered load wind F down to F_MIN when flows do not back off.
     - serious
     - Each dropped packet's class and length return on ``fs_ret_*`` and are added back to the bucket, which floors at
       -B.
     - ``overload``
   * - R3
     - A 48-bit counter read tears when a packet carries into bit 32 between the two word reads.
     - moderate
     - Reading the low word copies bits [47:32] into a hold register, which the high-word read returns.
     - ``registers``
   * - R4
     - Class field width against NUM_CLASSES: classes above 7 are never policed with a 3-bit field.
     - moderate
     - The field is 3 bits up to 8 classes and 4 bits from 9 to 12. Out-of-range values are parser errors with a
       defined outcome.
     - ``random``, ``registers``
   * - R5
     - U16 taken from an LFSR that steps once per packet repeats 15 bits of the previous draw, so drops come in runs.
     - moderate
     - The 32-bit LFSR advances 16 steps per packet.
     - ``wrap`` (drop fraction and run lengths)
   * - R6
     - A core reset during an APB read completes as OKAY with cleared data.
     - serious
     - The clk half of the handshake is reset by the APB slave's synchronized reset, synchronized into clk, and
       answers with an error during a core reset.
     - ``apb_reset``, ``resets``
   * - R7
     - The first descriptor after a core reset is lost when the top's stations leave reset before the lanes.
     - serious
     - Every stage leaves reset no earlier than the stage it sends to, and the first accepted edge is specified.
     - ``resets``
   * - R8
     - A synchronous row clear with an unreset counter clears only row 0, or is X in a four-state simulation.
     - serious
     - The row counter is reset and all 512 records are cleared in the 128 cycles after reset, with the block held in
       an extended internal reset.
     - ``resets``, ``random``
   * - R9
     - A zero seed stops every drop.
     - moderate
     - Bit 0 of a written seed is forced to 1, and each lane has its own nonzero reset seed.
     - ``registers``
   * - R10
     - A record idle for 2^16 epochs looks fresh because the stamp wraps.
     - moderate
     - No scrubber. The decay is specified modulo 2^16 with a bounded error.
     - ``wrap``
   * - R11
     - The one-cycle record loop misses at SS with the subtract and five-level shifter inside it.
     - serious
     - Shift amounts are computed and registered in R, and a forwarded record shifts by 0 or 1.
     - ``bypass``, routed and extracted timing of ``afd_lane`` (run ``lane-route-3``, +30.9 ps at SS)
   * - R12
     - The five-operand F update with forwarding does not fit one cycle.
     - serious
     - No forwarding, increments clamped to 18 bits, visibility at edge 10 with no margin.
     - ``isolated`` (visibility at every lane), sign-off timing of the routed ``afd_fairshare`` (run
       ``fairshare-signoff-2``, +3.7 ps at SS)
   * - R13
     - Counting pipeline fill, the throughput reads 4.797 decisions per ns against 4.8.
     - moderate
     - ``decisions_per_cycle`` counts from the first to the last verdict with every port busy every cycle.
     - ``workload``
   * - R14
     - The first outline estimate leaves the top at 35% utilization.
     - minor
     - The die is sized from the partitions, channels and the top's cells at 52%.
     - Floorplan check
   * - R15
     - The lane clock pin is listed on two edges.
     - minor
     - The lane ``clk`` pin is at mid-width on the edge toward the fair-share partition.
     - Floorplan check
   * - R16
     - The locked cell ceilings are twice the planned estimates.
     - moderate
     - Not changed. The total is held by the placed count and NUM_CLASSES.
     - README size row
   * - S1
     - Lightly loaded ports keep F[c] at F_MAX: three ports within their rate add positive integral terms faster than
       an overloaded port subtracts, so the overloaded port is never policed.
     - serious
     - A positive integral term is ignored for class c while any port's bucket of class c was below L_REF, taken from a
       registered per-class flag so that no stage is added.
     - ``overload``
   * - S2
     - The top's station columns and channels are rows beside blocks, too short to receive tap cells from the stock
       tap insertion, which leaves the stations in untied wells.
     - serious
     - The top's floorplan script places tap cells in every row segment of the columns, channels and south strip, and
       fails if a segment has none.
     - Floorplan check, sign-off placement check

Outline review at the RTL freeze
--------------------------------

The outline of the RTL freeze (132.948 um partitions, channels at their least width, a die of 140.40 x 280.80 um) was
read against the requirements by a reviewer who had not made the change. The derivation was recomputed over every
width on the site grid, the placed databases were measured, and the channel contents were counted in 10 um bins.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The derivation might not give the least die, or a lane row count off the 8k + 6 rule might put the macro pins
       off the M4 tracks.
     - moderate
     - None needed. The sweep gives 140.40 x 280.80 um (39,424 um²) as the least die under the rules, and all 832
       macro signal pins are on track at 182 rows.
     - Floorplan log of run ``top-place-5``, the die-area goal in the top's sign-off
   * - O2
     - The fair-share core sits 0.015 point under its half-point bound, so a dozen more cells after a new synthesis
       would need a 222nd row, which breaks the die-area goal.
     - moderate
     - Not changed, since the RTL is frozen. The floorplan document states that the stack has under a row to spare.
     - ``tests/utilization.py`` at half a point (``own-checks-4``)
   * - O3
     - Lowering the macro cluster by the pin residue would free the row rule and give a die of 38,971 um², 1.2% less.
     - minor
     - Not taken. The cluster stays flush with the core edge, because rows under 14 um beside a macro get no taps, and
       the goal is met either way.
     - Floorplan check
   * - O4
     - The fair-share placed database fills 70.4% of its core against the floorplan check's 70% ceiling, since the
       second timing-driven placement pass keeps about 11,200 buffers on the narrower core.
     - moderate
     - Open. CI checks the lane only. The partition routes without DRC and meets timing (run ``fairshare-route-3``).
     - ``make check-floorplan-all``, listed as a miss
   * - O5
     - The utilization checks allowed 2 points against the derivation's half point, and nothing held the channels to
       their least width.
     - moderate
     - Both checks take half a point, and ``tests/utilization.py`` holds each channel between 3.24 and 12 um. A copy
       of the placed top with ``u_lane1`` moved 0.1 um north fails it (3.200 um).
     - ``own-checks-4``
   * - O6
     - The scan-enable chain buffer of the channel between ``u_lane2`` and ``u_lane3`` ends in the south strip after
       placement, 53.5 um from its loads, which left 245.6 ps of slew after placement.
     - serious
     - Fixed. Each chain buffer is set FIRM after the first legalization, and the five stand in the strip and in
       each channel in run ``top-place-6`` (the moved one at y = 57.51 um, against 4.05 um before).
     - ``top-place-6``; slew in the top's sign-off (run ``top-signoff-6``, no scan-enable pin over the limit)
   * - O7
     - The fair-share tree's latest sink is 25.8 ps later than the lane's in the views, against "within 25 ps".
     - minor
     - The fair-share root is padded to the lane's median (run ``fairshare-cts-5``). Flat timing judges the figure.
     - ``flat-3``
   * - O8
     - The documents still gave the 135 um outline.
     - minor
     - The floorplan document, the specification, the integration notes and the README give the new figures.
     - This change

Clock lead review
-----------------

The descriptor station's clock lead and the post-route flavour swaps of the sixth pass were read against the
requirements by a reviewer who had not made the change, with the specification, the scripts and the reports of
runs ``top-signoff-10`` and ``flat-6``. No tool was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - The led station changes ``desc_*`` into the lanes 11.2 ps before the lanes' mean arrival, against a budget
       minimum of 0, and the pending row described every broken budget row as setup.
     - serious
     - Fixed at d9ae0a7: the post-route stage takes the descriptor inputs whose top-side share falls under the budget
       by swapping their station registers for slower twins, judged on flat sessions; run ``t4`` meets the
       ``desc_*`` hold row (it was -4.0 ps on ``t2``). Flat hold on these paths passes (+5.5 ps at FF). Open again
       on the lanes of the rebuild ``rel-9``: run ``rel-9-top3`` misses the row by 3.3 ps on the top's side, with no
       slower twin left on the station registers. Met again in run ``rel-10b`` (outside -10.0 ps against -11.0 at
       ``u_lane3``) and in release 1.1's run ``rel-14`` (-9.3 ps at ``u_lane3``), on other placements of the top;
       the margin moves from run to run.
     - ``flat-6`` (``runs/port_budgets_flat6.txt``), ``t4`` (``runs/port_budgets_t4.txt``), ``rel-9-top3``
       (``runs/port_budgets_rel9.txt``), ``rel-10b`` (``runs/port_budgets_rel10.txt``), ``rel-14``
       (``runs/port_budgets_rel14.txt``)
   * - L2
     - The clock check's window for port registers is 41.65 ps, and the lead uses 36.0 ps of it at SS (26.3 ps at
       FF), against the model's 25 and 16 ps.
     - moderate
     - Open, recorded with the measured figures. A later segment or a larger lead fails the check.
     - ``top-signoff-10`` (clocks, pass)
   * - L3
     - The lead is set at SS only; at FF the tree gives about 25, 21, 16 and 0 ps, and one descriptor input holds
       by +3.7 ps with one cell. If a rebuild puts a led register nearest the mean, each input needs two cells again
       and the share passes 10% (its margin is 0.98 point).
     - moderate
     - Seen in ``rel-8`` and trial ``t1``: the global-route passes read the constraints on placement estimates,
       which put a led register (``west_3``) nearest the mean, and its segment then ran up to 36 ps earlier at FF
       on the routes, so the repair pass gave about 380 descriptor inputs a second cell (12.09% and 12.36%). Fixed
       at d6de45d: each global-route pass reads the constraints again after its route, as sign-off chooses the
       reference on its own parasitics (trial ``t2`` and run ``t4``, the top built from synthesis at 0e81de1:
       8.63%). The rebuild ``rel-9``, every level from an empty ``build/``, gives 8.42% with its top as rebuilt at
       1a49963 (run ``rel-9-top3``), and the rebuild ``rel-10`` 8.40% (run ``rel-10b``). Since a06ff56 the settling
       pass also delays the input ports' hold paths to 14 ps (about 90 more cells): 8.87% in ``rel-11`` and 9.46% in
       release 1.1's run ``rel-14`` (912 cells), 0.54 point under the limit.
     - ``top-signoff-10``, ``own-checks-7``, ``rel-8``, ``t1``, ``t2`` (``runs/tenth_pass.rst``), ``t4``
       (``runs/eleventh_pass.rst``), ``rel-9-top3`` (``runs/twelfth_pass.rst``), ``rel-10b``
       (``runs/thirteenth_pass.rst``), ``rel-11`` and ``rel-14`` (``runs/fourteenth_pass.rst``)
   * - L4
     - The lead adds to the flat skew (81.8 ps at SS), which leaves about 9 ps beside the lane's 50.9 ps spread and
       the 40 ps lead for trunk and partition differences that move from run to run.
     - moderate
     - Open.
     - ``flat-6``; trial ``t2`` (``runs/clock_report.txt``: 53.5 ps at SS with the post-route balance)
   * - L5
     - Scan hops from a led register to one that is not need more delay, and the chains are stitched by location.
       Two such hops ended at -0.6 and +0.1 ps after route.
     - moderate
     - Partly fixed by the post-route flavour swaps; the +0.1 ps hop has no cell left to slow and is listed.
     - ``top-eco-6``, ``flat-6``
   * - L6
     - A flavour swap is judged by the worst setup slack at the swapped cell's output only: a swapped flop's own D
       and SI checks, the twin's input capacitance on side branches, shift mode and slew are not re-checked in the
       stage.
     - moderate
     - Open in the stage; the top's sign-off judges all of them (setup +6.5 ps, worst slew 107.1 ps, pass).
     - ``top-signoff-10``
   * - L7
     - Swaps go only to slower flavours, which lowers leakage and the SLVT share, and the stage has no guard of its
       own on implant widths.
     - minor
     - Three cells; fillers are placed after the stage and sign-off's DRC passes.
     - ``top-signoff-10`` (drc)
   * - L8
     - An integrator could read the clock report's mean of the top's sinks (487.5 ps at SS) as the reference of the
       port budgets, which is the mean of the port registers (450.5 ps), and the notes did not give the minimum
       delay of 0.
     - moderate
     - Fixed in the integration notes, Timing budgets.
     - this change
   * - L9
     - Two comments still described two delay cells an input, and the repair's cap of a fifth of the instances can
       pass 10% of the area without the flow noticing.
     - minor
     - The comments are corrected; the share is judged by the own check after the route.
     - ``own-checks-7``
   * - L10
     - No check measures the top's own spread against the scheduled lead, or the lead each segment gets after the
       route.
     - minor
     - Open; the clock-tree report prints the spread (69.2 ps at SS) without a check.
     - not covered
   * - L11
     - Setup fell from +32.9 to +6.5 ps at the top and from +10.0 to +2.3 ps flat, and the worst flat path passes
       through no led register, so the record's cause for it was not shown.
     - minor
     - The record now says the cause was not analysed.
     - ``flat-6``
