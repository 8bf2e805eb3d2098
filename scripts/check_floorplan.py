#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

# TARGETS
UTILIZATION = {"riu_bank": 54.0, "riu_fabric": 52.0}
UTILIZATION_BELOW = 1.0     # points under the target that snapping may cost
UTILIZATION_ABOVE = 3.0     # points that repair may add by placement
MACRO_HALO = 2.0
CHANNEL_MAX = 12.0
CHAIN_MAX = 300
TOP_LAYER = {"riu_bank": "M6", "riu_fabric": "M6", "riu_top": "M7"}
SUPPLY_LAYER = {"riu_bank": "M6", "riu_fabric": "M6", "riu_top": "M9"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
M7_PITCH = 0.064
M7_FIRST = 0.016
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Edge of every port by interface; the first pattern that matches wins.
PIN_EDGES = {
    "riu_bank": [("cache_req_*", "N"), ("cache_rsp_*", "N"), ("*", "S")],
    "riu_fabric": [("fab_*", "W"), ("*", "E")],
    "riu_top": [("cache0_*", "N"), ("cache1_*", "N"), ("cache2_*", "S"), ("cache3_*", "S"), ("*", "W")],
}


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.tracks = []
        self.blockages = []
        self.nets = {}
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.design = re.search(r"^DESIGN (\S+)", text, re.M).group(1)
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, step = int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;", text, re.M):
            for layer in track.group(5).split():
                self.tracks.append((track.group(1), int(track.group(2)) / self.units, int(track.group(3)),
                                    int(track.group(4)) / self.units, layer))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._nets(self._section(text, "NETS"))
        self.m7_straps = [int(x) / self.units for x, _, x2 in
                          re.findall(r"M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) ", text)
                          if x == x2]

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, body):
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if match and place:
                self.components[match.group(1)] = (match.group(2), int(place.group(2)) / self.units,
                                                   int(place.group(3)) / self.units, place.group(4))
            elif match:
                self.components[match.group(1)] = (match.group(2), None, None, None)

    def _pins(self, body):
        for entry in re.split(r"\n\s*- ", body):
            name = re.match(r"\s*-?\s*(\S+)", entry)
            if not name:
                continue
            use = re.search(r"\+ USE (\S+)", entry)
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                self.pins.setdefault(name.group(1), []).append(
                    (use.group(1) if use else "SIGNAL", layers, int(place.group(2)) / self.units,
                     int(place.group(3)) / self.units))

    def _blockages(self, body):
        for entry in body.split(";"):
            if "PLACEMENT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    box = [int(value) / self.units for value in rect.groups()]
                    self.blockages.append(("SOFT" in entry, box))

    def _nets(self, body):
        for entry in re.split(r"\n\s*- ", body):
            name = re.match(r"\s*-?\s*(\S+)", entry)
            if name:
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])


class Lef:
    def __init__(self, paths):
        self.macros = {}
        for path in paths:
            text = open(path).read()
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
                kind = re.search(r"CLASS ([\w ]+?) ;", macro.group(2))
                self.macros[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).strip())


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<20} {detail}")
        if not passed:
            self.failed += 1


def edge_of(design, x, y):
    lx, ly, ux, uy = design.die
    distances = {"W": x - lx, "E": ux - x, "S": y - ly, "N": uy - y}
    return min(distances, key=distances.get)


def box_of(design, lef, name):
    master, x, y, orient = design.components[name]
    width, height, _ = lef.macros[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_utilization(level, design, lef, report):
    used = 0.0
    for master, _, _, _ in design.components.values():
        width, height, kind = lef.macros[master]
        if not kind.startswith("CORE SPACER"):
            used += width * height
    lx = min(row[0] for row in design.rows)
    ly = min(row[1] for row in design.rows)
    ux = max(row[2] for row in design.rows)
    uy = max(row[1] for row in design.rows) + 0.27
    core_area = (ux - lx) * (uy - ly)
    utilization = 100.0 * used / core_area
    if level not in UTILIZATION:
        report.check("utilization", True, f"{utilization:.2f}% (no target at this level)")
        return
    # The floorplans take the outlines of the RTL freeze, which were sized for the target; the band holds
    # the placed design to it.
    target = UTILIZATION[level]
    low, high = target - UTILIZATION_BELOW, target + UTILIZATION_ABOVE
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.2f}% of the core, allowed {low:.1f} to {high:.1f}%")


def check_keepouts(design, lef, report):
    blocks = [name for name, (master, x, _, _) in design.components.items()
              if x is not None and lef.macros[master][2].startswith("BLOCK")]
    halos = [box_of(design, lef, name) for name in blocks]
    halos = [(b[0] - MACRO_HALO, b[1] - MACRO_HALO, b[2] + MACRO_HALO, b[3] + MACRO_HALO) for b in halos]
    intruders = []
    for name, (master, x, y, _) in design.components.items():
        width, height, kind = lef.macros[master]
        if x is None or kind.startswith("BLOCK"):
            continue
        cell = (x, y, x + width, y + height)
        if any(overlaps(cell, halo) for halo in halos):
            intruders.append(name)
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells inside the {MACRO_HALO} um halo of {len(blocks)} macros"
                 + (f", first {intruders[0]}" if intruders else ""))
    unplaced = [name for name, (_, x, _, _) in design.components.items() if x is None]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances")


def check_pins(level, design, lef, report):
    wrong = []
    signal_pins = {name: shapes for name, shapes in design.pins.items() if shapes[0][0] == "SIGNAL"}
    for name, shapes in signal_pins.items():
        _, _, x, y = shapes[0]
        edge = edge_of(design, x, y)
        for pattern, expected in PIN_EDGES[level]:
            if fnmatch.fnmatchcase(name, pattern):
                if edge != expected:
                    wrong.append(f"{name} on {edge}, wants {expected}")
                break
    report.check("pin sides", not wrong and signal_pins,
                 f"{len(signal_pins)} pins" + (f", {len(wrong)} wrong: {'; '.join(wrong[:3])}" if wrong else ""))

    lx, ly, ux, uy = design.die
    if level == "riu_bank":
        clock = signal_pins.get("clk")
        report.check("clock pin", clock and abs(clock[0][2] - (lx + ux) / 2) < 2.0,
                     "at the centre of the spine edge" if clock else "missing")
        scan = [shapes[0][2] for name, shapes in signal_pins.items() if name.startswith("scan_")]
        report.check("scan ends", scan and max(scan) < lx + 0.25 * (ux - lx),
                     f"scan pins up to x {max(scan):.1f} of {ux:.1f} um" if scan else "no scan pins")
    if level == "riu_fabric":
        scan = [shapes[0][3] for name, shapes in signal_pins.items() if name.startswith("scan_")]
        report.check("scan ends", scan and max(scan) < ly + 0.25 * (uy - ly),
                     f"scan pins up to y {max(scan):.1f} of {uy:.1f} um" if scan else "no scan pins")
    if level == "riu_top":
        stray = []
        for number in range(4):
            bank = box_of(design, lef, f"u_bank{number}")
            for name, shapes in signal_pins.items():
                if name.startswith(f"cache{number}_") and not bank[0] <= shapes[0][2] <= bank[2]:
                    stray.append(name)
        report.check("cache ports", not stray, "each over its own bank"
                     + (f", {len(stray)} not: {stray[0]}" if stray else ""))
        fabric = box_of(design, lef, "u_fabric")
        link = [shapes[0][3] for name, shapes in signal_pins.items() if name.startswith("fab_")]
        report.check("link ports", link and fabric[1] <= min(link) and max(link) <= fabric[3],
                     f"fab_* pins from y {min(link):.1f} to {max(link):.1f}, fabric {fabric[1]:.1f} to {fabric[3]:.1f}"
                     if link else "no link pins")
        test = [shapes[0][3] for name, shapes in signal_pins.items()
                if not name.startswith(("fab_", "cache"))]
        report.check("corridor ports", test and max(test) < fabric[1],
                     f"test, clock and reset pins up to y {max(test):.1f}, fabric from {fabric[1]:.1f}"
                     if test else "no test pins")


def check_layers(level, design, report):
    top = LAYERS.index(TOP_LAYER[level])
    supply = LAYERS.index(SUPPLY_LAYER[level])
    too_high = []
    supply_layers = set()
    for name, shapes in design.pins.items():
        for use, layers, _, _ in shapes:
            for layer in layers:
                if use in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                elif LAYERS.index(layer) > top:
                    too_high.append(f"{name} on {layer}")
    report.check("signal layers", not too_high, f"signal pins up to {TOP_LAYER[level]}"
                 + (f", {len(too_high)} above: {too_high[0]}" if too_high else ""))
    report.check("supply pins", supply_layers == {SUPPLY_LAYER[level]},
                 f"on {', '.join(sorted(supply_layers)) or 'no layer'}, wants {SUPPLY_LAYER[level]}")
    if level == "riu_top":
        m7 = [track for track in design.tracks if track[0] == "X" and track[4] == "M7"]
        reserved = []
        for _, start, count, step, _ in m7:
            for index in range(count):
                position = round((start + index * step - M7_FIRST) / M7_PITCH)
                if position % 3 == 0:
                    reserved.append(start + index * step)
        report.check("reserved M7", m7 and not reserved,
                     f"{sum(track[2] for track in m7)} M7 tracks, {len(reserved)} on reserved positions")
        straps = [x for x in design.m7_straps if round((x - M7_FIRST) / M7_PITCH, 3) % 3 != 1
                  and round((x - M7_FIRST) / M7_PITCH, 3) % 3 != 2]
        report.check("M7 straps", design.m7_straps and not straps,
                     f"{len(design.m7_straps)} M7 supply straps, {len(straps)} off the free tracks"
                     + (f", first at x {straps[0]:.3f}" if straps else ""))


def check_macros(level, design, lef, report):
    def placed(master_name):
        return sorted((x, y, ORIENT[orient], name) for name, (master, x, y, orient) in design.components.items()
                      if master == master_name and x is not None)

    if level == "riu_bank":
        tag = placed("fakeram7_256x34")
        data = placed("fakeram_256x128")
        row = sorted(tag + data)
        orients = [entry[2] for entry in row]
        wanted = ["R0", "MY", "R0", "MY", "R0"]
        report.check("macro orientation", orients == wanted,
                     f"west to east {' '.join(orients)}, wants {' '.join(wanted)} (pin edges of each pair face)")
        report.check("macro row", len({entry[1] for entry in data}) == 1 and len(row) == 5,
                     f"{len(data)} data and {len(tag)} tag macros, data bottoms at "
                     f"{sorted({entry[1] for entry in data})}")
        channels = [(box_of(design, lef, row[i][3])[2], box_of(design, lef, row[i + 1][3])[0]) for i in (1, 3)]
        report.check("pin channels", all(2 * MACRO_HALO < east - west <= CHANNEL_MAX for west, east in channels),
                     f"channels {', '.join(f'{east - west:.2f}' for west, east in channels)} um")
        covered = [any(soft and box[0] <= west + 0.01 and box[2] >= east - 0.01 for soft, box in design.blockages)
                   for west, east in channels]
        report.check("channel keep-outs", all(covered), f"{sum(covered)} of {len(channels)} channels under a soft blockage")
    elif level == "riu_fabric":
        column = placed("fakeregfile_64x64")
        report.check("macro orientation", len(column) == 8 and all(entry[2] == "MY" for entry in column)
                     and len({entry[0] for entry in column}) == 1,
                     f"{len(column)} buffers in {len({entry[0] for entry in column})} column, "
                     f"{' '.join(sorted({entry[2] for entry in column}))}")
    else:
        banks = sorted((name, orient) for name, (master, _, _, orient) in design.components.items()
                       if master == "riu_bank")
        orients = [ORIENT[orient] for _, orient in banks]
        report.check("bank orientation", orients == ["R0", "R0", "MX", "MX"],
                     f"{' '.join(f'{name} {ORIENT[orient]}' for name, orient in banks)}")
        boxes = {name: box_of(design, lef, name) for name, _ in banks}
        gaps = []
        for a in boxes:
            for b in boxes:
                if a < b and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1]):
                    gaps.append(max(boxes[b][0] - boxes[a][2], boxes[a][0] - boxes[b][2]))
        report.check("partition channels", gaps and all(0 <= gap <= CHANNEL_MAX for gap in gaps),
                     f"plain channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")


def check_scan(design, lef, unstitched, report):
    plain = [name for name, (master, _, _, _) in design.components.items() if master.startswith("DFF")]
    scan_flops = {name for name, (master, _, _, _) in design.components.items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    spares = [name for name, (master, _, _, _) in design.components.items()
              if master.startswith("SDF") and name.startswith("spare_")]
    report.check("scan flops", not plain,
                 f"{len(scan_flops)} scan flops, {len(plain)} plain flops, {len(spares)} spare flops")

    driver = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if pin in ("QN", "Q") and inst in scan_flops or inst == "PIN" and pin.startswith("scan_in"):
                driver[net] = (inst, pin)

    # A scan input that meets a port buffer alone starts its chain behind it.
    buffer_output = {inst: net for net, pins in design.nets.items() for inst, pin in pins
                     if pin == "Y" and design.components.get(inst, ("",))[0].startswith("BUF")}
    for net, pins in list(design.nets.items()):
        if driver.get(net, ("",))[0] == "PIN" and len(pins) == 2:
            loads = [inst for inst, pin in pins if inst != "PIN" and pin == "A"]
            if loads and loads[0] in buffer_output:
                driver[buffer_output[loads[0]]] = driver[net]

    next_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if pin == "SI" and net in driver:
                next_of[driver[net]] = inst
    if not next_of:
        report.check("scan chains", unstitched, "not judged, every SI is open" + (" (--unstitched)" if unstitched else
                     " (give --unstitched for a layout before stitching)"))
        return
    lengths = []
    for name in design.pins:
        if not name.startswith("scan_in"):
            continue
        length = 0
        current = next_of.get(("PIN", name))
        seen = set()
        while current and current not in seen:
            seen.add(current)
            length += 1
            current = next_of.get((current, "QN")) or next_of.get((current, "Q"))
        lengths.append(length)
    report.check("scan chains", lengths and max(lengths) <= CHAIN_MAX,
                 f"{len(lengths)} chains, longest {max(lengths) if lengths else 0}, limit {CHAIN_MAX}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(PIN_EDGES))
    parser.add_argument("--def", dest="def_file", help="default build/LEVEL/3_place.def")
    parser.add_argument("--unstitched", action="store_true", help="the layout is from before chain stitching")
    args = parser.parse_args()

    def_file = args.def_file or os.path.join("build", args.level, "3_place.def")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_256x34",
                                                                  "fakeregfile_64x64")]
    if args.level == "riu_top":
        lefs += [os.path.join("build", level, f"{level}.lef") for level in ("riu_bank", "riu_fabric")]
    missing = [path for path in [def_file] + lefs if not os.path.exists(path)]
    if missing:
        print(f"FAIL  inputs               missing {', '.join(missing)}")
        return 1

    design = Def(def_file)
    lef = Lef(lefs)
    report = Report()
    print(f"{args.level}: {def_file}")
    report.check("design", design.design == args.level, f"DEF holds {design.design}")
    check_utilization(args.level, design, lef, report)
    check_keepouts(design, lef, report)
    check_macros(args.level, design, lef, report)
    check_pins(args.level, design, lef, report)
    check_layers(args.level, design, report)
    check_scan(design, lef, args.unstitched, report)
    print(f"{args.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
