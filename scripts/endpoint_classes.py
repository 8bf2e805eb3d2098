#!/usr/bin/env python3
"""Sorts the failing endpoints of timing sessions into classes of path and writes a reStructuredText table.

Each input is SCOPE:MODE:CORNER=FILE, where FILE is a list written by scripts/endpoint_list.tcl and SCOPE is a
level (riu_bank, riu_fabric, riu_top) timed alone or "flat" for the unit timed flat. Every endpoint goes into
exactly one class, the first of the rules below that its start and end match. A path "carries hold cells"
where the delay cells of hold repair on its data path add up to more than its negative slack, so that the path
would pass without them.
"""

import argparse
import re
import sys
from pathlib import Path

PARTITION = re.compile(r"^(u_bank\d|u_fabric)(/|$)")
SRAM = re.compile(r"_ram\d*\.u_macro$")
CLASSES = [
    "link input ports", "link output ports", "response and credit ports", "cache ports",
    "request, release, MBIST and reset ports", "test ports", "SRAM read with tag compare",
    "register-file read", "add with forwarding", "pending compare", "top stations and merge",
    "clock-gate enables", "hold-fix cells on data paths", "other register paths",
]


def fail(text):
    print(f"FAIL endpoint-classes: {text}")
    sys.exit(1)


def is_port(name):
    return "/" not in name and "." not in name and not name.startswith("u_") and "$" not in name


def port_class(level, port):
    base = port.split("[")[0]
    if level in ("riu_top", "flat"):
        if base.startswith("fab_"):
            return None
        if base.startswith("cache"):
            return "cache ports"
        return "test ports"
    if level == "riu_fabric":
        if base in ("fab_in_valid", "fab_out_ready", "fab_out_credit") or base.startswith("fab_in_flit"):
            return "link input ports"
        if base.startswith("fab_"):
            return "link output ports"
        if base.startswith(("rsp0_", "rsp1_")) or base in ("rsp_credit", "req_credit"):
            return "response and credit ports"
    if level == "riu_bank":
        if base.startswith("cache_"):
            return "cache ports"
        if base.startswith("rsp_") or base == "req_credit":
            return "response and credit ports"
    if base in ("scan_en", "test_mode", "scan_in", "scan_out"):
        return "test ports"
    return "request, release, MBIST and reset ports"


def classify(level, start, end, slack, hold_delay):
    """The class of one failing endpoint."""
    end_instance = end if is_port(end) else end.rsplit("/", 1)[0]
    if level in ("riu_top", "flat"):
        for name, direction in ((start, "input"), (end, "output")):
            if is_port(name) and name.startswith("fab_"):
                return f"link {direction} ports"
    for name in (start, end):
        if is_port(name):
            return port_class(level, name)
    ends = (start, end_instance)
    if level in ("riu_top", "flat"):
        tops = [name for name in ends if not PARTITION.match(name)]
        crossing = tops and any(PARTITION.match(name) for name in ends)
        if crossing and any(name.startswith("u_merge") or "credit" in name for name in tops):
            return "response and credit ports"
        if tops:
            return "top stations and merge"
    inner = [PARTITION.sub("", name) for name in ends]
    bank = level == "riu_bank" or any(name.startswith("u_bank") for name in ends)
    if end.endswith("/ENA") or end.endswith("/SE"):
        return "clock-gate enables"
    if SRAM.search(inner[0]):
        return "SRAM read with tag compare" if bank else "register-file read"
    if hold_delay > -slack:
        return "hold-fix cells on data paths"
    if any(name.startswith("u_pending") for name in inner) and bank:
        return "pending compare"
    if any(name.startswith("u_pipe") for name in inner) and bank:
        return "add with forwarding"
    return "other register paths"


def read_list(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not re.match(r"^END setup \d+ hold \d+$", lines[-1]):
        fail(f"{path} does not end with its END line")
    entries = []
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 7 or fields[0] not in ("setup", "hold"):
            fail(f"unparsed line in {path}: {line}")
        check, slack, start, end, cells, hold_delay, data = fields
        entries.append((check, float(slack), start, end, int(cells), float(hold_delay), float(data)))
    counts = dict(zip(lines[-1].split()[1::2], map(int, lines[-1].split()[2::2])))
    for check in ("setup", "hold"):
        if counts[check] != sum(1 for entry in entries if entry[0] == check):
            fail(f"{path}: the END line counts {counts[check]} {check} endpoints, the list holds another number")
    return entries


def rst_table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("inputs", nargs="+", metavar="SCOPE:MODE:CORNER=FILE")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    parser.add_argument("--paths", help="the worst endpoint of each class, one line each, for worst_paths.tcl")
    arguments = parser.parse_args()
    rows = {}
    for item in arguments.inputs:
        label, _, path = item.partition("=")
        parts = label.split(":")
        if len(parts) != 3 or not path:
            fail(f"{item} is not SCOPE:MODE:CORNER=FILE")
        scope, mode, corner = parts
        if scope not in ("riu_bank", "riu_fabric", "riu_top", "flat"):
            fail(f"unknown scope {scope}")
        for check, slack, start, end, cells, hold_delay, data in read_list(path):
            kind = classify(scope, start, end, slack, hold_delay)
            if kind not in CLASSES:
                fail(f"no class for {start} -> {end}")
            row = rows.setdefault((scope, mode, corner, check, kind), {"count": 0, "worst": None, "held": 0})
            row["count"] += 1
            row["held"] += hold_delay > -slack
            if row["worst"] is None or slack < row["worst"][0]:
                row["worst"] = (slack, start, end, hold_delay, data)
    order = {name: index for index, name in enumerate(CLASSES)}
    scopes = {"riu_bank": 0, "riu_fabric": 1, "riu_top": 2, "flat": 3}
    header = ["scope", "mode", "corner", "check", "class", "endpoints", "worst (ps)", "hold cells", "worst path",
              "its hold delay (ps)"]
    body = []
    for key in sorted(rows, key=lambda key: (scopes[key[0]], key[1], key[2], key[3], order[key[4]])):
        row = rows[key]
        slack, start, end, hold_delay, data = row["worst"]
        body.append([*key, str(row["count"]), f"{slack:+.1f}", str(row["held"]), f"``{start}`` to ``{end}``",
                     f"{hold_delay:.1f} of {data:.1f}"])
    if not body:
        body.append(["all", "", "", "", "no failing endpoint", "0", "", "", "", ""])
    lines = [".. Written by scripts/endpoint_classes.py from lists of scripts/endpoint_list.tcl.", ""]
    lines += rst_table(header, body)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if arguments.paths:
        with open(arguments.paths, "w") as channel:
            for key in sorted(rows, key=lambda key: (scopes[key[0]], key[1], key[2], key[3], order[key[4]])):
                slack, start, end, _, _ = rows[key]["worst"]
                channel.write(f"{' '.join(key[:4])} {key[4].replace(' ', '_')} {end}\n")


if __name__ == "__main__":
    main()
