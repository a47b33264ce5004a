# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib

import odb
import openroad

# Starting utilization of each level, from the specification's outline targets
UTILIZATION = {"jabiru_afd": 0.52, "afd_lane": 0.52, "afd_fairshare": 0.58}
UTILIZATION_SLACK = 0.005

# Keep placed utilization under this, to leave room for the clock tree and hold buffers
PLACED_CEILING = 0.70
BUFFERS = ("BUF", "INV", "HB")

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def micron(value):
    return value / block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command).strip()


def tcl_list(command):
    return tcl(f"join [{command}] \\n").split("\n") if tcl(f"llength [{command}]") != "0" else []


# Match brackets literally, as port patterns do
def literal(pattern):
    return re.sub(r"(?<!\\)([][])", r"\\\1", pattern)


def area(inst):
    master = inst.getMaster()
    return micron(master.getWidth()) * micron(master.getHeight())


def std_cells(chip):
    return [inst for inst in chip.getInsts() if not inst.getMaster().isBlock()]


def blocks(chip):
    return [inst for inst in chip.getInsts() if inst.getMaster().isBlock()]


def layer_number(name):
    return int(name.lstrip("M"))


# Check the utilization
def check_utilization(level, chip, placed):
    die = chip.getDieArea()
    core = chip.getCoreArea()
    cells = sum(area(inst) for inst in std_cells(chip))
    macros = sum(area(inst) for inst in blocks(chip))
    target = UTILIZATION[level]
    if level == "jabiru_afd":
        free = micron(die.dx()) * micron(die.dy()) - macros
        value = cells / free
        where = f"of the {free:.0f} um2 outside the partitions"
    else:
        value = (cells + macros) / (micron(core.dx()) * micron(core.dy()))
        where = "of the core"
    if placed:
        report("utilization placed", value <= PLACED_CEILING, f"{value:.1%} {where}, at most {PLACED_CEILING:.0%}")
    elif level == "jabiru_afd":
        # The outline follows the partitions, so the target bounds the top's own cells from above.
        report("utilization at floorplan", value <= target, f"{value:.1%} {where}, at most {target:.0%}")
    else:
        report("utilization at floorplan", abs(value - target) <= UTILIZATION_SLACK,
               f"{value:.1%} {where}, target {target:.0%} within {UTILIZATION_SLACK:.1%}")


# Check that no cell or row lies in a keep-out
def check_keepouts(halo_x, halo_y):
    keepouts = []
    for inst in blocks(block):
        box = inst.getBBox()
        keepouts.append((inst.getName(), (box.xMin() - halo_x, box.yMin() - halo_y,
                                          box.xMax() + halo_x, box.yMax() + halo_y)))
    shapes = [(inst.getName(), inst.getBBox()) for inst in std_cells(block)]
    shapes += [(f"row {row.getName()}", row.getBBox()) for row in block.getRows()]
    intruders = []
    for name, box in shapes:
        for block_name, (x0, y0, x1, y1) in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{name} in {block_name}")
    report("keep-outs", not intruders,
           f"{len(keepouts)} blocks with a halo of {micron(halo_x):.2f} x {micron(halo_y):.2f} um, "
           f"{len(intruders)} intruders {intruders[:3]}")


# Find the edge a port's pin lies on
def pin_edge(bterm):
    die = block.getDieArea()
    edges = set()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.xMin() <= die.xMin():
            edges.add("west")
        if box.xMax() >= die.xMax():
            edges.add("east")
        if box.yMin() <= die.yMin():
            edges.add("south")
        if box.yMax() >= die.yMax():
            edges.add("north")
    return edges


def pin_center(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def signal_ports():
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


# Check the top's pin sides
def check_top_pins():
    bands = {inst.getName(): inst.getBBox() for inst in blocks(block)}
    wrong = []
    for bterm in signal_ports():
        name = bterm.getName()
        base = name.split("[")[0]
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin_center(bterm)
        if base in ("desc_data", "desc_valid", "verdict_data"):
            index = int(name.split("[")[1].rstrip("]"))
            lane = index // {"desc_data": 128, "desc_valid": 1, "verdict_data": 8}[base]
            edge = "east" if base == "verdict_data" else "west"
            band = bands[f"u_lane{lane}"]
            if pin_edge(bterm) != {edge} or not band.yMin() <= y <= band.yMax():
                wrong.append(f"{name} not on the {edge} edge beside u_lane{lane}")
        elif pin_edge(bterm) != {"south"}:
            wrong.append(f"{name} not on the south edge")
    die = block.getDieArea()
    clock_x, _ = pin_center(block.findBTerm("clk"))
    if abs(clock_x - (die.xMin() + die.xMax()) / 2) > block.getDbUnitsPerMicron():
        wrong.append(f"clk at {micron(clock_x):.2f} um, not mid-width")
    report("pin sides", not wrong, f"{len(signal_ports())} ports, {len(wrong)} misplaced {wrong[:3]}")


# Check a partition's pin sides against its pin groups
def check_partition_pins():
    wrong = []
    counted = 0
    for group in range(int(tcl("llength $pin_groups"))):
        edge, start, end = (tcl(f"lindex $pin_groups {group} {field}") for field in range(3))
        patterns = [tcl(f"lindex $pin_groups {group} 3 {index}")
                    for index in range(int(tcl(f"llength [lindex $pin_groups {group} 3]")))]
        for bterm in signal_ports():
            name = bterm.getName()
            if not any(tcl(f"string match {{{literal(pattern)}}} {{{name}}}") == "1" for pattern in patterns):
                continue
            counted += 1
            x, y = pin_center(bterm)
            along = micron(y if edge in ("west", "east") else x)
            if pin_edge(bterm) != {edge} or not float(start) - 0.1 <= along <= float(end) + 0.1:
                wrong.append(f"{name} not on {edge} {start}-{end}")
    unplaced = [bterm.getName() for bterm in signal_ports() if not bterm.getBPins()]
    report("pin sides", not wrong and not unplaced and counted == len(signal_ports()),
           f"{counted} of {len(signal_ports())} ports in groups, {len(wrong) + len(unplaced)} misplaced "
           f"{(wrong + unplaced)[:3]}")


# Check the bands' order, orientation and channels
def check_bands():
    order = tcl_list("set band_order")
    wrong = []
    previous = None
    channel_max = float(tcl("set channel_max_um"))
    for name, orientation in zip(order[0::2], order[1::2]):
        inst = block.findInst(name)
        if inst is None:
            wrong.append(f"{name} missing")
            continue
        if inst.getOrient() != orientation:
            wrong.append(f"{name} is {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} is {inst.getPlacementStatus()}")
        box = inst.getBBox()
        if previous is not None:
            channel = micron(previous.yMin() - box.yMax())
            if not 0 < channel <= channel_max:
                wrong.append(f"channel above {name} is {channel:.3f} um")
        previous = box
    report("band orientation", not wrong, f"{len(order) // 2} bands north to south, {wrong[:3]}")


# Check a partition's macros are upright or mirrored, never turned
def check_macro_orientation():
    turned = [inst.getName() for inst in blocks(block) if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
    report("macro orientation", not turned, f"{len(blocks(block))} macros, {len(turned)} turned {turned[:3]}")


# Check the routing layers against the limits
def check_layers(level, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    wrong = []
    if level == "jabiru_afd":
        for name in ("signal_layers", "clock_layers"):
            upper = tcl(f"set {name}").split("-")[1]
            if upper != top_layer:
                wrong.append(f"{name} reach {upper}, not {top_layer}")
        for inst in blocks(block):
            for obstruction in inst.getMaster().getObstructions():
                layer = obstruction.getTechLayer()
                if layer.getType() == "ROUTING" and layer_number(layer.getName()) >= layer_number(top_layer):
                    wrong.append(f"{inst.getMaster().getName()} obstructs {layer.getName()}")
                    break
    for bterm in signal_ports():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) > layer_number(top_layer):
                    wrong.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
        else:
            wire = net.getWire()
            if wire is not None:
                layers = {shape.getTechLayer().getName() for shape in wire.getShapes() if not shape.isVia()}
                above = [name for name in layers if layer_number(name) > layer_number(top_layer)]
                if above:
                    wrong.append(f"net {net.getName()} on {above[0]}")
    highest = max(supply_layers, key=layer_number) if supply_layers else "none"
    if highest != supply_layer:
        wrong.append(f"supplies reach {highest}, not {supply_layer}")
    report("routing layers", not wrong, f"signals up to {top_layer}, supplies up to {highest}, {wrong[:3]}")


# Follow a net through buffers to the pins it feeds
def sinks(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(BUFFERS):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += sinks(output.getNet())
        else:
            found.append(iterm)
    found += list(net.getBTerms())
    return found


# Find the clock port a flop's clock reaches back to
def clock_port(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            for pin in ("CLK", "A"):
                source = driver.getInst().findITerm(pin)
                if source is not None:
                    return clock_port(source)
    return None


# Walk one chain from its scan input to its scan output
def walk_chain(scan_in, scan_out, limit):
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        return None, f"{scan_in} is not connected"
    net = bterm.getNet()
    flops = []
    partitions = []
    while len(flops) <= limit:
        targets = [sink for sink in sinks(net) if not isinstance(sink, odb.dbBTerm)
                   and sink.getMTerm().getName() in ("SI", "scan_in")]
        outputs = [sink for sink in sinks(net) if isinstance(sink, odb.dbBTerm) and sink.getName() == scan_out]
        if outputs and not targets:
            return (flops, partitions), None
        if len(targets) != 1:
            return None, f"{scan_in} forks or breaks after {len(flops) + len(partitions)} stages"
        inst = targets[0].getInst()
        if inst.getMaster().isBlock():
            partitions.append(inst)
            net = inst.findITerm("scan_out").getNet()
        else:
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        if net is None:
            return None, f"{scan_in} ends at {inst.getName()}"
    return None, f"{scan_in} loops"


# Check every chain
def check_chains(level):
    scan_flops = [inst for inst in std_cells(block) if inst.getMaster().getName().startswith("SDF")]
    avoid = tcl("set scan_avoid_last") if tcl("info exists scan_avoid_last") == "1" else ""
    if level == "jabiru_afd":
        chains = [(f"scan_in[{k}]", f"scan_out[{k}]", name, None) for k, name in
                  enumerate(tcl_list("set partition_chains"))]
        entries = tcl_list("set top_chains")
        chains += [(entries[i], entries[i + 1], None, entries[i + 2]) for i in range(0, len(entries), 3)]
    else:
        chains = [(tcl("set scan_in"), tcl("set scan_out"), None, None)]
    covered = set()
    for scan_in, scan_out, partition, clock in chains:
        walked, problem = walk_chain(scan_in, scan_out, len(scan_flops))
        if walked is not None:
            flops, partitions = walked
            covered.update(inst.getName() for inst in flops)
            clocks = {clock_port(inst.findITerm("CLK")) for inst in flops}
            if partition is not None and ([inst.getName() for inst in partitions] != [partition] or flops):
                problem = f"passes {[inst.getName() for inst in partitions]} and {len(flops)} flops, not {partition}"
            elif partition is None and (partitions or not flops):
                problem = f"holds {len(flops)} flops and {len(partitions)} partitions"
            elif clock is not None and clocks != {clock}:
                problem = f"mixes clocks {sorted(str(name) for name in clocks)}"
            elif avoid and flops and tcl(f"string match {{{avoid}}} {{{flops[-1].getName()}}}") == "1":
                problem = f"ends on {flops[-1].getName()}"
        detail = problem or (f"{len(walked[0])} flops" + (f" on {clock}" if clock else "")
                             + (f" through {partition}" if partition else ""))
        report(f"chain {scan_in}", problem is None, detail)
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in covered]
    plain = [inst.getName() for inst in std_cells(block) if inst.getMaster().getName().startswith("DFF")]
    report("chains complete", not missing and not plain,
           f"{len(scan_flops)} scan flops, {len(missing)} off every chain {missing[:3]}, {len(plain)} without scan")


def main():
    global design, block
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets")
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one flow setting")
    args = parser.parse_args(sys.argv[1:])

    # Read the settings and limits
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"source flow/{args.level}.tcl")
    for override in args.set:
        name, value = override.split("=", 1)
        design.evalTclString(f"set {name} {{{value}}}")
        print(f"check: setting {name} to {value}")
    with open(f"signoff/{args.level}.limits.toml", "rb") as stream:
        limits = tomllib.load(stream)

    # Read the starting floorplan, then the placed database
    print(f"check: {args.level} from {args.database}", flush=True)
    floorplan = os.path.join(os.path.dirname(args.database), "2_floorplan.odb")
    if os.path.exists(floorplan):
        block = odb.read_db(odb.dbDatabase.create(), floorplan).getChip().getBlock()
        check_utilization(args.level, block, False)
    else:
        report("utilization at floorplan", False, f"no {floorplan}")
    design.readDb(args.database)
    block = design.getBlock()
    check_utilization(args.level, block, True)

    # Check the floorplan
    if args.level == "jabiru_afd":
        halo = [float(value) * block.getDbUnitsPerMicron() for value in tcl("set block_halo_um").split()]
        check_keepouts(round(halo[0]), round(halo[1]))
        check_top_pins()
        check_bands()
    else:
        halo = round(float(tcl("set macro_halo")) * block.getDbUnitsPerMicron())
        check_keepouts(halo, halo)
        check_partition_pins()
        check_macro_orientation()
    check_layers(args.level, limits)
    check_chains(args.level)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


main()
