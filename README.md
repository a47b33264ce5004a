# Jabiru-AFD

Jabiru-AFD is an approximate-fair-drop policer for the four 800GbE ports of one port group. Every cycle each port
can present a packet descriptor, and ten cycles later the block returns a verdict: admit or drop. A flow whose
decaying rate estimate is above its traffic class's fair share is dropped with probability 1 - fair/rate, and the
fair share of each class follows a proportional-integral controller fed by one token bucket per port and class. The
block is built in ASAP7 for a 1.2 GHz core clock as a top level with four copies of a lane partition (four
128x64 two-port SRAM macros each) and one fair-share partition.

![Placed top level](doc/jabiru_afd_place.png)

The picture shows the placed top level of run `top-place-2` (commit 656f42d, drawn by `make picture`) with the
placed cells of each partition inside its band: flops red, logic blue, buffers green, SRAM macros grey. From north
to south the bands are `u_lane0`, `u_lane1`, `u_fairshare`, `u_lane2` and `u_lane3`, the lower two mirrored so that
every lane's macros sit on the edge away from the fair-share partition. The top's stations fill the west and east
columns and the channels.

**Status: not signed off.** Every level is synthesized and placed at full size, and the lane has a first clock tree and
global route. Detailed routing, GDS and the full sign-off have not been run yet. The fair-share partition misses setup by 158 ps after placement, and the
general mutation draw is one mutant short of its bar. The table below gives each target against what has been
measured so far.

## Targets and measured results

Figures from placement use ideal clocks and estimated wire parasitics, and timing that rests on the SRAM's
typical-only view is an estimate. A dash means the figure does not exist yet.

| Target | Limit | Measured | Commit, run | State |
|---|---|---|---|---|
| Bench, all ten runs | BENCH PASS | 10 of 10 pass | 656f42d, CI run `ci-2` | closed |
| Throughput | 4.8 G decisions/s | 4.0 per cycle, 4.802 G/s | 656f42d, `ci-2` (`+case=workload`) | closed |
| Descriptor to verdict | at most 14 cycles | 10 cycles | specification, every bench run | closed |
| Fair-share visibility | at most 10 cycles | 10 cycles | `+case=isolated` | closed |
| Coverage of lines and branches | 90% | pass (3 of 3 items) | 656f42d, `ci-2` | closed |
| Mutants, general draw | 26 of 30 | 25 of 30 | 656f42d, `ci-2`; `runs/mutants.rst` | open |
| Mutants, control logic | 14 of 20 | 20 of 20 | 656f42d, `ci-2` | closed |
| Early sign-off (SDC, constraints, exceptions, taps) | PARTIAL with no failure | lane, fair-share and top pass | 656f42d, `ci-2` | closed |
| `afd_lane` placed setup at SS | WNS no worse than -42 ps | -19.3 ps (TNS -651 ps) | 2ba0ad7, `lane-place-2` | closed |
| `afd_fairshare` placed setup at SS | WNS no worse than -42 ps | -158.3 ps (TNS -169,530 ps) | b0f1bf5, `fairshare-place-3` | open |
| `jabiru_afd` placed setup at SS | WNS no worse than -42 ps | +41.4 ps (TNS 0), against the partitions' models | 656f42d, `top-place-2` | closed |
| Placed hold at FF, ideal clocks | repaired after the clock tree | lane -11.7 ps, fair-share -3.0 ps, top -2.4 ps | as above | open |
| Cells, whole block | about 117,000 placed | 129,358 placed (4 x 17,910 + 54,296 + 3,422) | placement runs above | open |
| Cells, lane (each of four) | about 22,000 planned | 17,910 placed (16,517 after synthesis) | 2ba0ad7, `lane-place-2` | estimate replaced |
| Cells, fair-share partition | about 19,000 planned, ceiling 38,000 | 54,296 placed (42,467 after synthesis) | b0f1bf5, `fairshare-place-3` | open |
| Cells, top's own | about 10,000 planned | 3,422 placed (2,585 after synthesis) | 656f42d, `top-place-2` | estimate replaced |
| Utilization, lane | 52% at the start | 51% at floorplan, 54% placed | `lane-place-2` | closed |
| Utilization, fair-share partition | 58% at the start | 58% at floorplan, 67% placed | `fairshare-place-3` | open |
| Utilization, top's own cells | 52% at the start | 7.3% at floorplan | `top-place-2` | open |
| Outline | twice as tall as wide | 151.20 x 302.40 um | `top-place-2` | closed |
| Channels between partitions | at most 12 um | 3.3 to 3.4 um | `top-place-2` | closed |
| SLVT share | at most 35% of cells | lane 11.8%, fair-share 24.4%, top 4.1% | placement runs | closed |
| Lane clock tree, pin to sinks | at most 250 ps, skew 40 ps inside a partition | about 258 ps, 52 ps at SS | 46dc50d, `lane-grt-1` | open |
| Lane setup after global route | met at SS | -66.2 ps (TNS -32.6 ns), no overflow | 46dc50d, `lane-grt-1` | open |
| Hold buffers, lane | under 10% of standard-cell area | 3.0% after the tree | 46dc50d, `lane-grt-1` | closed at this stage |
| Flat skew and insertion, idle power, IR drop | see the specification | - | no routed design yet | open |
| Setup and hold in both modes at both corners, flat | met | - | no routed design yet | open |
| DRC, LVS, GDS and hand-off views | clean | - | not built yet | open |

The first synthesis kept `NUM_CLASSES` at 8. With 8 classes the placed total is 129,358 cells, above 117,000, but the
fair-share partition carries about 15,000 buffers from its unfinished timing repair. Its size at 8 classes will be known
once it meets timing, and `NUM_CLASSES` is set then. The top has about a quarter of its planned cells, so its own
utilization is far below 52% inside an outline that the partition bands fix. Both are listed in `signoff/pending`.

## Using the repository

The tools needed are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 and GNU make, with the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench with coverage and mutants, the lane through placement, the early sign-off of all three levels, and the floorplan check with its planted fault. About 13 minutes on this machine. |
| `make bench` | The bench alone on the RTL, through `signoff run --only lock,design,bench`. |
| `make cases` | Regenerates `tests/cases/` from the reference model. |
| `make afd_lane-place`, `make afd_fairshare-place`, `make jabiru_afd-place` | One level through synthesis, floorplan, power grid and placement, a checkpoint per stage under `build/LEVEL/`. |
| `make all` | Every level through placement. |

`build/` is empty in a fresh checkout, and every result is rebuilt from committed files.

## Documents

- `doc/specification.rst`: the specification, with the pipeline, the arithmetic, the clocking and the verification plan.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/floorplan.rst`: the top's outline, bands, columns and channels, derived from the placed partitions.
- `doc/integration.rst`: what the block expects from the chip.
- `doc/design_review.rst`: the plan review findings and the test or run that covers each.
- `runs/`: the run table and a record of each run that decided something.
