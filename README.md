# Jabiru-AFD

Jabiru-AFD is an approximate-fair-drop policer for the four 800GbE ports of one port group. Every cycle each port
can present a packet descriptor, and ten cycles later the block returns a verdict: admit or drop. A flow whose
decaying rate estimate is above its traffic class's fair share is dropped with probability 1 - fair/rate, and the
fair share of each class follows a proportional-integral controller fed by one token bucket per port and class. The
block is built in ASAP7 for a 1.2 GHz core clock as a top level with four copies of a lane partition (four
128x64 two-port SRAM macros each) and one fair-share partition.

![Placed top level](doc/jabiru_afd_place.png)

The picture shows the placed top level of run `top-place-5` (commit ce6f584, drawn by `make picture`) with the
placed cells of each partition inside its band: flops red, logic blue, buffers green, SRAM macros grey. From north
to south the bands are `u_lane0`, `u_lane1`, `u_fairshare`, `u_lane2` and `u_lane3`, the lower two mirrored so that
every lane's macros sit on the edge away from the fair-share partition. The top's stations fill the west and east
columns and the channels.

![Routed lane partition](doc/afd_lane_route.png)

The routed lane partition of run `lane-route-5` (commit d1e2c83), filled, with its four macros in the middle.

![Routed fair-share partition](doc/afd_fairshare_route.png)

The routed fair-share partition of run `fairshare-route-3` (commit ce6f584), filled.

![Routed top level](doc/jabiru_afd_route.png)

The routed top of run `rel-4c` (commit fda0a74, the release rebuild's top, drawn by `flow/image.py` as
`make route-picture` does), with the partitions as their abstracts under the M7 to M9 supply grid.

**Status: release 1.0 candidate at commit fda0a74, not signed off.** `NUM_CLASSES` is 5 and the die is
140.40 x 280.80 um (39,424 um², against the outline's goal of 39,500). Every level is routed to GDS with no DRC
violation, and the top's GDS holds the partitions' layouts. In the fourth rebuild (`rel-4`, `runs/release_1_0.rst`)
both partitions were built from an empty `build/` and end SIGNOFF PASS, as in `rel-1` to `rel-3`. Its top, built
at fda0a74 (`rel-4c`), passes 28 checks of sign-off, among them every slack and electrical item in both modes at
SS, TT and FF, the clocks check, DRC, LVS and IR drop, and stands SIGNOFF OPEN only on the general mutant draw (25 of
30 against 26), whose pending row gives a `tool:` reason. Flat timing across the hierarchy meets setup and hold in
both modes at SS and FF, and the top's hold buffers are 9.05% of its cell area. Its thinnest margins are setup
+6.0 ps at SS against the partitions' views (+1.7 ps flat) and hold +2.1 ps at FF. Every open item stands in
`signoff/pending` with its figure: the mutant draw, the top's utilization, the lane's tree and split, the port
budgets, the fair-share partition's placed utilization, the reset simulation's RTL form and the top's detailed
route, which does not always converge.

The rebuild behind the candidate was not one uninterrupted `make signoff`. `rel-4` started from an empty `build/`
at 72cf4e2; its checkout moved to 2325508 and 5f3ee1d before any stage of the top after synthesis (the partitions'
inputs are the same files). Its first top routed clean on the widened guides at the partitions' edges, but showed
that the coupled slew estimate had left out M7's resistance; with that fixed (4889aec, `rel-4b`) the top failed
sign-off on one detoured clock trunk; with detoured clock nets guided straight and the last hold misses taken by the
capturing registers (fda0a74, `rel-4c`) the top was built once more from its global route and signed off as above.
No level was run with `--release`, since the top has an open item. The uninterrupted `make signoff` of the same
flow at commit 0438115 (`rel-5`) signed off both partitions again, but the top's detailed route stood at 65 to 84
violations from its tenth iteration on and was stopped after 25, so that rebuild did not reach the top's sign-off
(`runs/release_1_0.rst`). Every one of those violations was on one net, whose straight guide across the bands ran on
M6 through `u_lane3`. Commit ec660ff, the head's only flow change after fda0a74, guides such a net round the band's
obstruction and checks the guide file. From `rel-5`'s global route it routed the top with 0 violations in 7
iterations, and the flow's finish then read setup +3.6 ps at SS and hold +4.2 ps at FF (`top-final-12`,
`runs/eighth_pass.rst`), but that top was not signed off and the fix has not yet run in an uninterrupted `make signoff`, so the top's route
stays pending and no uninterrupted rebuild has yet reached every level's sign-off. The earlier rebuilds: `rel-1` (d234a80) stopped in the top's post-route stage,
`rel-2` (6a7cc17) ended with the top SIGNOFF FAIL on 5 slew pins, and `rel-3` (d5218cd) stopped in the top's
detailed route on one short at a partition's edge, which the widened guides removed (`runs/seventh_pass.rst`).

## Targets and measured results

Figures before routing use estimated wire parasitics, and timing that rests on the SRAM's typical-only view is an
estimate. Runs are listed in `runs/runs.rst`, and the third pass, which built the outline of the RTL freeze, is
recorded in `runs/third_pass.rst`, the fourth to seventh passes of the top in `runs/fourth_pass.rst` to
`runs/seventh_pass.rst`, the release rebuilds in `runs/release_1_0.rst`, and the cause and fix of `rel-5`'s
top route with the trials prepared for the partitions' next rebuild (the lane's tree and the third setting of the port
budgets) in `runs/eighth_pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Bench, all ten runs | BENCH PASS | 10 of 10 pass | fda0a74, `rel-4c` | closed |
| Throughput | 4.8 G decisions/s | 4.0 per cycle, 4.802 G/s | fda0a74, `rel-4c` (`+case=workload`) | closed |
| Descriptor to verdict | at most 14 cycles | 10 cycles | specification, every bench run | closed |
| Fair-share visibility | at most 10 cycles | 10 cycles | `+case=isolated` | closed |
| Coverage of lines and branches, top | 90% | pass (lines 100%, branches 99.2%) | fda0a74, `rel-4c` | closed |
| Mutants, general draw, top | 26 of 30 | 25 of 30; the survivors show no difference at the ports, and the command cannot set aside survivor 13 on this macro's pin names (`tool:`); the same five survivors with sign-off 1.6d in `top-signoff-10`, `mutants-9`, `rel-4c` and `mutants-10` | fda0a74, `rel-4c`; 2325508, `mutants-9`; 0438115, `mutants-10` (`runs/mutants.rst`) | open |
| Mutants, control logic, top | 14 of 20 | 20 of 20 | fda0a74, `rel-4c` | closed |
| Mutants, partitions' own draws | 26 of 30 | lane pass; fair-share pass | `lane-signoff-7`, `fairshare-signoff-3`, `rel-4` | closed |
| Early sign-off (SDC, constraints, exceptions, taps) | PARTIAL with no failure | every level passes its early checks | 6331f3b, `ci-13` (`runs/ci.rst`) | closed |
| Cells, whole block | about 117,000 placed | 4 x 18,307 + 50,719 + 4,466 = 128,413 placed, taps and macros left out (4 x 17,480 + 40,585 + 2,829 after synthesis) | `lane-place-6`, `fairshare-place-7`, `top-place-5` | closed |
| Die area, RTL-freeze outline | at most 39,500 um² | 140.40 x 280.80 um, 39,424 um² | ce6f584, `top-place-5` (`doc/floorplan.rst`) | closed |
| Utilization at floorplan, lane | 52% within half a point | 51.7% on 182 rows | `own-checks-4` (`runs/own_checks.rst`) | closed |
| Utilization at floorplan, fair-share | 58% within half a point | 58.5% on 221 rows | `own-checks-4` | closed |
| Utilization, top's own cells | 52% | 12.3%, set by the least columns, channels and strip | `own-checks-4` | open |
| Outline | twice as tall as wide | 140.40 x 280.80 um | `top-place-5`, `own-checks-4` | closed |
| Channels between partitions | at least 3.24 um, at most 12 um | 3.27 to 3.30 um | `own-checks-4` | closed |
| Placed utilization, floorplan check | at most 70% | lane 53.2%; fair-share 70.4% | `make check-floorplan-all` on `lane-place-6`, `fairshare-place-7` | open |
| SLVT share | at most 35% of cells | lane 19.7%, fair-share 21.9%, top 8.0%, chip 20.0%, final layouts | fda0a74, `rel-4c` | closed |
| Hold buffers, partitions and chip | under 10% of standard-cell area | lane 4.09%, fair-share 1.62%, chip 3.51%, counting every delay cell that the flow adds for hold | fda0a74, `rel-4c` (`runs/release_1_0.rst`) | closed |
| Hold buffers, top | under 10% of standard-cell area | 9.05% (828 cells, 83.3 of 920.6 um²), with the descriptor station's clock led inside the clock check's window; 13.08% before the lead on the corrected count (`rel-2`) | fda0a74, `rel-4c` (`runs/sixth_pass.rst`, `runs/release_1_0.rst`) | closed |
| Lane tree, pin to sinks | at most 250 ps | 256.9 ps at SS, flat; a trial tree with SLVT clock cells, not yet adopted, gives 252.8 ps for the lane alone against 294.7 ps for the built lane read the same way, near 215 ps flat | fda0a74, `rel-4c` (`runs/clock_report.txt`); trial `lane-tree-8` (`runs/eighth_pass.rst`) | open |
| Fair-share tree | within 25 ps of the lane's | 279.9 ps against 256.9 at SS (23.0 ps), 173.8 against 154.5 at FF | `rel-4c` | closed |
| Flat insertion and skew | at most 595 ps and 100 ps | 533.6 ps and 73.5 ps at SS, 316.1 ps and 48.3 ps at FF, over 10,328 sinks, the descriptor station's lead included | `rel-4c` | closed |
| Skew inside a partition, top's own | 40 ps, 30 ps | lane 51.0 ps at SS and 34.5 ps at FF (the macro write clocks early on purpose), fair-share 36.0 and 24.0 ps, top 61.8 and 48.3 ps, flat, of which up to 40 ps is the descriptor station's lead by design (`doc/specification.rst`, Clock tree); the lane's share is missed; the trial tree with the bank 3 gates delayed spreads 25.7 ps at SS alone, not yet adopted | `rel-4c`; trial `lane-tree-8` | open |
| Clock slew where the SDC limits it | 120 ps | at most 71.1 ps (top), 62.6 ps (lanes), 47.6 ps (fair-share), flat at SS | `rel-4c` | closed |
| Lane routed, extracted | setup and hold met, 0 DRC | 0 DRC, +35.1 ps at SS, hold +6.5 ps at FF (+32.5 and +6.4 ps in `lane-route-5`) | 72cf4e2, `rel-4` | closed |
| Lane full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from an empty `build/`; recorded; again in `rel-5` (+32.5 ps, +6.4 ps) | 72cf4e2, `rel-4`; 0438115, `rel-5`; d1e2c83, `lane-signoff-7` | closed |
| Fair-share routed, extracted | setup and hold met, 0 DRC | 0 DRC, +10.0 ps at SS, hold +5.5 ps at FF | 72cf4e2, `rel-4`; ce6f584, `fairshare-route-3` | closed |
| Fair-share full sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, from an empty `build/`; recorded; again in `rel-5` with the same figures | 72cf4e2, `rel-4`; 0438115, `rel-5`; ce6f584, `fairshare-signoff-3` | closed |
| Top routed, extracted | setup and hold met, 0 DRC | 0 DRC, +6.0 ps at SS, hold +2.1 ps at FF against the partitions' final views, after 105 cells on hold paths (34 of them station registers) were swapped for slower threshold twins in place | fda0a74, `rel-4c` (`runs/seventh_pass.rst`) | closed |
| Top full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, the die-area goal, the levels check, every slack and electrical item, the clocks check, LVS, DRC and IR drop among them; open only on the mutant draw, pending with a `tool:` reason; recorded | fda0a74, `rel-4c` (`runs/release_1_0.rst`) | open |
| Slew, top | 120 ps | no pin over, worst 112.6 ps at SS, with slew judged on M7 fully coupled, with its resistance, at global route; the rebuild's earlier tops had 3 pins (no M7 resistance in the estimate) and 1 pin (a detoured clock trunk) over | fda0a74, `rel-4c`; 4889aec, `rel-4b` | closed |
| Release 1.0 | `make signoff` from an empty `build/` with SIGNOFF PASS at every level | candidate fda0a74: lane and fair-share SIGNOFF PASS from an empty `build/`, top SIGNOFF OPEN on the `tool:` row; the rebuild was restarted twice for the top (`rel-4b`, `rel-4c`); the uninterrupted rebuild `rel-5` of the same flow signed off both partitions and was stopped in the top's detailed route, which did not converge (65 violations after 25 iterations, all on one net with a faulty straight guide); the fix ec660ff routed that top with 0 violations from its global route (`top-route-12`); not signed off, no `--release` run | fda0a74, `rel-4`, `rel-4c`; 0438115, `rel-5`; ec660ff, `top-route-12`; earlier `rel-1` to `rel-3` (`runs/release_1_0.rst`) | open |
| Static IR drop, top | 1.5% | 0.90% (6.27 mV at 62.6 mW), fed from 30 bumps | fda0a74, `rel-4c` | closed |
| Static IR drop, partitions | 0.5% | lane 0.18%, fair-share 0.04% | `rel-4`, `lane-signoff-7`, `fairshare-signoff-3` | closed |
| Flat timing, both modes, SS and FF | met | func: +1.7 ps setup and +18.6 ps hold at SS, hold +5.5 ps at FF; shift: +18.6 ps hold at SS, +5.5 ps at FF | fda0a74, `rel-4c` (`runs/release_1_0.rst`) | closed |
| Port budgets, checked and rebudgeted | two rounds | checked flat by interface on the final layouts; the top's side of several lane and fair-share interfaces takes more than its 40%, so a third setting is due, which rebuilds both partitions and is not made (27 rows in `rel-4c`); the drafted third setting leaves 6 rows on the same sessions, four interfaces that no split holds, and showed that the check reads outputs from the other side of the reference than the partitions' constraints | `flat-3` (`doc/specification.rst`, Port budgets), `rel-4c` (`runs/port_budgets_rel4c.txt`), `budgets-3` (`runs/eighth_pass.rst`) | open |
| Idle standard-cell power | at most 15% of full load | 10.3% (5.23 of 50.61 mW at TT, extracted parasitics, activity of the final netlists) | fda0a74, `rel-4c` | closed |
| Scan shift through every chain | every chain intact | 7 chains, 10,378 scan flops, pass on the final netlists | fda0a74, `rel-4c` | closed |
| Four-state reset simulation | no unknown at a port after reset | pass on the elaborated RTL and the final gate netlists | fda0a74, `rel-4c` (`runs/reset_x.rst`) | closed |

The size sets `NUM_CLASSES`, chosen after the first synthesis to bring the placed total nearest the plan's 117,000
cells (`runs/classes_5.rst`). One class costs about 1,760 cells in each lane and 7,500 in the fair-share partition
after synthesis (the mapped netlists at 8 and 6 classes: lane 22,222 and 18,704, fair-share 63,319 and 48,343), and
at 8 classes the fair-share netlist (63,319) was above the 57,000 that sign-off's size ratio allows. The two sizes
compare as follows:

| Classes | Placed cells, taps and macros left out | Against 117,000 | Source |
|---|---|---|---|
| 5 | 128,413 (4 x 18,307 + 50,719 + 4,466), measured | +11,413 (+9.8%) | `lane-place-6`, `fairshare-place-7`, `top-place-5` |
| 5 | about 125,000, estimated before the choice | +8,000 | `fairshare-place-5`, `lane-place-3` (`runs/classes_5.rst`) |
| 4 | about 107,000, estimated before the choice | -10,000 (-8.5%) | the same runs, less one class |
| 4 | about 110,400, the measured 5-class total less the same 18,000 cells a class | -6,600 (-5.6%) | `lane-place-6`, `fairshare-place-7`, `top-place-5` |

On the estimates made before the choice, 5 classes were nearer 117,000 (8,000 against 10,000 away). On the measured
placement, 4 classes would be nearer (about 6,600 to 10,000 away, against 11,413), because each lane placed 18,307
cells against the 17,750 of `lane-place-3` and the top 4,466, while the fair-share partition stayed near its
estimate (50,719 against 50,794). The RTL was frozen at 5 classes before this was measured, and
it stays at 5; this is listed as an open point. The top has about a third of its planned cells, so its own
utilization stays far below 52% inside an outline that the least columns, channels and strip fix.

## Using the repository

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the lane through placement, the early sign-off of all three levels, and the floorplan check with its planted fault. About 8 to 12 minutes on this machine (runs `ci-3` to `ci-13`). |
| `make bench` | The bench alone on the RTL, through `signoff run --only lock,design,bench`. |
| `make cases` | Regenerates `tests/cases/` from the reference model. |
| `make afd_lane-place`, `make afd_fairshare-place`, `make jabiru_afd-place` | One level through synthesis, floorplan, power grid and placement, a checkpoint per stage under `build/LEVEL/`. |
| `make all` | Every level through placement. |
| `make afd_lane-grt`, `make afd_fairshare-grt` | A partition's clock tree and global route. |
| `make afd_lane-gds`, `make afd_fairshare-gds`, `make LEVEL-views-final` | A partition's detailed route, fill, extraction and GDS, and its LEF and SS, TT and FF Liberty views. |
| `make jabiru_afd-grt`, `make jabiru_afd-handoff` | The top's clock tree and global route; its route, merged GDS and hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC). |
| `make own-checks` | The project's own checks on the final layouts: flat timing with the port-budget tables, flat clock tree and slew, utilization and channels, hold buffers, SLVT share, idle power, scan shift and the four-state reset simulation. |
| `make check-floorplan-all` | The floorplan check on both partitions' placed databases. |
| `make bump-sources` | Writes the top's bump sites from its grid as sign-off's power sources (`signoff/jabiru_afd.power.toml`). |
| `make pin-table`, `make route-picture` | Write the top's pin table by edge for the integration notes (`doc/pin_table.inc`) and draw the routed top for this page (`doc/jabiru_afd_route.png`), both committed. |
| `make signoff` | Every level to GDS, the full `signoff run --record` of each level, then the own checks. The partitions build side by side at 7 and 8 threads, each partition's sign-off starts once its views are written, and the top's sign-off runs beside the own checks; each level's stages keep the thread count its results were made with. |

`build/` is empty in a fresh checkout, and every result is rebuilt from committed files. The top is built against the
partitions' final views, so `make jabiru_afd-handoff` first routes both partitions. The top's DRC runs on a fifth of
its 10 um windows (87 of 435, `top-signoff-7`) by the sign-off command's own rule.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, the arithmetic, the clocking and the verification plan.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/floorplan.rst`: the top's outline, bands, columns and channels, derived from the placed partitions.
- `doc/integration.rst`: what the block expects from the chip.
- `doc/design_review.rst`: the plan review findings and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.
