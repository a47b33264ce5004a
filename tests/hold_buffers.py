# Hold-buffer area of each level

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_check import Checks, read_block  # noqa: E402

# Limit from the specification, as a share of the standard-cell area
HOLD_LIMIT = 0.10

# Hold cells by name: repair_timing's, and the top's own delay cells on scan inputs, on paths from partition
# pins and on the routed layout
HOLD_PREFIXES = ("hold", "shift_hold_", "boundary_hold_", "eco_hold_")
BUFFER_PREFIXES = ("BUF", "HB", "DLY")

# Taps, fill and decap cells carry no logic and are left out of the cell area
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

# Copies of each level in the chip
COPIES = {"afd_lane": 4, "afd_fairshare": 1, "jabiru_afd": 1}

check = Checks("hold buffers")
results = check.results


# Sum the hold buffers and the standard cells
def measure(block):
    unit = block.getDbUnitsPerMicron()
    cells = hold = 0.0
    count = 0
    odd = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES:
            continue
        area = master.getWidth() / unit * master.getHeight() / unit
        cells += area
        if inst.getName().startswith(HOLD_PREFIXES):
            if not master.getName().startswith(BUFFER_PREFIXES):
                odd.append(f"{inst.getName()} ({master.getName()})")
            hold += area
            count += 1
    return cells, hold, count, odd


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area against standard-cell area")
    parser.add_argument("databases", nargs="+", help="one database of each level")
    parser.add_argument("--report", default="build/own_checks/hold_buffers.rpt")
    args = parser.parse_args()

    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    chip_cells = chip_hold = 0.0
    levels = set()
    with open(args.report, "w") as stream:
        for path in args.databases:
            print(f"hold buffers: reading {path}", flush=True)
            block = read_block(path)
            if block is None or block.getName() not in COPIES:
                check(path, False, "cannot read the database or its level", stream)
                continue
            level = block.getName()
            cells, hold, count, odd = measure(block)
            if cells == 0:
                check(level, False, f"no standard cells in {path}", stream)
                continue
            stream.write(f"level {level} {path} cells {cells:.1f} um2 hold {hold:.1f} um2 count {count}\n")
            check(f"{level} hold buffers", hold / cells < HOLD_LIMIT and not odd,
                  f"{count} cells, {hold:.1f} of {cells:.1f} um2 ({hold / cells:.2%}), under {HOLD_LIMIT:.0%}"
                  + (f"; named as hold buffers but not buffers: {odd[:3]}" if odd else ""), stream)
            levels.add(level)
            chip_cells += COPIES[level] * cells
            chip_hold += COPIES[level] * hold

        # Add up the whole chip, each partition counted once for each copy
        if levels == set(COPIES):
            check("chip hold buffers", chip_hold / chip_cells < HOLD_LIMIT,
                  f"{chip_hold:.1f} of {chip_cells:.1f} um2 ({chip_hold / chip_cells:.2%}) with every copy",
                  stream)

        passed = sum(results)
        summary = f"{passed} passed, {len(results) - passed} failed"
        stream.write(summary + "\n")
    print(f"hold buffers: {'PASS' if results and passed == len(results) else 'FAIL'}, report in {args.report}")
    print(summary)
    sys.exit(0 if results and passed == len(results) else 1)


main()
