# Port budget tables from flat timing

import argparse
import sys
from pathlib import Path

SESSIONS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]
GROUPS = ["desc_*", "verdict", "fs_req_*", "fs_ret_*", "fs_rsp_*", "cfg_*", "rst", "epoch", "lane_id", "busy", "scan_*"]
FIELDS = ["mode", "check", "instance", "partition", "group", "direction", "budget_inside", "budget_outside",
          "inside", "outside", "slack_inside", "slack_outside", "timed", "tied", "unloaded", "pins", "state",
          "inside_pin", "outside_pin"]
GOOD_STATES = ("timed", "constant", "tied", "pathless")
NOTES = {
    "constant": "held by case analysis",
    "tied": "constant or unloaded, no path",
    "pathless": "no path, false in this mode",
}


def read_session(path, mode, corner, check):
    """Rows and errors of one session's report."""
    rows, errors = [], []
    header = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        word = line.split(" ", 1)[0]
        if word in ("mode", "corner", "budget"):
            header[word] = line.split(" ", 1)[1].strip()
        elif word == "row":
            values = line[4:].split("\t")
            if len(values) != len(FIELDS):
                errors.append(f"{path}:{number}: row with {len(values)} fields")
                continue
            rows.append(dict(zip(FIELDS, values)))
        elif word == "error":
            errors.append(line[6:])
        elif word == "end":
            ended = True
        elif word not in ("reference", "check", "untimed"):
            errors.append(f"{path}:{number}: unparsed line: {line}")
    expected = {"mode": mode, "corner": corner, "budget": check}
    if header != expected:
        errors.append(f"{path}: header {header} where {expected} was expected")
    if not ended:
        errors.append(f"{path}: the session stopped before the end of its budget report")
    return rows, errors


def combine(rows):
    """One line per interface, direction, mode and check, worst over the partition's instances."""
    lines = {}
    for row in rows:
        key = (row["group"], row["direction"], row["mode"], row["check"], row["budget_inside"], row["budget_outside"])
        lines.setdefault(key, []).append(row)
    combined = []
    for key, members in lines.items():
        states = sorted({row["state"] for row in members})
        line = {"key": key, "states": states, "instances": len(members)}
        timed = [row for row in members if row["state"] == "timed"]
        for field in ("timed", "tied", "unloaded", "pins"):
            line[field] = sum(int(row[field]) for row in members)
        if timed:
            worst_inside = min(timed, key=lambda row: float(row["slack_inside"]))
            worst_outside = min(timed, key=lambda row: float(row["slack_outside"]))
            line["inside"] = float(worst_inside["inside"])
            line["outside"] = float(worst_outside["outside"])
            slack_inside = float(worst_inside["slack_inside"])
            slack_outside = float(worst_outside["slack_outside"])
            if slack_inside <= slack_outside:
                line["slack"] = slack_inside
                line["where"] = f"inside {worst_inside['instance']}/{worst_inside['inside_pin']}"
            else:
                line["slack"] = slack_outside
                line["where"] = f"outside {worst_outside['instance']}/{worst_outside['outside_pin']}"
        combined.append(line)
    order = {group: index for index, group in enumerate(GROUPS)}
    combined.sort(key=lambda line: (order.get(line["key"][0], len(GROUPS)), line["key"][0], line["key"][1],
                                    ["func", "shift"].index(line["key"][2]), ["setup", "hold"].index(line["key"][3]),
                                    "constant" in line["states"]))
    return combined


def table(partition, lines):
    """Text table of one partition, and the failures it shows."""
    header = ["Interface", "Dir", "Mode", "Check", "Budget in", "Budget out", "Inside", "Outside", "Slack",
              "Worst side", "Pins timed", "Pins without a path"]
    body, failures = [], []
    for line in lines:
        group, direction, mode, check, budget_inside, budget_outside = line["key"]
        label = f"{partition} {group} {direction} {mode} {check}"
        cells = [group, "in" if direction == "input" else "out", mode, check, budget_inside, budget_outside]
        pins = f"{line['timed']}/{line['pins']}"
        untimed = line["pins"] - line["timed"] - line["tied"] - line["unloaded"]
        if "constant" in line["states"]:
            counts = [(line["pins"], "held")]
        elif "pathless" in line["states"]:
            counts = [(line["pins"], "false")]
        else:
            counts = [(line["tied"], "constant"), (line["unloaded"], "unloaded"), (untimed, "untimed")]
        without = ", ".join(f"{count} {word}" for count, word in counts if count) or "-"
        bad = [state for state in line["states"] if state not in GOOD_STATES]
        if bad:
            failures.append(f"{label}: {', '.join(bad)}")
        if "slack" in line:
            cells += [f"{line['inside']:.1f}", f"{line['outside']:.1f}", f"{line['slack']:.1f}", line["where"],
                      pins, without]
            if line["slack"] < 0:
                failures.append(f"{label}: {line['slack']:.1f} ps {line['where']}")
        else:
            note = "; ".join(NOTES.get(state, state) for state in line["states"])
            cells += ["-", "-", "-", note, pins, without]
        body.append(cells)
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    text = [f"Port budgets of {partition} in ps"]
    for row in [header, ["-" * width for width in widths]] + body:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return text, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", type=Path, help="folder of the flat timing sessions (FLAT_OUT)")
    parser.add_argument("report", type=Path)
    arguments = parser.parse_args()

    # Read every session
    rows, errors = [], []
    for mode, corner, check in SESSIONS:
        path = arguments.flat / f"{mode}_{corner}" / "port_budgets.rpt"
        print(f"port budgets: reading {path}")
        if not path.is_file():
            errors.append(f"{path}: no report, so the {mode} {corner} session did not measure the budgets")
            continue
        session_rows, session_errors = read_session(path, mode, corner, check)
        if not session_rows:
            errors.append(f"{path}: no rows")
        rows += session_rows
        errors += session_errors

    # Tabulate each partition
    text = []
    failures = []
    partitions = sorted({row["partition"] for row in rows})
    for partition in partitions:
        lines = combine([row for row in rows if row["partition"] == partition])
        found = {(line["key"][2], line["key"][3]) for line in lines}
        for mode, _, check in SESSIONS:
            if (mode, check) not in found:
                errors.append(f"{partition}: no {mode} {check} rows")
        partition_text, partition_failures = table(partition, lines)
        text += partition_text + [""]
        failures += partition_failures
    if not partitions:
        errors.append("no partition measured")

    # Report and judge
    text.append("Setup figures are the share of the period that each side takes, from the partition's mean register")
    text.append("arrival. Hold figures are the earliest change at the pin (sending side) and the latest time that the")
    text.append("receiving side needs the old value, both after the mean arrival. The slack is the worse side's.")
    text.append("")
    for message in errors:
        text.append(f"error {message}")
    for message in failures:
        text.append(f"break {message}")
    arguments.report.parent.mkdir(parents=True, exist_ok=True)
    arguments.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    failed = len(errors) + len(failures)
    word = "FAIL" if failed else "PASS"
    print(f"port budgets: {word}, {len(failures)} rows broken or without a path, {len(errors)} input errors, "
          f"report in {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
