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

The routed top of run `rel-10b` (commit 953dd5e, the top rebuilt by `make signoff` on the partitions of the
rebuild `rel-10`, drawn by `make route-picture`), with the partitions as their abstracts under
the M7 to M9 supply grid.

**Status: release 1.0 is commit 9a83b1a (run `rel-8`), not signed off.** `NUM_CLASSES` is 5 and the die is 140.40 x
280.80 um (39,424 um², against the outline's goal of 39,500). Every level is routed to GDS with no DRC violation,
and the top's GDS holds the partitions' layouts.

The eighth rebuild, `rel-8`, ran `make signoff` from an empty `build/` at 9a83b1a in one uninterrupted run of 4 h
16 min with no manual step (`runs/release_1_0.rst`). Both partitions sign off: the lane with SIGNOFF PASS on 27
checks, and the fair-share partition with SIGNOFF PASS on 26, after the slew-repair stage split the one net whose
SLVT driver missed the slew limit and routed the partition again. The top is SIGNOFF OPEN with 28 checks passing:
only the general mutant draw is open, on its `tool:` row (25 of 30 against 26). Flat timing meets setup and hold
in both modes at SS and FF, and every clock limit is met flat (insertion 526.2 ps and skew 61.0 ps at SS).

The own checks of `rel-8` left these misses, each then in `signoff/pending` with its figure: the top's hold buffers at
12.09% against 10%, the top's utilization (12.3%), 6 port-budget rows on the top's side, the top's own sinks' share
of the skew (34.7 ps at SS against 30, counted against their schedule by the check added in 8c84cdc, run on
`rel-8`'s layouts as `clock-split-1`), the fair-share partition's placed utilization, and the reset simulation's RTL
form. No level was run with `--release`, since the top's mutant draw is open. The top's hold buffers and its skew
share are met at the head (run `rel-10b` below).

**After release 1.0 (head).** Release 1.0 has a fault in the APB reset of the register handshake: an access in
progress when `presetn` fell could complete OKAY with read data 0, or lose the error of a core reset, because the
`clk` half of the handshake entered the reset before the slave. Commit c43b75b mends it in the RTL: the `clk` half
takes the APB reset from the slave's synchronized reset, so it enters and leaves the reset after the slave (the
specification, Register block; the interface specification, APB reset). The bench's `apb_reset` case now ends with
a sweep of `presetn` falling in 1 ns steps across a read of ID that the master holds, alone and with `rst_n` low
from the same instant; it failed with 35 APB errors before the mend and passes after it (`runs/thirteenth_pass.rst`).
The other commits after 9a83b1a change the top's flow: 19bab93 and d6de45d (`runs/tenth_pass.rst`) stand the middle
clock trunks clear of the M7 straps, read the constraints again after each global route, balance the routed top's
clock branches by threshold flavour and repair extracted slew by faster driver twins, all in place. d9ae0a7
(`runs/eleventh_pass.rst`) repairs the top's side of the port budgets after routing, on flat timing sessions, by
threshold swaps in place. 09ef2d3 (`runs/twelfth_pass.rst`) moves the root gates' enable logic to the root with its
registers, 1a49963 raises the budget repair's reach to 40 ps, and 953dd5e (`runs/thirteenth_pass.rst`) lets it swap
an output path's capturing register for its faster twin.

Run `rel-10` is `make signoff` from an empty `build/` on a new machine, at c43b75b, run as two makes in one build:
the partitions' views first (at e0488ab, which differs from c43b75b in none of their inputs), then `make signoff`,
which built the top from synthesis and ran every sign-off and own check. Its top was redone from the post-route
stage at 953dd5e in the same build (`rel-10b`). In `rel-10b` both partitions are SIGNOFF PASS and the top is SIGNOFF
OPEN with 28 checks passing, only the mutant draw's `tool:` row open; the top signs off by +4.95 ps of setup at SS
and +0.77 ps of hold at FF. Flat timing meets setup and hold in both modes at SS and FF (func setup +1.5 ps at SS),
and every share of the skew is met. The own checks miss, each in `signoff/pending`: one port-budget row, the lanes'
`busy` setup on the top's side (-37.3 ps at `u_lane0`, whose net global route takes round lane 3 by the west
column), and the top's utilization (12.3%); the fair-share partition's placed utilization (70.4%) and the reset
simulation's RTL form stay listed. No level was run with `--release`. `rel-10` is not one uninterrupted run, so no
new release is named; release 1.0 stays 9a83b1a, with the APB reset fault above.

## Targets and measured results

Figures before routing use estimated wire parasitics, and timing that rests on the SRAM's typical-only view is an
estimate. Runs are listed in `runs/runs.rst`, and the third pass, which built the outline of the RTL freeze, is
recorded in `runs/third_pass.rst`, the fourth to seventh passes of the top in `runs/fourth_pass.rst` to
`runs/seventh_pass.rst`, the release rebuilds in `runs/release_1_0.rst`, and the cause and fix of `rel-5`'s
top route with the trials prepared for the partitions' next rebuild (the lane's tree and the third setting of the port
budgets) in `runs/eighth_pass.rst`, and their trial build on the branch `partitions-2` in `runs/ninth_pass.rst`, the top's hold-buffer and skew fixes with their trials on `rel-8`'s partitions in `runs/tenth_pass.rst`, the
post-route budget repair in `runs/eleventh_pass.rst`, the rebuild `rel-9` with the move of the root gates'
enable logic in `runs/twelfth_pass.rst`, and the APB reset mend with the rebuild `rel-10` in
`runs/thirteenth_pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Bench, all ten runs | BENCH PASS | 10 of 10 pass, the `apb_reset` case with the sweep of `presetn` across a held read (it failed before the mend with 35 APB errors, `runs/thirteenth_pass.rst`) | 86bc3ad, `bench-final-1` (gatesim on `rel-10b`'s netlists); 953dd5e, `rel-10b`; c43b75b, `ci-28` | closed |
| Throughput | 4.8 G decisions/s | 4.0 per cycle, 4.802 G/s | 9a83b1a, `rel-8` (`+case=workload`) | closed |
| Descriptor to verdict | at most 14 cycles | 10 cycles | specification, every bench run | closed |
| Fair-share visibility | at most 10 cycles | 10 cycles | `+case=isolated` | closed |
| Coverage of lines and branches, top | 90% | lines 100%, branches 99.2% | 953dd5e, `rel-10b`; 9a83b1a, `rel-8` | closed |
| Mutants, general draw, top | 26 of 30 | 25 of 30; the survivors show no difference at the ports, and the command cannot set aside survivor 13 on this macro's pin names (`tool:`); the same five survivors with sign-off 1.6d in `top-signoff-10`, `mutants-9`, `rel-4c`, `mutants-10`, `rel-6b`, `rel-7`, `rel-8`, `t2`, `t3`, `t4`, `rel-9-top3`, `ci-28`, `rel-10` and `rel-10b`, 25 of 30 in `rel-9` and `rel-9-top2` | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` (`runs/mutants.rst`) | open |
| Mutants, control logic, top | 14 of 20 | 20 of 20 | 953dd5e, `rel-10b`; 9a83b1a, `rel-8` | closed |
| Mutants, partitions' own draws | 26 of 30 | lane pass; fair-share pass | d779f90, `rel-6`; `rel-4` | closed |
| Early sign-off (SDC, constraints, exceptions, taps) | PARTIAL with no failure | every level passes its early checks | c43b75b, `ci-28`; be035e0, `ci-26` (`runs/ci.rst`) | closed |
| Cells, whole block | about 117,000 placed | 4 x 18,307 + 50,719 + 4,466 = 128,413 placed, taps and macros left out (4 x 17,480 + 40,585 + 2,829 after synthesis) | `lane-place-6`, `fairshare-place-7`, `top-place-5` | closed |
| Die area, RTL-freeze outline | at most 39,500 um² | 140.40 x 280.80 um, 39,424 um² | ce6f584, `top-place-5` (`doc/floorplan.rst`) | closed |
| Utilization at floorplan, lane | 52% within half a point | 51.7% on 182 rows | `own-checks-4` (`runs/own_checks.rst`); 9a83b1a, `rel-8` | closed |
| Utilization at floorplan, fair-share | 58% within half a point | 58.5% on 221 rows | `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Utilization, top's own cells | 52% | 12.3%, set by the least columns, channels and strip | `own-checks-4`; 9a83b1a, `rel-8` | open |
| Outline | twice as tall as wide | 140.40 x 280.80 um | `top-place-5`, `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Channels between partitions | at least 3.24 um, at most 12 um | 3.27 to 3.30 um | `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Placed utilization, floorplan check | at most 70% | lane 53.2%; fair-share 70.4% | `make check-floorplan-all` on `lane-place-6`, `fairshare-place-7` | open |
| SLVT share | at most 35% of cells | lane 22.0%, fair-share 21.0%, top 8.3%, chip 21.0%, final layouts, with both partitions' clock trees in SLVT (`rel-9-top3`: top 6.8%, chip 20.9%) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` | closed |
| Hold buffers, partitions and chip | under 10% of standard-cell area | lane 3.82%, fair-share 1.63%, chip 3.33%, counting every delay cell that the flow adds for hold (`rel-8`: chip 3.54%) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` (`runs/release_1_0.rst`) | closed |
| Hold buffers, top | under 10% of standard-cell area | 8.40% (794 cells, 80.5 of 958.6 um²); `rel-9-top3` 8.42%, `t4` 8.63%; release 1.0 had 12.09% (1,147 cells), from a clock trunk sent round a band by the first global route and a port reference chosen on placement estimates, both fixed in 19bab93 and d6de45d | 953dd5e, `rel-10b` (`runs/thirteenth_pass.rst`); 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` (`runs/tenth_pass.rst`) | closed |
| Lane tree, pin to sinks | at most 250 ps | 199.2 ps at SS and 130.9 ps at FF, flat, with SLVT clock cells | 953dd5e, `rel-10b` (`runs/clock_report.txt`); 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` | closed |
| Fair-share tree | within 25 ps of the lane's | 178.6 ps against 199.2 at SS (20.6 ps before), 118.4 against 130.9 at FF | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` | closed |
| Flat insertion and skew | at most 595 ps and 100 ps | 541.7 ps and 67.2 ps at SS, 324.4 ps and 52.1 ps at FF, over 10,328 sinks, the descriptor station's lead included (`rel-9-top3`: 531.0 / 61.1 and 322.0 / 50.7 ps) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` | closed |
| Skew split: inside a partition, between partitions, the top's own sinks | 40, 30 and 30 ps, the top's sinks against their scheduled arrival | lanes 28.8 and 24.1 ps at SS and FF, fair-share 27.6 and 21.9 ps, between partitions 13.7 and 11.5 ps, the top 19.5 and 25.3 ps (58.3 and 48.3 ps as they arrive); `rel-9-top3` missed the top's share at FF (30.0 ps), `t4` met every share; release 1.0 missed the top's share (34.7 and 31.0 ps, `clock-split-1`) | 953dd5e, `rel-10b` (`runs/clock_report.txt`); 1a49963, `rel-9-top3` (`runs/twelfth_pass.rst`) | closed |
| Clock slew where the SDC limits it | 120 ps | at most 97.9 ps (top), 65.6 ps (lanes), 40.5 ps (fair-share), flat at SS (`rel-9-top3`: 94.5 ps at the top) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` | closed |
| Lane routed, extracted | setup and hold met, 0 DRC | 0 DRC, +24.7 ps at SS, hold +6.1 ps at FF (`rel-8`: +25.6 and +6.4 ps) | e0488ab, `rel-10`; 2fb1dff, `rel-9`; 9a83b1a, `rel-8` | closed |
| Lane full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from an empty `build/` (`rel-10`, run again in `rel-10b`; `rel-9`, resumed after two stops); also in `rel-8`, uninterrupted, and `rel-4` to `rel-7` | 953dd5e, `rel-10b`; c43b75b, `rel-10`; 9a83b1a, `rel-8` | closed |
| Fair-share routed, extracted | setup and hold met, 0 DRC, slew at most 120 ps | 0 DRC, +3.9 ps at SS, hold +5.5 ps at FF, no slew pin over, after the slew-repair stage split one net and routed the partition again | e0488ab, `rel-10`; 8b511cb, `rel-9`; 9a83b1a, `rel-8` | closed |
| Fair-share full sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, from an empty `build/` with the slew-repair stage (`rel-10`, run again in `rel-10b`; `rel-9`; `rel-8` uninterrupted); SIGNOFF FAIL on slew alone without the stage (`rel-7`) | 953dd5e, `rel-10b`; c43b75b, `rel-10`; 9a83b1a, `rel-8`; 834d48f, `rel-7` | closed |
| Top routed, extracted | setup and hold met, 0 DRC | 0 DRC, +4.95 ps at SS, hold +0.77 ps at FF against the partitions' final views, after 445 hold swaps, 26 clock-balance swaps, 1 slew swap and 37 port-budget swaps to threshold twins in place (two of them the enable registers of lanes 0 and 1); `rel-10` before the register swaps: +0.09 ps at SS; `rel-9-top3`: +21.5 and +0.02 ps | 953dd5e, `rel-10b` (`runs/thirteenth_pass.rst`); c43b75b, `rel-10`; 1a49963, `rel-9-top3` | closed on `rel-10b`; margins 0.77 ps of hold and 4.95 ps of setup |
| Top full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, every slack and electrical item, the clocks check, crossings, equivalence, LVS, DRC and IR drop among them; only the general mutant draw is open, on its `tool:` row; the same in `rel-10`, `rel-9-top3`, `rel-9-top2`, `t4` and `rel-8`; SIGNOFF FAIL in `rel-9` (one hold endpoint, -0.26 ps) | 953dd5e, `rel-10b`; c43b75b, `rel-10`; 1a49963, `rel-9-top3` | open |
| Slew, top | 120 ps | no pin over, with slew judged on M7 fully coupled, with its resistance, at global route; the electrical item of sign-off passes | 9a83b1a, `rel-8` | closed |
| Release 1.0 | `make signoff` from an empty `build/` with SIGNOFF PASS at every level | `rel-8` (9a83b1a): one uninterrupted run of 4 h 16 min reached every level's sign-off and every own check; SIGNOFF PASS, PASS and OPEN (the `tool:` row only); named release 1.0, not signed off, no `--release` run; it carries the APB reset fault mended at c43b75b. At the head, `rel-10` from an empty `build/` as two makes in one build, its top redone at 953dd5e (`rel-10b`): PASS, PASS and OPEN | 9a83b1a, `rel-8`; 953dd5e, `rel-10b` (`runs/release_1_0.rst`, `runs/thirteenth_pass.rst`) | open |
| Static IR drop, top | 1.5% | 0.98% (6.85 mV at 63.1 mW), fed from 30 bumps (`rel-9-top3`: 1.05%) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` | closed |
| Static IR drop, partitions | 0.5% | lane 0.18%, fair-share 0.05% | 953dd5e, `rel-10b`; 9a83b1a, `rel-8` | closed |
| Flat timing, both modes, SS and FF | met | func: +1.5 ps setup and +23.7 ps hold at SS, hold +5.5 ps at FF; shift: +23.7 ps hold at SS, +5.5 ps at FF; `rel-10` missed func setup by 3.3 ps on lane 0's `busy` path before its enable register took SLVT; `rel-9-top3` +10.5 ps | 953dd5e, `rel-10b`; c43b75b, `rel-10`; 1a49963, `rel-9-top3` | closed |
| Port budgets, checked and rebudgeted | two rounds | checked flat by interface on the final layouts; one row broken on the top's side, the lanes' `busy` setup (-37.3 ps, outside 445.5 against 408.2 at `u_lane0`; `u_lane1` 427.0), whose nets global route takes round lane 3 by the west column (`runs/thirteenth_pass.rst`); the `desc_*` hold row that `rel-9-top3` broke (-3.3 ps) passes (outside -10.0 against -11.0); release 1.0 broke 6 rows and `t2` 7 | 953dd5e, `rel-10b` (`runs/port_budgets_rel10.txt`); 1a49963, `rel-9-top3` (`runs/port_budgets_rel9.txt`); 9a83b1a, `rel-8` (`runs/port_budgets_rel8.txt`) | open |
| Idle standard-cell power | at most 15% of full load | 10.5% (5.52 of 52.75 mW at TT, extracted parasitics, activity of the final netlists) | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` | closed |
| Scan shift through every chain | every chain intact | 7 chains, 10,378 scan flops, pass on the final netlists | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` | closed |
| Four-state reset simulation | no unknown at a port after reset | pass on the elaborated RTL and the final gate netlists | 953dd5e, `rel-10b`; 1a49963, `rel-9-top3` (`runs/reset_x.rst`) | closed |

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
