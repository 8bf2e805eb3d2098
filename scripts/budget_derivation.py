#!/usr/bin/env python3
"""Derives each partition's port budgets from the top's side of its ports, measured by make budgets-table.

Reads the folder of make budgets-table (scripts/port_slack.tcl): for each session MODE_CORNER, the flat lines
of every partition copy (MODE_CORNER.txt) and the partition's own lines (MODE_CORNER_LEVEL.txt), with each
port's budget as the timer held it. For every port the top's side is

    late:  maximum delay less the late margin (flat setup slack less own setup slack)
    early: minimum delay plus the early margin (flat hold slack less own hold slack)

taken at its worst over the copies, the runs given, and func and mbist, the late side over SS and FF and
the early side at each of SS and FF. A group of ports takes its worst port. The
derived budget adds the stated margin and rounds outward to 5 ps: the late budget is the top's side plus the
margin, and not below the floor (half the period, which the test and reset ports keep, or the group's own: 600 ps on
the spine groups whose partition side is a pin register and a buffer), rounded up to the step; the early
budgets, one for SS and one for FF, are the top's side at that corner less the margin, rounded down to the step, and 0
at most, so that a partition
always holds its inputs against data that changes at the clock edge and its outputs up to that edge.
"""

import argparse
import math
import re
import sys
from pathlib import Path

# GROUPS
# (level, direction, group, floor of the late budget in ps or None, port patterns). The spine groups whose
# partition side is a pin register and a buffer keep the specification's 600 ps, as in release 1.3.
GROUPS = [
    ("riu_bank", "in", "request lanes", None, r"req[01]_.*"),
    ("riu_bank", "out", "request credit", 600, r"req_credit"),
    ("riu_bank", "out", "responses", None, r"rsp_(valid|op|tag|data).*"),
    ("riu_bank", "in", "response credit", 600, r"rsp_credit"),
    ("riu_bank", "in", "releases in", 600, r"release_in_.*"),
    ("riu_bank", "out", "releases out", 600, r"release_(valid|id).*"),
    ("riu_bank", "in", "MBIST bus", 600, r"mbist_.*"),
    ("riu_bank", "out", "MBIST fail flags", 600, r"mbist_fail.*"),
    ("riu_bank", "out", "cache error", 600, r"cache_error"),
    ("riu_bank", "in", "reset", 600, r"rst_n|bank_index.*"),
    ("riu_bank", "out", "cache requests", None, r"cache_req_(valid|op|addr|id|beat|data).*"),
    ("riu_bank", "in", "cache credit", None, r"cache_req_credit"),
    ("riu_bank", "in", "cache responses", None, r"cache_rsp_.*"),
    ("riu_fabric", "in", "link in", None, r"fab_in_valid|fab_in_flit.*|fab_out_ready|fab_out_credit"),
    ("riu_fabric", "out", "link out", None, r"fab_in_ready|fab_in_credit|fab_out_valid|fab_out_flit.*"),
    ("riu_fabric", "out", "request lanes", 600, r"req[01]_.*"),
    ("riu_fabric", "in", "request credits", 600, r"req_credit.*"),
    ("riu_fabric", "in", "responses", 600, r"rsp[01]_.*"),
    ("riu_fabric", "out", "response credits", 600, r"rsp_credit.*"),
    ("riu_fabric", "in", "releases", 600, r"release_.*"),
    ("riu_fabric", "in", "cache errors", 600, r"bank_error.*"),
    ("riu_fabric", "in", "MBIST bus", 600, r"mbist_.*"),
    ("riu_fabric", "out", "MBIST fail flags", 600, r"mbist_fail.*"),
    ("riu_fabric", "in", "reset", 600, r"rst_n"),
]
MODES = ("func", "mbist")
CORNERS = ("SS", "FF")
INSTANCES = {"riu_bank": ("u_bank0", "u_bank1", "u_bank2", "u_bank3"), "riu_fabric": ("u_fabric",)}


def fail(text):
    print(f"FAIL budget-derivation: {text}")
    sys.exit(1)


def group_of(level, port, direction):
    base = port.split("[")[0]
    for group_level, group_direction, name, _, pattern in GROUPS:
        if group_level == level and group_direction == direction and re.fullmatch(pattern, base):
            return name
    return None


def number(text, path, line):
    """A figure in ps, or an unconstrained one ("none") as 1e20."""
    if text == "none":
        return 1e20
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed figure in {path}: {line}")


def read_own(path):
    """{port: (direction, max delay, min delay, setup slack, hold slack)} of the partition alone."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "own":
            continue
        if len(fields) != 9:
            fail(f"unparsed line in {path}: {line}")
        ports[fields[3].strip("{}")] = (fields[4], *(number(value, path, line) for value in fields[5:9]))
    return ports


def read_flat(path, instances):
    """{(instance, port): (direction, setup slack, hold slack)} of the flat session."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] != "flat":
            continue
        if len(fields) != 8:
            fail(f"unparsed line in {path}: {line}")
        if fields[3] in instances:
            ports[(fields[3], fields[4].strip("{}"))] = (fields[5], number(fields[6], path, line), number(fields[7], path, line))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", metavar="LABEL=FOLDER",
                        help="port_slack folders of make budgets-table, each named by its run; the worst side of all counts")
    parser.add_argument("--margin", type=float, default=10.0, help="stated margin in ps")
    parser.add_argument("--floor", type=float, default=454.5, help="least late budget in ps, half the period")
    parser.add_argument("--step", type=float, default=1.0, help="budgets are rounded outward to this step in ps")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    arguments = parser.parse_args()
    sides = {}
    runs = []
    for item in arguments.folders:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"{item} is not LABEL=FOLDER")
        runs.append((label, Path(folder)))
    for (label, folder), level in ((run, level) for run in runs for level in INSTANCES):
        instances = INSTANCES[level]
        for mode in MODES:
            for corner in CORNERS:
                own_path = folder / f"{mode}_{corner}_{level}.txt"
                flat_path = folder / f"{mode}_{corner}.txt"
                for path in (own_path, flat_path):
                    if not path.is_file():
                        fail(f"missing session figures {path}")
                own = read_own(own_path)
                flat = read_flat(flat_path, instances)
                for (instance, port), (direction, flat_setup, flat_hold) in flat.items():
                    if port == "clk" or port not in own:
                        continue
                    own_direction, late, early, own_setup, own_hold = own[port]
                    group = group_of(level, port, own_direction)
                    if group is None:
                        continue
                    entry = sides.setdefault((level, own_direction, group), {
                        "late": None, "early": {}, "budget": set(), "where": {}})
                    entry["budget"].add((late, early))
                    if abs(flat_setup) < 1e9 and abs(own_setup) < 1e9:
                        side = late - (flat_setup - own_setup)
                        if entry["late"] is None or side > entry["late"]:
                            entry["late"] = side
                            entry["where"]["late"] = f"{label} {instance}/{port} {mode} {corner}"
                    if abs(flat_hold) < 1e9 and abs(own_hold) < 1e9:
                        side = early + (flat_hold - own_hold)
                        if corner not in entry["early"] or side < entry["early"][corner]:
                            entry["early"][corner] = side
                            entry["where"][corner] = f"{label} {instance}/{port} {mode}"
    missing = [f"{level} {direction} {name}" for level, direction, name, _, _ in GROUPS
               if (level, direction, name) not in sides]
    if missing:
        fail(f"no port of the groups {', '.join(missing)}")
    header = ["level", "group", "dir", "budget", "top's side late", "early SS", "early FF", "derived late",
              "derived early SS", "derived early FF", "worst late at"]
    body = []
    for level, direction, name, floor, _ in GROUPS:
        entry = sides[(level, direction, name)]
        budgets = sorted(entry["budget"])
        if entry["late"] is None or sorted(entry["early"]) != sorted(CORNERS):
            fail(f"{level} {name}: no timed port in func or mbist at every corner")
        step = arguments.step
        late = round(math.ceil(max(entry["late"] + arguments.margin, arguments.floor, floor or 0) / step) * step, 3)
        early = {corner: min(0, round(math.floor((entry["early"][corner] - arguments.margin) / step) * step, 3))
                 for corner in CORNERS}
        body.append([level, name, direction, "/".join(f"{a:.0f} {b:+.0f}" for a, b in budgets),
                     f"{entry['late']:.1f}", f"{entry['early']['SS']:+.1f}", f"{entry['early']['FF']:+.1f}",
                     f"{late:g}", f"{early['SS']:g}", f"{early['FF']:g}", entry["where"]["late"]])
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/budget_derivation.py from runs {', '.join(label for label, _ in runs)}, "
             f"margin {arguments.margin:g} ps, floor {arguments.floor:g} ps, step {arguments.step:g} ps.", "",
             rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
