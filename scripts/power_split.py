#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

# A level's parts must give sign-off's figures within this, in mW. The top's partition figures come from its
# notes, rounded, unless the partition's own run is given, and then their rounding is added.
TOLERANCE_MW = 0.01

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
CELL_GROUPS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
               "combinational": "combinational_power_mw"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PARTS = [
    ("clock", "Clock network, dynamic"),
    ("sequential", "Registers, dynamic"),
    ("combinational", "Combinational cells, dynamic"),
    ("cell_leakage", "Cell leakage"),
    ("view_clock_pins", "Macro views, clock pins"),
    ("view_other_pins", "Macro views, other input pins"),
    ("view_switching", "Macro views, output nets"),
    ("view_leakage", "Macro views, leakage"),
    ("limits", "Limits' macro power (macro_mw)"),
    ("partitions", "Partitions, each at its own run's power"),
]
CELL_PARTS = ["clock", "sequential", "combinational", "cell_leakage"]
VIEW_PARTS = ["view_clock_pins", "view_other_pins", "view_switching", "view_leakage"]


def fail(text):
    print(f"FAIL power-split: {text}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# SIGN-OFF REPORT
def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        fail(f"{path}: {error}")
    figures = {}
    for name in FIGURES:
        figure = report.get("figures", {}).get(name)
        value = figure.get("value") if isinstance(figure, dict) else figure
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {name}")
        figures[name] = float(value)

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        fail(f"{path} has no power check")
    items = {item.get("name"): item.get("text", "") for item in power.get("items", [])}
    run = re.match(r"[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not run:
        fail(f"{path}: power item 'total' not understood: {items.get('total')!r}")
    periods = {}
    for name, text in items.items():
        if name and name.startswith("period/"):
            match = re.match(r"the workload \S+ runs (\S+) at ([0-9.]+) ns", text)
            if not match:
                fail(f"{path}: power item {name} not understood: {text!r}")
            periods[match[1]] = float(match[2])
    if not periods:
        fail(f"{path}: the power check gives no workload clock")

    partitions = {}
    for note in power.get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            partitions[match[1]] = match[2]
    return {"name": report.get("name", folder.name), "top": report.get("top", folder.name),
            "figures": figures, "run": run.groups(), "periods": periods, "partitions": partitions}


# LIMITS
def macro_limits(config, root):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    limits = {}
    seen = set()
    pending = [config]
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            entry = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        for cell, value in entry.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                fail(f"{path}: macro_mw of {cell} is not a number")
            limits[cell] = float(value)
        included = entry.get("include", [])
        pending += [root / name for name in ([included] if isinstance(included, str) else included)]
    return limits


# GROUPS OF THE POWER RUN
def read_groups(folder):
    path = folder / "power" / "clocks.log"
    groups = {}
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split(maxsplit=2)
        if not fields or fields[0].startswith("[WARNING") or fields[0].startswith("[INFO") or fields[0] == "CLOCK":
            continue
        if line == "SCRIPT FINISHED":
            finished = True
        elif fields[0] == "GROUP" and len(fields) == 3:
            groups.setdefault(fields[2], set()).add(fields[1])
        else:
            fail(f"{path}:{number}: line not understood: {line[:80]!r}")
    if not finished:
        fail(f"{path} does not end its script")
    return groups


# MACRO LIBERTY
LIBERTY = re.compile(r"""
    \s*(?:
      (?P<open>(?P<group>\w+)\s*\((?P<group_args>[^()]*)\)\s*\{)
    | (?P<close>\}\s*;?)
    | (?P<simple>(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;)
    | (?P<complex>(?P<complex_name>\w+)\s*\((?P<complex_args>[^()]*)\)\s*;?)
    )""", re.X)


def parse_liberty(path):
    """The groups of a Liberty file as nested [kind, arguments, attributes, children] lists."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), read_text(path), flags=re.S)
    text = text.replace("\\\n", " \n")
    root = ["root", "", {}, []]
    stack = [root]
    position = 0
    while True:
        match = LIBERTY.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"{path}:{text.count(chr(10), 0, position) + 1}: Liberty not understood")
            break
        position = match.end()
        if match["open"]:
            group = [match["group"], match["group_args"].strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match["close"]:
            if len(stack) == 1:
                fail(f"{path}:{text.count(chr(10), 0, position)}: unbalanced braces")
            stack.pop()
        elif match["simple"]:
            stack[-1][2].setdefault(match["name"], []).append(match["value"].strip('"'))
        else:
            stack[-1][2].setdefault(match["complex_name"], []).append(match["complex_args"])
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def unit_factor(text, units, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match[2].lower() not in units:
        fail(f"{path}: unit {text!r} not understood")
    return float(match[1]) * units[match[2].lower()]


def macro_cells(folder):
    """{cell: {clock pin: energy in pJ for each transition}} from the macro Liberty that the power run read."""
    cells = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        for library in parse_liberty(path)[3]:
            attributes = library[2]
            capacitance = unit_factor(attributes.get("capacitive_load_unit", ["1,pf"])[0].replace(",", " "),
                                      {"pf": 1.0, "ff": 1e-3}, path)
            volts = unit_factor(attributes.get("voltage_unit", ["1V"])[0], {"v": 1.0, "mv": 1e-3}, path)
            for cell in (group for group in library[3] if group[0] == "cell"):
                cells[cell[1]] = clock_energies(cell, capacitance * volts * volts, path)
    return cells


def clock_energies(cell, picojoules, path):
    pins = [group for group in cell[3] if group[0] == "pin"]
    pins += [pin for bus in cell[3] if bus[0] in ("bus", "bundle") for pin in bus[3] if pin[0] == "pin"]
    energies = {}
    for pin in pins:
        if pin[2].get("clock", ["false"])[0] != "true":
            continue
        values = []
        for power in (group for group in pin[3] if group[0] == "internal_power"):
            # A condition on a clock pin's energy would make the count below wrong, so it stops the split.
            if "when" in power[2]:
                fail(f"{path}: {cell[1]}/{pin[1]} has an energy under a condition")
            for table in (group for group in power[3] if group[0] in ("rise_power", "fall_power")):
                for row in table[2].get("values", []):
                    values += [float(number) for number in re.findall(r"[-+0-9.eE]+", row)]
        if values and max(values) - min(values) > 1e-9:
            fail(f"{path}: {cell[1]}/{pin[1]} has an energy that changes with the slew")
        energies[pin[1]] = (sum(values) / len(values) if values else 0.0) * picojoules
    return energies


# ACTIVITY OF THE WORKLOAD
def pin_densities(folder, wanted):
    path = folder / "activity" / "activity.tcl"
    densities = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line[:80]!r}")
        name = match[1].replace("\\", "")
        if name in wanted:
            densities[name] = float(match[2])
    missing = sorted(wanted - set(densities))
    if missing:
        fail(f"{path} has no activity for {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    return densities


# INSTANCES
def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = []
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line[:80]!r}")
        # The timer keeps single precision, so a total may differ from the sum in its seventh digit.
        if abs(watts[3] - sum(watts[:3])) > 1e-6 * abs(watts[3]) + 1e-15:
            fail(f"{path}:{number}: total is not internal, switching and leakage")
        rows.append((fields[0], fields[1], [watt * 1e3 for watt in watts]))
    if not rows:
        fail(f"{path} has no instance")
    return rows


# SPLIT OF ONE LEVEL
def split_level(folder, signoff, exact):
    report = read_report(folder)
    figures = report["figures"]
    name = report["name"]
    limits = macro_limits(signoff / f"{folder.name}.toml", signoff.parent)
    groups = read_groups(folder)
    views = macro_cells(folder)
    rows = read_instances(folder)

    parts = dict.fromkeys([key for key, _ in PARTS], 0.0)
    totals = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    groups_mw = dict.fromkeys(CELL_GROUPS, 0.0)
    macros = {}
    for instance, cell, (internal, switching, leakage, total) in rows:
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        if cell in views:
            macros.setdefault(cell, []).append((instance, internal, switching, leakage))
            continue
        kinds = groups.get(instance, set())
        group = "clock" if "clock" in kinds else "sequential" if "sequential" in kinds else "combinational"
        parts[group] += internal + switching
        parts["cell_leakage"] += leakage
        groups_mw[group] += total

    # The views' clock pins draw their energy at every transition the workload gives them.
    wanted = {f"{instance}.{pin}" for cell, instances in macros.items() for instance, *_ in instances
              for pin in views[cell]}
    densities = pin_densities(folder, wanted) if wanted else {}
    tolerance = TOLERANCE_MW
    cells = {}
    for cell, instances in sorted(macros.items()):
        clock_mw = sum(views[cell][pin] * 1e-12 * densities[f"{instance}.{pin}"] * 1e3
                       for instance, *_ in instances for pin in views[cell])
        internal = sum(instance[1] for instance in instances)
        if clock_mw > internal + TOLERANCE_MW:
            fail(f"{name}: the clock pins of {cell} take {clock_mw:.4f} mW, more than its {internal:.4f} mW")
        parts["view_clock_pins"] += clock_mw
        parts["view_other_pins"] += internal - clock_mw
        parts["view_switching"] += sum(instance[2] for instance in instances)
        parts["view_leakage"] += sum(instance[3] for instance in instances)

        if cell in report["partitions"]:
            noted = report["partitions"][cell]
            each = float(noted)
            if cell in exact:
                each = exact[cell]
                half = 0.5 * 10 ** -len(noted.partition(".")[2])
                if abs(each - float(noted)) > half + 1e-9:
                    fail(f"{name}: {cell}'s own run gives {each:.4f} mW, the top's note {noted} mW")
            else:
                tolerance += 0.5 * 10 ** -len(noted.partition(".")[2]) * len(instances)
            parts["partitions"] += each * len(instances)
            kind, limit = "partition", each
        else:
            limit = limits.get(cell, 0.0)
            parts["limits"] += limit * len(instances)
            kind = "macro"
        cells[cell] = {"kind": kind, "count": len(instances), "clock_pins": len(views[cell]),
                       "energy_pj": sorted(set(views[cell].values())), "views_mw": internal + sum(
                           instance[2] + instance[3] for instance in instances), "limit_mw": limit}
    unknown = sorted(set(limits) - set(macros))
    if unknown:
        fail(f"{name}: the limits give macro_mw to {unknown[0]}, which the power run has no instance of")

    # CHECKS AGAINST SIGN-OFF'S FIGURES
    checks = [(f"{group} cells", groups_mw[group], figures[figure]) for group, figure in CELL_GROUPS.items()]
    checks += [(f"{kind} power of every instance", totals[kind], figures[f"{kind}_power_mw"]) for kind in totals]
    views_mw = sum(parts[key] for key in VIEW_PARTS)
    checks.append(("macro views, limits and partitions", views_mw + parts["limits"] + parts["partitions"],
                   figures["macro_power_mw"]))
    checks.append(("sum of the parts", sum(parts.values()), figures["power_mw"]))
    for text, ours, theirs in checks:
        if abs(ours - theirs) > tolerance:
            fail(f"{name}: {text} {ours:.4f} mW from {folder}, sign-off's figure {theirs:.4f} mW "
                 f"(tolerance {tolerance:.4f} mW)")
    if figures["pad_power_mw"] > tolerance:
        fail(f"{name}: pad power {figures['pad_power_mw']:.4f} mW has no part in the split")
    return {"name": name, "top": report["top"], "folder": folder, "report": report, "parts": parts,
            "cells": cells, "tolerance": tolerance}


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def part_rows(parts, total):
    rows = [[label, f"{parts[key]:.3f}", f"{100 * parts[key] / total:.1f}"] for key, label in PARTS
            if parts[key] or key not in ("partitions", "limits")]
    cells = sum(parts[key] for key in CELL_PARTS)
    views = sum(parts[key] for key in VIEW_PARTS)
    rows.append(["Total", f"{sum(parts.values()):.3f}", "100.0"])
    rows.append(["Cells (first four rows)", f"{cells:.3f}", f"{100 * cells / total:.1f}"])
    rows.append(["Macro views (next four rows)", f"{views:.3f}", f"{100 * views / total:.1f}"])
    return rows


def level_text(level):
    report = level["report"]
    test, mode, corner = report["run"]
    clocks = ", ".join(f"{clock} at {period:g} ns" for clock, period in sorted(report["periods"].items()))
    total = report["figures"]["power_mw"]
    title = f"{level['name']} ({level['folder']})"
    text = [title, "-" * len(title), "",
            f"Run {test}, mode {mode}, corner {corner}, {clocks}. Sign-off's power_mw is {total:.3f} mW, and "
            f"the parts give it within {level['tolerance']:.3f} mW.", "",
            table(["Source", "mW", "%"], part_rows(level["parts"], total))]
    if level["cells"]:
        rows = []
        for cell, entry in level["cells"].items():
            energy = "/".join(f"{value:g}" for value in entry["energy_pj"]) or "-"
            views_each = entry["views_mw"] / entry["count"]
            rows.append([cell, entry["kind"], entry["count"], entry["clock_pins"], energy, f"{views_each:.3f}",
                         f"{entry['limit_mw']:.3f}", f"{views_each + entry['limit_mw']:.3f}"])
        text += ["", table(["Cell", "Kind", "Instances", "Clock pins", "pJ a transition", "Views mW each",
                            "Added mW each", "Charged mW each"], rows)]
    return "\n".join(text)


def unit_text(top, levels):
    parts = dict(top["parts"])
    parts["partitions"] = 0.0
    for cell, entry in top["cells"].items():
        if entry["kind"] != "partition":
            continue
        for key, value in levels[cell]["parts"].items():
            parts[key] += value * entry["count"]
    total = top["report"]["figures"]["power_mw"]
    tolerance = TOLERANCE_MW * (1 + sum(entry["count"] for entry in top["cells"].values()))
    if abs(sum(parts.values()) - total) > tolerance:
        fail(f"unit: the levels' parts give {sum(parts.values()):.4f} mW, the top's power_mw {total:.4f} mW")
    copies = ", ".join(f"{entry['count']} x {cell}" for cell, entry in top["cells"].items()
                       if entry["kind"] == "partition")
    title = "Unit"
    return "\n".join([title, "-" * len(title), "",
                      f"The top's own cells with {copies}, each split as its own run. The parts give the top's "
                      f"power_mw of {total:.3f} mW within {tolerance:.3f} mW.", "",
                      table(["Source", "mW", "%"], part_rows(parts, total))])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off folders of the levels, partitions first")
    parser.add_argument("--signoff", type=Path, default=Path("signoff"),
                        help="folder of the configurations, NAME.toml for a folder NAME; includes are taken "
                             "from its parent")
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    levels = {}
    texts = []
    for folder in arguments.folders:
        exact = {level["top"]: level["report"]["figures"]["power_mw"] for level in levels.values()}
        level = split_level(folder, arguments.signoff, exact)
        levels[level["top"]] = level
        texts.append(level_text(level))
    for level in levels.values():
        partitions = [cell for cell, entry in level["cells"].items() if entry["kind"] == "partition"]
        if partitions and all(cell in levels for cell in partitions):
            texts.append(unit_text(level, levels))

    output = "Power by source\n===============\n\n" + "\n\n".join(texts) + "\n"
    print(output, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(output)


if __name__ == "__main__":
    main()
