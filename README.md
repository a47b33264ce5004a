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

The routed top of run `rel-9-top3` (commit 1a49963, the top rebuilt by `make signoff` on the partitions of the
rebuild `rel-9`, drawn by `make route-picture`), with the partitions as their abstracts under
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
form. No level was run with `--release`, since the top's mutant draw is open. The top's hold buffers are met in runs
`t4` and `rel-9-top3` below; its skew share was met in `t4` and is missed again at FF in `rel-9-top3`.

**After release 1.0 (head).** The commits after 9a83b1a change the top's flow only. 19bab93 and d6de45d
(`runs/tenth_pass.rst`) stand the middle clock trunks clear of the M7 straps, read the constraints again after each
global route so that the port reference is chosen on the parasitics being timed, as sign-off chooses it, and
balance the routed top's clock branches by threshold flavour and repair extracted slew by faster driver twins, all in
place. d9ae0a7 (`runs/eleventh_pass.rst`) repairs the top's side of the port budgets after routing: the post-route
stage runs the flat timing sessions on the routed top, reads each partition pin's share, and swaps the cells of a
short pin's top-side path for faster or slower twins in place. 09ef2d3 (`runs/twelfth_pass.rst`) moves the root
gates' enable logic to the root with its registers in the clock tree stage, which takes the fair-share response's
detour north out of the `fs_rsp_*` setup path, and 1a49963 raises the post-route budget repair's reach to 40 ps.

Run `rel-9` is `make signoff` from an empty `build/`, started at 2fb1dff and started again in the same clone and
build after each of two stops, at later commits that changed no finished stage's inputs. It is the first build of
every level from an empty `build/` with the flow of d9ae0a7: both partitions sign off (SIGNOFF PASS), and the top
failed sign-off by 0.26 ps of hold at FF on one descriptor input, since the lanes' detailed route does not repeat
and, on `rel-9`'s lanes, the top's post-route stage, which makes no new cell, had no slower twin left for it. `make
signoff` in the same build at 09ef2d3 (`rel-9-top2`) and at 1a49963 (`rel-9-top3`) redid only the top's later stages
and ran every sign-off and own check again. In `rel-9-top3` both partitions are SIGNOFF PASS and the top is SIGNOFF
OPEN with 28 checks passing, only the mutant draw's `tool:` row open; flat timing meets setup and hold in both modes
at SS and FF, and the `fs_rsp_*` budget row that stayed broken through `t4` passes. The own checks miss three items,
each in `signoff/pending`: the lanes' `desc_*` hold budget on the top's side (-3.3 ps in both modes), the top's own
sinks' share of the skew at FF (30.0 ps against 30), and the top's utilization (12.3%); the fair-share partition's
placed utilization (70.4%) and the reset simulation's RTL form stay listed. The top's hold at FF signs off by
+0.02 ps. No level was run with `--release`. `rel-9` is not one uninterrupted run, so release 1.0 stays 9a83b1a.

## Targets and measured results

Figures before routing use estimated wire parasitics, and timing that rests on the SRAM's typical-only view is an
estimate. Runs are listed in `runs/runs.rst`, and the third pass, which built the outline of the RTL freeze, is
recorded in `runs/third_pass.rst`, the fourth to seventh passes of the top in `runs/fourth_pass.rst` to
`runs/seventh_pass.rst`, the release rebuilds in `runs/release_1_0.rst`, and the cause and fix of `rel-5`'s
top route with the trials prepared for the partitions' next rebuild (the lane's tree and the third setting of the port
budgets) in `runs/eighth_pass.rst`, and their trial build on the branch `partitions-2` in `runs/ninth_pass.rst`, the top's hold-buffer and skew fixes with their trials on `rel-8`'s partitions in `runs/tenth_pass.rst`, the
post-route budget repair in `runs/eleventh_pass.rst`, and the rebuild `rel-9` with the move of the root gates'
enable logic in `runs/twelfth_pass.rst`.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Bench, all ten runs | BENCH PASS | 10 of 10 pass | 9a83b1a, `rel-8` | closed |
| Throughput | 4.8 G decisions/s | 4.0 per cycle, 4.802 G/s | 9a83b1a, `rel-8` (`+case=workload`) | closed |
| Descriptor to verdict | at most 14 cycles | 10 cycles | specification, every bench run | closed |
| Fair-share visibility | at most 10 cycles | 10 cycles | `+case=isolated` | closed |
| Coverage of lines and branches, top | 90% | lines 100%, branches 99.2% | 9a83b1a, `rel-8` | closed |
| Mutants, general draw, top | 26 of 30 | 25 of 30; the survivors show no difference at the ports, and the command cannot set aside survivor 13 on this macro's pin names (`tool:`); the same five survivors with sign-off 1.6d in `top-signoff-10`, `mutants-9`, `rel-4c`, `mutants-10`, `rel-6b`, `rel-7`, `rel-8`, `t2`, `t3`, `t4` and `rel-9-top3`, 25 of 30 in `rel-9` and `rel-9-top2` | 1a49963, `rel-9-top3`; 0e81de1, `t4`; 9a83b1a, `rel-8` (`runs/mutants.rst`) | open |
| Mutants, control logic, top | 14 of 20 | 20 of 20 | 9a83b1a, `rel-8` | closed |
| Mutants, partitions' own draws | 26 of 30 | lane pass; fair-share pass | d779f90, `rel-6`; `rel-4` | closed |
| Early sign-off (SDC, constraints, exceptions, taps) | PARTIAL with no failure | every level passes its early checks | be035e0, `ci-26`; d9ae0a7, `ci-25` (`runs/ci.rst`) | closed |
| Cells, whole block | about 117,000 placed | 4 x 18,307 + 50,719 + 4,466 = 128,413 placed, taps and macros left out (4 x 17,480 + 40,585 + 2,829 after synthesis) | `lane-place-6`, `fairshare-place-7`, `top-place-5` | closed |
| Die area, RTL-freeze outline | at most 39,500 um² | 140.40 x 280.80 um, 39,424 um² | ce6f584, `top-place-5` (`doc/floorplan.rst`) | closed |
| Utilization at floorplan, lane | 52% within half a point | 51.7% on 182 rows | `own-checks-4` (`runs/own_checks.rst`); 9a83b1a, `rel-8` | closed |
| Utilization at floorplan, fair-share | 58% within half a point | 58.5% on 221 rows | `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Utilization, top's own cells | 52% | 12.3%, set by the least columns, channels and strip | `own-checks-4`; 9a83b1a, `rel-8` | open |
| Outline | twice as tall as wide | 140.40 x 280.80 um | `top-place-5`, `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Channels between partitions | at least 3.24 um, at most 12 um | 3.27 to 3.30 um | `own-checks-4`; 9a83b1a, `rel-8` | closed |
| Placed utilization, floorplan check | at most 70% | lane 53.2%; fair-share 70.4% | `make check-floorplan-all` on `lane-place-6`, `fairshare-place-7` | open |
| SLVT share | at most 35% of cells | lane 22.0%, fair-share 21.0%, top 6.8%, chip 20.9%, final layouts, with both partitions' clock trees in SLVT (`t4`: top 7.1%, chip 21.0%) | 1a49963, `rel-9-top3`; 0e81de1, `t4`; 9a83b1a, `rel-8` | closed |
| Hold buffers, partitions and chip | under 10% of standard-cell area | lane 3.82%, fair-share 1.63%, chip 3.32%, counting every delay cell that the flow adds for hold (`rel-8`: chip 3.54%) | 1a49963, `rel-9-top3`; 0e81de1, `t4`; 9a83b1a, `rel-8` (`runs/release_1_0.rst`) | closed |
| Hold buffers, top | under 10% of standard-cell area | 8.42% (777 cells, 79.1 of 939.2 um²); `t4` 8.63%; release 1.0 had 12.09% (1,147 cells), from a clock trunk sent round a band by the first global route and a port reference chosen on placement estimates, both fixed in 19bab93 and d6de45d | 1a49963, `rel-9-top3` (`runs/twelfth_pass.rst`); 0e81de1, `t4`; 9a83b1a, `rel-8` (`runs/tenth_pass.rst`) | closed |
| Lane tree, pin to sinks | at most 250 ps | 199.2 ps at SS and 130.9 ps at FF, flat, with SLVT clock cells | 1a49963, `rel-9-top3` (`runs/clock_report.txt`); 0e81de1, `t4`; 9a83b1a, `rel-8` | closed |
| Fair-share tree | within 25 ps of the lane's | 178.7 ps against 199.2 at SS (20.5 ps before), 118.5 against 130.9 at FF | 1a49963, `rel-9-top3`; 0e81de1, `t4` | closed |
| Flat insertion and skew | at most 595 ps and 100 ps | 531.0 ps and 61.1 ps at SS, 322.0 ps and 50.7 ps at FF, over 10,328 sinks, the descriptor station's lead included (`t4`: 524.4 / 53.5 and 319.6 / 44.5 ps) | 1a49963, `rel-9-top3`; 0e81de1, `t4`; 9a83b1a, `rel-8` | closed |
| Skew split: inside a partition, between partitions, the top's own sinks | 40, 30 and 30 ps, the top's sinks against their scheduled arrival | lanes 28.8 and 24.1 ps at SS and FF, fair-share 27.6 and 21.9 ps, between partitions 13.9 and 6.3 ps, the top 20.5 ps at SS and 30.0 ps at FF (55.8 and 49.1 ps as they arrive, the west_4 branch 14 ps later than its schedule), a miss at FF; `t4` met every share (the top 20.0 and 23.7 ps); release 1.0 missed the top's share (34.7 and 31.0 ps, `clock-split-1`) | 1a49963, `rel-9-top3`; 0e81de1, `t4` (`runs/clock_report.txt`, `runs/twelfth_pass.rst`) | open |
| Clock slew where the SDC limits it | 120 ps | at most 94.5 ps (top), 65.6 ps (lanes), 40.5 ps (fair-share), flat at SS (`t4`: 85.0 ps at the top) | 1a49963, `rel-9-top3`; 0e81de1, `t4` | closed |
| Lane routed, extracted | setup and hold met, 0 DRC | 0 DRC, +24.6 ps at SS, hold +6.1 ps at FF (`rel-8`: +25.6 and +6.4 ps) | 2fb1dff, `rel-9`; 9a83b1a, `rel-8` | closed |
| Lane full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from an empty `build/` (`rel-9`, resumed after two stops; run again in `rel-9-top2` and `rel-9-top3`); also in `rel-8`, uninterrupted, and `rel-4` to `rel-7` | 1a49963, `rel-9-top3`; 2fb1dff, `rel-9`; 9a83b1a, `rel-8` | closed |
| Fair-share routed, extracted | setup and hold met, 0 DRC, slew at most 120 ps | 0 DRC, +3.9 ps at SS, hold +5.5 ps at FF, no slew pin over, after the slew-repair stage split one net and routed the partition again | 8b511cb, `rel-9`; 9a83b1a, `rel-8`; f743d03, `rel-7b` | closed |
| Fair-share full sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, from an empty `build/` with the slew-repair stage (`rel-9`; run again in `rel-9-top2` and `rel-9-top3`; `rel-8` uninterrupted); SIGNOFF FAIL on slew alone without the stage (`rel-7`) | 1a49963, `rel-9-top3`; 9a83b1a, `rel-8`; 834d48f, `rel-7` | closed |
| Top routed, extracted | setup and hold met, 0 DRC | 0 DRC, +21.5 ps at SS, hold +0.02 ps at FF against the partitions' final views, after 304 hold swaps, 22 clock-balance swaps, 2 slew swaps and 149 port-budget swaps to threshold twins in place; on the same partitions before the enable logic moved (`rel-9`, 7053201) hold was -0.26 ps at FF; `t4`: +40.5 and +6.1 ps | 1a49963, `rel-9-top3` (`runs/twelfth_pass.rst`); 0e81de1, `t4` (`runs/eleventh_pass.rst`) | closed on `rel-9-top3`; hold margin 0.02 ps |
| Top full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, every slack and electrical item, the clocks check, LVS, DRC and IR drop among them; only the general mutant draw is open, on its `tool:` row; the same in `rel-9-top2`, `t4`, `rel-8`, `t2` and `t3`; SIGNOFF FAIL in `rel-9` (one hold endpoint, -0.26 ps) | 1a49963, `rel-9-top3`; 7053201, `rel-9`; 0e81de1, `t4` | open |
| Slew, top | 120 ps | no pin over, with slew judged on M7 fully coupled, with its resistance, at global route; the electrical item of sign-off passes | 9a83b1a, `rel-8` | closed |
| Release 1.0 | `make signoff` from an empty `build/` with SIGNOFF PASS at every level | `rel-8` (9a83b1a): one uninterrupted run of 4 h 16 min reached every level's sign-off and every own check; SIGNOFF PASS, PASS and OPEN (the `tool:` row only); named release 1.0, not signed off, no `--release` run. At the head, `rel-9` from an empty `build/` in five starts, its top rebuilt at 09ef2d3 and 1a49963: PASS, PASS and OPEN | 9a83b1a, `rel-8`; 1a49963, `rel-9-top3` (`runs/release_1_0.rst`, `runs/twelfth_pass.rst`) | open |
| Static IR drop, top | 1.5% | 1.05% (7.34 mV at 63.0 mW), fed from 30 bumps (`t4`: 1.19%) | 1a49963, `rel-9-top3`; 0e81de1, `t4` | closed |
| Static IR drop, partitions | 0.5% | lane 0.18%, fair-share 0.05% | 1a49963, `rel-9-top3`; 9a83b1a, `rel-8` | closed |
| Flat timing, both modes, SS and FF | met | func: +10.5 ps setup and +23.7 ps hold at SS, hold +5.5 ps at FF; shift: +23.7 ps hold at SS, +5.5 ps at FF; the same in `t4` and `rel-8`; `rel-9` missed func setup by 1.3 ps before the enable logic moved | 1a49963, `rel-9-top3`; 0e81de1, `t4`; 9a83b1a, `rel-8` | closed |
| Port budgets, checked and rebudgeted | two rounds | checked flat by interface on the final layouts; one row broken on the top's side, the lanes' `desc_*` hold in both modes (-3.3 ps, outside -14.3 against -11.0 at `u_lane2/desc_data[64]`), which passed on `rel-8`'s lanes in `t4` (+1.1 ps); the `fs_rsp_*` setup row that `t4` broke (-78.6 ps) has 63.0 ps to spare since the enable logic moved (09ef2d3); release 1.0 broke 6 rows and `t2` 7 | 1a49963, `rel-9-top3` (`runs/port_budgets_rel9.txt`); 0e81de1, `t4` (`runs/port_budgets_t4.txt`); 9a83b1a, `rel-8` (`runs/port_budgets_rel8.txt`) | open |
| Idle standard-cell power | at most 15% of full load | 10.3% (5.43 of 52.64 mW at TT, extracted parasitics, activity of the final netlists) | 1a49963, `rel-9-top3`; 0e81de1, `t4` | closed |
| Scan shift through every chain | every chain intact | 7 chains, 10,378 scan flops, pass on the final netlists | 1a49963, `rel-9-top3`; 0e81de1, `t4` | closed |
| Four-state reset simulation | no unknown at a port after reset | pass on the elaborated RTL and the final gate netlists | 1a49963, `rel-9-top3` (`runs/reset_x.rst`); 0e81de1, `t4` | closed |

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
