# Planted layout faults for the own checks

import argparse
import os
import sys

import odb


# Move the northern lane up so that its channel exceeds the limit
def widen_channel(block):
    inst = block.findInst("u_lane0")
    if inst is None:
        sys.exit("plant: no u_lane0 in this database")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + 10 * block.getDbUnitsPerMicron())
    return "u_lane0 moved 10 um north"


# Rename every other buffer as a hold buffer
# The names take each of the flow's hold prefixes in turn, so that the check must count every one of them.
def add_hold_buffers(block):
    prefixes = ("hold_planted_", "shift_hold_planted_", "boundary_hold_planted_", "eco_hold_planted_")
    count = 0
    for inst in list(block.getInsts()):
        name = inst.getName()
        if inst.getMaster().getName().startswith("BUF") and "hold" not in name:
            inst.rename(f"{prefixes[count % len(prefixes)]}{count}")
            count += 1
    return f"{count} buffers renamed as hold buffers, a quarter with each of {', '.join(prefixes)}"


# Swap every LVT cell for its SLVT twin
def swap_to_slvt(block):
    database = block.getDataBase()
    count = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name.endswith("_ASAP7_75t_L"):
            twin = database.findMaster(name[:-1] + "SL")
            if twin is not None:
                inst.swapMaster(twin)
                count += 1
    return f"{count} LVT cells swapped for SLVT"


FAULTS = {"channel": widen_channel, "hold": add_hold_buffers, "slvt": swap_to_slvt}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a database with one planted fault")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("database")
    parser.add_argument("copy")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    detail = FAULTS[args.fault](database.getChip().getBlock())
    os.makedirs(os.path.dirname(args.copy) or ".", exist_ok=True)
    odb.write_db(database, args.copy)
    print(f"plant: {detail}, written to {args.copy}")


main()
