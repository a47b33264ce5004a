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

The routed top of run `rel-14` (commit d7dbbc2, the top rebuilt by `make signoff` in the build of the rebuild
`rel-11`, drawn by `make route-picture`), with the partitions as their abstracts under the M7 to M9 supply grid.

**Status: release 1.1 is commit d7dbbc2 (run `rel-14`), not signed off.** The hand-off views, the route picture,
the clock report, the port-budget tables and `runs/signoff.csv` come from `rel-14`'s layouts. `NUM_CLASSES` is 5
and the die is 140.40 x 280.80 um (39,424 um², against the outline's goal of 39,500). Every level is routed to GDS
with no DRC violation, and the top's GDS holds the partitions' layouts.

The partitions of release 1.1 come from the rebuild `rel-11`: `make signoff` from an empty `build/` in a fresh clone
at a06ff56, in one uninterrupted run with no manual step. No partition input changes from a06ff56 to d7dbbc2. The
top was then rebuilt in the same build by `make signoff` at three commits, each redoing only the stages whose inputs
changed: its power grid, placement and clock tree at 277df0f (whose inputs to those stages are those of d7dbbc2),
its global and detailed route at 5660b08 (run `rel-12`), and its post-route stage, finish, hand-off and every
sign-off and own check at d7dbbc2 (run `rel-14`); `runs/fourteenth_pass.rst` records each. So release 1.1 is not one
uninterrupted run from an empty `build/` at its commit; that run was not made.

In `rel-14` both partitions sign off with SIGNOFF PASS (the lane on 27 checks, the fair-share partition on 26). The
top is SIGNOFF OPEN with 28 checks passing: only the general mutant draw is open, on its `tool:` row (25 of 30
against 26). The top signs off by +44.2 ps of setup at SS and +3.2 ps of hold at FF. Flat timing meets setup
and hold in both modes at SS and FF, and every port-budget row and every share of the skew is met. The own checks
miss the top's utilization (12.3%); the fair-share partition's placed utilization (70.4%) and the reset
simulation's RTL form stay listed. Each is in `signoff/pending`. No level was run with `--release`, since the top's
mutant draw is open.

Release 1.0 (commit 9a83b1a, run `rel-8`, `runs/release_1_0.rst`) is superseded: it lacks the mend of the APB reset
of the register handshake (the specification, Register block; the interface specification, APB reset). No ECO
script or patch stands in the tree: every change since is in the RTL or the flow and is rebuilt by `make signoff`.

## Targets and measured results

Figures before routing use estimated wire parasitics, and timing that rests on the SRAM's typical-only view is an
estimate. Runs are listed in `runs/runs.rst`, with a record of each pass in `runs/` (the third pass, which built the
outline of the RTL freeze, in `runs/third_pass.rst`; release 1.0 in `runs/release_1_0.rst`; release 1.1 in
`runs/fourteenth_pass.rst`). Figures without another run named come from `rel-14` at d7dbbc2, whose partitions
are those of `rel-11` at a06ff56.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Bench, all ten runs | BENCH PASS | 10 of 10 pass, the `apb_reset` case with the sweep of `presetn` across a held read | d7dbbc2, `rel-14` (RTL and gatesim on the final netlists) | closed |
| Throughput | 4.8 G decisions/s | 4.0 per cycle, 4.802 G/s | d7dbbc2, `rel-14` (`+case=workload`) | closed |
| Descriptor to verdict | at most 14 cycles | 10 cycles | specification, every bench run | closed |
| Fair-share visibility | at most 10 cycles | 10 cycles | `+case=isolated` | closed |
| Coverage of lines and branches, top | 90% | lines 100%, branches 99.2% | d7dbbc2, `rel-14` | closed |
| Mutants, general draw, top | 26 of 30 | 25 of 30; the survivors show no difference at the ports, and the command cannot set aside survivor 13 on this macro's pin names (`tool:`); the same five survivors in every run with sign-off 1.6d (`runs/mutants.rst`) | d7dbbc2, `rel-14` | open |
| Mutants, control logic, top | 14 of 20 | 20 of 20 | d7dbbc2, `rel-14` | closed |
| Mutants, partitions' own draws | 26 of 30 | lane pass; fair-share pass | d779f90, `rel-6`; `rel-4` | closed |
| Early sign-off (SDC, constraints, exceptions, taps) | PARTIAL with no failure | every level passes its early checks | `runs/ci.rst` | closed |
| Cells, whole block | about 117,000 placed | 4 x 18,307 + 50,719 + 4,466 = 128,413 placed, taps and macros left out (4 x 17,480 + 40,585 + 2,829 after synthesis) | `lane-place-6`, `fairshare-place-7`, `top-place-5` | closed |
| Die area, RTL-freeze outline | at most 39,500 um² | 140.40 x 280.80 um, 39,424 um² | ce6f584, `top-place-5` (`doc/floorplan.rst`) | closed |
| Utilization at floorplan, lane | 52% within half a point | 51.7% on 182 rows | d7dbbc2, `rel-14` | closed |
| Utilization at floorplan, fair-share | 58% within half a point | 58.5% on 221 rows | d7dbbc2, `rel-14` | closed |
| Utilization, top's own cells | 52% | 12.3%, set by the least columns, channels and strip | d7dbbc2, `rel-14` | open |
| Outline | twice as tall as wide | 140.40 x 280.80 um | d7dbbc2, `rel-14` | closed |
| Channels between partitions | at least 3.24 um, at most 12 um | 3.27 to 3.30 um | d7dbbc2, `rel-14` | closed |
| Placed utilization, floorplan check | at most 70% | lane 53.2%; fair-share 70.4% | `make check-floorplan-all` on `lane-place-6`, `fairshare-place-7` | open |
| SLVT share | at most 35% of cells | lane 22.0%, fair-share 21.0%, top 7.4%, chip 21.0%, final layouts | d7dbbc2, `rel-14` | closed |
| Hold buffers, partitions and chip | under 10% of standard-cell area | lane 3.82%, fair-share 1.63%, chip 3.37%, counting every delay cell that the flow adds for hold | d7dbbc2, `rel-14` | closed |
| Hold buffers, top | under 10% of standard-cell area | 9.46% (912 cells, 87.0 of 919.4 um²), the delay cells on the input ports' hold paths included; `rel-11` 8.87% | d7dbbc2, `rel-14` | closed; 0.54 point to spare |
| Lane tree, pin to sinks | at most 250 ps | 199.3 ps at SS and 130.9 ps at FF, flat, with SLVT clock cells | d7dbbc2, `rel-14` (`runs/clock_report.txt`) | closed |
| Fair-share tree | within 25 ps of the lane's | 178.7 ps against 199.3 at SS, 118.5 against 130.9 at FF | d7dbbc2, `rel-14` | closed |
| Flat insertion and skew | at most 595 ps and 100 ps | 529.7 ps and 61.5 ps at SS, 319.5 ps and 43.0 ps at FF, over 10,328 sinks, the descriptor station's lead included | d7dbbc2, `rel-14` | closed |
| Skew split: inside a partition, between partitions, the top's own sinks | 40, 30 and 30 ps, the top's sinks against their scheduled arrival | lanes 28.8 and 24.1 ps at SS and FF, fair-share 27.6 and 21.9 ps, between partitions 23.0 and 10.7 ps, the top 19.3 and 21.8 ps (58.7 and 40.2 ps as they arrive); `rel-13` read 38.7 ps between partitions at SS | d7dbbc2, `rel-14` (`runs/clock_report.txt`) | closed |
| Clock slew where the SDC limits it | 120 ps | at most 98.0 ps (top), 65.6 ps (lanes), 40.5 ps (fair-share), flat at SS | d7dbbc2, `rel-14` | closed |
| Lane routed, extracted | setup and hold met, 0 DRC | 0 DRC, +24.8 ps at SS, hold +6.1 ps at FF | a06ff56, `rel-11` | closed |
| Lane full sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, from an empty `build/`; again in `rel-12`, `rel-13` and `rel-14` on the same layout | a06ff56, `rel-11`; d7dbbc2, `rel-14` | closed |
| Fair-share routed, extracted | setup and hold met, 0 DRC, slew at most 120 ps | 0 DRC, +3.9 ps at SS, hold +5.5 ps at FF, no slew pin over, after the slew-repair stage split one net and routed the partition again | a06ff56, `rel-11` | closed |
| Fair-share full sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks, from an empty `build/`; again in `rel-12`, `rel-13` and `rel-14` on the same layout | a06ff56, `rel-11`; d7dbbc2, `rel-14` | closed |
| Top routed, extracted | setup and hold met, 0 DRC | 0 DRC, +44.2 ps at SS, hold +3.2 ps at FF against the partitions' final views, after 98 hold swaps, 35 clock-buffer swaps (the clock balance, and the placement of the partitions' clocks within their hold windows) and 2 port-budget swaps to threshold twins in place | d7dbbc2, `rel-14` (`runs/fourteenth_pass.rst`) | closed; +3.2 ps of hold to spare |
| Top full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, every slack and electrical item, the clocks check, crossings, equivalence, LVS, DRC and IR drop among them; only the general mutant draw is open, on its `tool:` row; `rel-11` failed IR drop (1.74% of VSS); `rel-12` and `rel-13` OPEN as `rel-14` | d7dbbc2, `rel-14`; a06ff56, `rel-11` | open |
| Slew, top | 120 ps | no pin over, with slew judged on M7 fully coupled, with its resistance, at global route; the electrical item of sign-off passes | d7dbbc2, `rel-14` | closed |
| Release | `make signoff` from an empty `build/` with SIGNOFF PASS at every level | release 1.1: the partitions of `rel-11` (one uninterrupted `make signoff` from an empty `build/` at a06ff56) and the top rebuilt on them by `make signoff` at 277df0f, 5660b08 and d7dbbc2; SIGNOFF PASS, PASS and OPEN (the `tool:` row only); not signed off, no `--release` run, and no run from an empty `build/` at d7dbbc2 | d7dbbc2, `rel-14`; a06ff56, `rel-11` (`runs/fourteenth_pass.rst`) | open |
| Static IR drop, top | 1.5% | 1.08% of VDD (7.56 mV at the clock root, 63.1 mW), 0.92% of VSS, fed from 30 bumps; `rel-11`, with two middle M7 pairs, 1.74% of VSS | d7dbbc2, `rel-14`; a06ff56, `rel-11` | closed |
| Static IR drop, partitions | 0.5% | lane 0.18%, fair-share 0.05% | a06ff56, `rel-11` | closed |
| Flat timing, both modes, SS and FF | met | func: +10.5 ps setup and +23.7 ps hold at SS, hold +5.5 ps at FF; shift: +23.7 ps hold at SS, +5.5 ps at FF | d7dbbc2, `rel-14` | closed |
| Port budgets, checked and rebudgeted | two rounds | checked flat by interface on the final layouts: every row met; the thinnest are the fair-share partition's `fs_rsp_*` output hold (1.2 ps inside the budget), the lanes' `desc_*` hold (1.7 ps at `u_lane3`) and `busy` setup (2.7 ps at `u_lane0`); `rel-11` broke the fair-share `cfg_*` output setup (-41.4 ps) and `rel-12` its `fs_rsp_*` output hold (-4.4 ps) | d7dbbc2, `rel-14` (`runs/port_budgets_rel14.txt`) | closed |
| Idle standard-cell power | at most 15% of full load | 10.5% (5.55 of 52.76 mW at TT, extracted parasitics, activity of the final netlists) | d7dbbc2, `rel-14` | closed |
| Scan shift through every chain | every chain intact | 7 chains, 10,378 scan flops, pass on the final netlists | d7dbbc2, `rel-14` | closed |
| Four-state reset simulation | no unknown at a port after reset | pass on the elaborated RTL and the final gate netlists | d7dbbc2, `rel-14` (`runs/reset_x.rst`) | closed |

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
| `make ci` | The test command: the bench with coverage and mutants, the lane through placement, the early sign-off of all three levels, and the floorplan check with its planted fault. About 5 to 7 minutes on this machine (runs `ci-28` to `ci-30`, `runs/ci.rst`). |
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
