# Utilization, outline and channels

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_check import Checks, read_block  # noqa: E402

# Starting utilization of each level and the outline, from the specification
TARGETS = {"afd_lane": 0.52, "afd_fairshare": 0.58, "jabiru_afd": 0.52}
TARGET_TOLERANCE = 0.005
CHANNEL_LIMIT_UM = 12.0
# The least channel of the floorplan derivation, which the outline's die-area goal keeps the channels at
CHANNEL_LEAST_UM = 3.24
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01

# Fill and decap cells carry no logic and are left out of the cell area
FILL_PREFIXES = ("FILLER", "DECAP")

check = Checks("utilization")
results = check.results


def micron_area(block, box):
    unit = block.getDbUnitsPerMicron()
    return box.dx() / unit * box.dy() / unit


# Sum the areas of cells and of hardened blocks
def areas(block):
    unit = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() / unit * master.getHeight() / unit
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(FILL_PREFIXES):
            cells += area
    return cells, macros


def utilization(block):
    cells, macros = areas(block)
    core = micron_area(block, block.getCoreArea())
    if block.getName() == "jabiru_afd":
        free = core - macros
        return cells / free, f"{cells:.0f} um2 of own cells over the {free:.0f} um2 outside the partitions"
    return (cells + macros) / core, f"{cells:.0f} um2 of cells and {macros:.0f} um2 of macros over a {core:.0f} um2 core"


# Measure the gaps between the partition bands, north to south
def channels(block, stream):
    unit = block.getDbUnitsPerMicron()
    bands = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: -inst.getBBox().yMax())
    gaps = []
    for upper, lower in zip(bands, bands[1:]):
        gap = (upper.getBBox().yMin() - lower.getBBox().yMax()) / unit
        stream.write(f"channel {upper.getName()} {lower.getName()} {gap:.3f} um\n")
        gaps.append((gap, f"{upper.getName()} to {lower.getName()}"))
    return bands, gaps


def main():
    parser = argparse.ArgumentParser(description="Utilization of each level and the top's channels")
    parser.add_argument("--start", action="append", default=[], metavar="DATABASE",
                        help="a level's floorplan database, judged against its starting utilization")
    parser.add_argument("--current", action="append", default=[], metavar="DATABASE",
                        help="a level's later database, whose utilization is reported")
    parser.add_argument("--report", default="build/own_checks/utilization.rpt")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as stream:
        if not args.start:
            check("inputs", False, "no floorplan database given", stream)

        # Judge the starting utilization
        for path in args.start:
            print(f"utilization: reading {path}", flush=True)
            block = read_block(path)
            if block is None or block.getName() not in TARGETS:
                check(f"start {path}", False, "cannot read the database or its level", stream)
                continue
            value, detail = utilization(block)
            target = TARGETS[block.getName()]
            stream.write(f"start {block.getName()} {path} {value:.4f}\n")
            check(f"starting utilization of {block.getName()}", abs(value - target) <= TARGET_TOLERANCE,
                  f"{value:.1%}, {detail}, target {target:.0%} within {TARGET_TOLERANCE:.1%}", stream)

        # Report the current utilization, and the top's outline and channels
        for path in args.current:
            print(f"utilization: reading {path}", flush=True)
            block = read_block(path)
            if block is None or block.getName() not in TARGETS:
                check(f"current {path}", False, "cannot read the database or its level", stream)
                continue
            value, detail = utilization(block)
            stream.write(f"current {block.getName()} {path} {value:.4f}\n")
            print(f"utilization: {block.getName()} at {value:.1%}, {detail}", flush=True)
            if block.getName() != "jabiru_afd":
                continue
            die = block.getDieArea()
            ratio = die.dy() / die.dx()
            check("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                  f"{die.dx() / block.getDbUnitsPerMicron():.2f} x {die.dy() / block.getDbUnitsPerMicron():.2f} um, "
                  f"height {ratio:.3f} times the width", stream)
            bands, gaps = channels(block, stream)
            if len(bands) != 5:
                check("channels", False, f"{len(bands)} partitions found, not 5", stream)
                continue
            narrowest = min(gaps)
            widest = max(gaps)
            check("channels", all(CHANNEL_LEAST_UM <= gap <= CHANNEL_LIMIT_UM for gap, _ in gaps),
                  f"{len(gaps)} channels from {narrowest[0]:.3f} um ({narrowest[1]}) to {widest[0]:.3f} um "
                  f"({widest[1]}), at least {CHANNEL_LEAST_UM:.2f} and at most {CHANNEL_LIMIT_UM:.0f}", stream)

        passed = sum(results)
        summary = f"{passed} passed, {len(results) - passed} failed"
        stream.write(summary + "\n")
    print(f"utilization: {'PASS' if passed == len(results) else 'FAIL'}, report in {args.report}")
    print(summary)
    sys.exit(0 if passed == len(results) else 1)


main()
