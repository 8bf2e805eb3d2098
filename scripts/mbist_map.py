#!/usr/bin/env python3
"""Writes the MBIST connection map from the final netlists and DEF files, and the controller's sequence from its RTL."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_file import Layout  # noqa: E402
from scan_shift_sim import parse_netlist  # noqa: E402

TOP = "riu_top"
PARTITIONS = ("riu_bank", "riu_fabric")
MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64")
REGISTER = re.compile(r"^(SDFH|DFF|ICG)")
RESULT = re.compile(r"^u_mbist\.mbist_result\[(\d+)\]")
FLAG_PORT = "mbist_fail"
DEPTH = 3                      # register stages searched behind a flag or a result bit


class MapError(Exception):
    pass


# CELL PINS
def lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1].split("[")[0]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
    return directions


# CONNECTIVITY
class Graph:
    def __init__(self, module, directions, modules):
        self.module = module
        self.directions = directions
        self.modules = modules
        self.alias = {}
        for left, right in module.aliases:
            if self.root(left) != self.root(right):
                self.alias[self.root(left)] = self.root(right)
        self.drivers = {}
        self.loads = {}
        for instance, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in enumerate(reversed(nets)):
                    node = (instance, pin, bit)
                    if direction == "output":
                        self.drivers[self.root(net)] = node
                    else:
                        self.loads.setdefault(self.root(net), []).append(node)
        self.inputs = set()
        for name, direction, width in module.ports:
            if direction == "input":
                self.inputs.update(self.root(f"{name}[{bit}]" if width > 1 else name) for bit in range(width))

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        if master in self.modules:
            return next((direction for name, direction, _ in self.modules[master].ports if name == pin), None)
        return self.directions.get(master, {}).get(pin)

    def master(self, instance):
        return self.module.instances[instance][0]

    def is_stop(self, master):
        return bool(REGISTER.match(master)) or master in MACROS or master in self.modules

    def net(self, instance, pin, bit=0):
        nets = self.module.instances[instance][1][pin]
        return self.root(nets[len(nets) - 1 - bit])

    def backward(self, net):
        """The register, macro and partition pins, and the input ports, that drive a net through logic."""
        found = set()
        stack = [self.root(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.inputs:
                found.add(("port", net, 0))
            driver = self.drivers.get(net)
            if driver is None:
                continue
            instance = driver[0]
            master, pins = self.module.instances[instance]
            if self.is_stop(master):
                found.add(driver)
                continue
            for pin, nets in pins.items():
                if self.direction(master, pin) == "input":
                    stack += [self.root(bit) for bit in nets]
        return found

    def forward(self, net):
        """The registers whose data input a net reaches through logic."""
        found = set()
        stack = [self.root(net)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin, _ in self.loads.get(net, []):
                master, pins = self.module.instances[instance]
                if REGISTER.match(master):
                    if pin == "D":
                        found.add(instance)
                elif not self.is_stop(master):
                    for other, nets in pins.items():
                        if self.direction(master, other) == "output":
                            stack += [self.root(bit) for bit in nets]
        return found

    def registers_behind(self, register):
        return {node[0] for node in self.backward(self.net(register, "D"))
                if node[0] != "port" and REGISTER.match(self.master(node[0]))}


# REGISTER NAMES
def bit_ranges(registers):
    """Register bits written as NAME[HIGH:LOW] where their indices run on."""
    groups = {}
    singles = []
    for name in registers:
        match = re.fullmatch(r"(.*)\[(\d+)\](\$\w+)?", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(re.sub(r"\$\w+$", "", name))
    parts = []
    for base, indices in sorted(groups.items()):
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts + sorted(singles))


def register_name(name):
    return re.sub(r"\$\w+$", "", name)


# PARTITION COLLARS
def partition_flags(level, graph, layout):
    """{flag bit: row} for one partition: the macro whose read data the flag's compare takes, its sticky
    flop and the capture register bits that are compared."""
    module = graph.module
    macros = sorted(name for name, (master, _) in module.instances.items() if master in MACROS)
    captures = {}
    for macro in macros:
        master, pins = module.instances[macro]
        captures[macro] = set()
        for pin, nets in pins.items():
            if graph.direction(master, pin) == "output":
                for net in nets:
                    captures[macro] |= graph.forward(net)
    captured_anywhere = set().union(*captures.values())

    width = next((width for name, direction, width in module.ports if name == FLAG_PORT and direction == "output"), 0)
    if width == 0:
        raise MapError(f"{level} has no output {FLAG_PORT}")
    rows = {}
    for bit in range(width):
        sources = graph.backward(f"{FLAG_PORT}[{bit}]" if width > 1 else FLAG_PORT)
        sticky = [node[0] for node in sources if node[0] != "port" and REGISTER.match(graph.master(node[0]))]
        if len(sources) != 1 or len(sticky) != 1:
            raise MapError(f"{level} {FLAG_PORT}[{bit}] is driven by {len(sources)} sources, not one register")
        frontier = set(sticky)
        seen = set(sticky)
        compared = set()
        for _ in range(DEPTH):
            behind = set().union(*(graph.registers_behind(register) for register in frontier))
            compared = behind & captured_anywhere
            if compared:
                break
            frontier = behind - seen
            seen |= frontier
        matched = [macro for macro in macros if captures[macro] & compared]
        if len(matched) != 1:
            raise MapError(f"{level} {FLAG_PORT}[{bit}] compares read data of {len(matched)} macros, not one")
        macro = matched[0]
        if macro not in layout.components:
            raise MapError(f"{level}: {macro} is not placed in {layout.path}")
        _, x, y, orientation = layout.components[macro]
        rows[bit] = {"macro": macro, "master": module.instances[macro][0], "sticky": register_name(sticky[0]),
                     "compare": bit_ranges(captures[macro] & compared),
                     "place": f"{layout.microns(x):.2f}, {layout.microns(y):.2f} {orientation}"}
    flagged = [row["macro"] for row in rows.values()]
    if sorted(flagged) != macros:
        raise MapError(f"{level}: the flags cover {sorted(flagged)}, not every macro {macros}")
    return rows


# RESULT BITS
def result_sources(graph):
    """{result bit: (partition instance, flag bit, registers between)} at the top."""
    results = {}
    for name, (master, _) in graph.module.instances.items():
        match = RESULT.match(name)
        if match and REGISTER.match(master):
            results[int(match.group(1))] = name
    if not results:
        raise MapError(f"{TOP} has no result register matching {RESULT.pattern}")
    sources = {}
    for bit, register in sorted(results.items()):
        parents = {register: None}
        frontier = [register]
        found = []
        for _ in range(DEPTH):
            following = []
            for current in frontier:
                for node in graph.backward(graph.net(current, "D")):
                    instance, pin, flag = node
                    if instance == "port":
                        continue
                    master = graph.master(instance)
                    if master in graph.modules and pin == FLAG_PORT:
                        found.append((instance, flag, current))
                    elif REGISTER.match(master) and instance not in parents:
                        parents[instance] = current
                        following.append(instance)
            if found:
                break
            frontier = following
        if len(found) != 1:
            raise MapError(f"result bit {bit} is fed by {len(found)} partition flags, not one")
        instance, flag, current = found[0]
        between = []
        while current != register:
            between.append(register_name(current))
            current = parents[current]
        sources[bit] = (instance, flag, between)
    return sources


# CONTROLLER SEQUENCE
def controller_sequence(controller, package):
    text = open(controller).read()
    comment = re.search(r"// MARCH C- ELEMENTS\s*\n\s*//([^\n]*)", text)
    last = re.search(r"LAST_ELEMENT\s*=\s*\d+'d(\d+)", text)
    descending = re.search(r"assign\s+descending\s*=([^;]*);", text)
    two_ops = re.search(r"assign\s+two_ops\s*=([^;]*);", text)
    start = re.search(r"START_CYCLE\s*=\s*(\d+)", text)
    drain = re.search(r"DRAIN_CYCLES\s*=\s*(\d+)", text)
    width = re.search(r"MBIST_ADDR_W\s*=\s*(\d+)", open(package).read())
    if not all((comment, last, descending, two_ops, start, drain, width)):
        raise MapError(f"{controller}: the element list, its decode or its cycle counts cannot be read")
    elements = [(int(number), order, operations.replace(" ", "").split(","))
                for number, order, operations in re.findall(r"(\d+)\s+(up|down)\(([^)]*)\)", comment.group(1))]
    last_element = int(last.group(1))
    down = {int(number) for number in re.findall(r"element\s*==\s*\d+'d(\d+)", descending.group(1))}
    single = {int(number) for number in re.findall(r"element\s*!=\s*\d+'d(\d+)", two_ops.group(1))}
    if "LAST_ELEMENT" in two_ops.group(1):
        single.add(last_element)

    # The list in the comment must match the decode that the controller runs.
    if [number for number, _, _ in elements] != list(range(last_element + 1)):
        raise MapError(f"{controller}: the element list does not run 0 to {last_element}")
    for number, order, operations in elements:
        if (order == "down") != (number in down) or (len(operations) == 1) != (number in single):
            raise MapError(f"{controller}: element {number} {order}({','.join(operations)}) differs from the decode")
    passes = ["solid", "checkerboard"] if re.search(r"checkerboard\s*<=\s*1'b1", text) else ["solid"]
    return {"elements": elements, "passes": passes, "addresses": 2 ** int(width.group(1)),
            "start": int(start.group(1)), "drain": int(drain.group(1))}


# PAGE
def table(header, rows):
    cells = [header] + [tuple(str(cell) for cell in row) for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines)


def render(stage, rows, sequence):
    steps = [(number, order, ", ".join(operations)) for number, order, operations in sequence["elements"]]
    operations = sum(len(operations) for _, _, operations in sequence["elements"])
    cycles = operations * sequence["addresses"] * len(sequence["passes"])
    if len(sequence["passes"]) > 1:
        backgrounds = f"first with a {sequence['passes'][0]} background and then with a {sequence['passes'][1]} one"
    else:
        backgrounds = f"with a {sequence['passes'][0]} background"
    return f""".. Generated by scripts/mbist_map.py from the {stage} netlists and DEF files of every level and the MBIST controller's RTL (make mbist-map). Edit the generator, not this page.

MBIST connection map
====================

The MBIST controller in the top runs March C- on all {len(rows)} macros at once.
Each macro has a sticky fail flag in its partition, and the controller copies
the flags into its result register when the run ends. The bit number is the
bit of the MBIST result that reports the macro.

Sequence
--------

The controller waits {sequence['start']} cycles after reset, then runs the elements
below over {sequence['addresses']} addresses, {backgrounds}.
A run takes {cycles:,} march cycles and a drain of {sequence['drain']} cycles, after which
``bist_done`` rises with the result.

{table(("Element", "Order", "Operations"), steps)}

Connections
-----------

The map is traced in the final netlists. The flag pin is the partition pin that
reaches the result bit, through the top registers named under *through*. The
sticky flop drives that pin, and the compare point lists the capture register
bits that the flop's compare reads and that the macro's read data reaches. The
macro's place is its origin and orientation in the partition's DEF, in um.
Instance names inside a partition are the netlist's, with ``.`` between levels
of the RTL.

{table(("Bit", "Flag pin", "Through", "Macro", "Master", "Place", "Sticky flop", "Compare point"), rows)}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="folder with LEVEL/STAGE.v and LEVEL/STAGE.def")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's STAGE.v and STAGE.def in DIR, not in BUILD/LEVEL")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--output", default="doc/mbist_map.rst")
    args = parser.parse_args()

    try:
        folders = {level: os.path.join(args.build, level) for level in PARTITIONS + (TOP,)}
        for item in args.folder:
            level, _, folder = item.partition("=")
            if level not in folders or not folder:
                raise MapError(f"--folder {item} does not name a level and a folder")
            folders[level] = folder
        netlists = {level: os.path.join(folders[level], f"{args.stage}.v") for level in PARTITIONS + (TOP,)}
        layouts = {level: os.path.join(folders[level], f"{args.stage}.def") for level in PARTITIONS}
        lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs += [os.path.join(args.platform, "lef", f"{macro}.lef") for macro in MACROS]
        controller = os.path.join(args.rtl, "riu_mbist.sv")
        package = os.path.join(args.rtl, "riu_pkg.sv")
        needed = list(netlists.values()) + list(layouts.values()) + lefs + [controller, package]
        if missing := [path for path in needed if not os.path.isfile(path)]:
            raise MapError(f"missing {', '.join(missing)}")
        directions = lef_directions(lefs)
        modules = {}
        for path in netlists.values():
            modules.update(parse_netlist(path))

        # Partition flags, then the top's result bits that read them.
        flags = {level: partition_flags(level, Graph(modules[level], directions, modules), Layout(layouts[level]))
                 for level in PARTITIONS}
        top = Graph(modules[TOP], directions, modules)
        rows = []
        for bit, (instance, flag, between) in sorted(result_sources(top).items()):
            row = flags[top.master(instance)].get(flag)
            if row is None:
                raise MapError(f"result bit {bit} reads {instance}/{FLAG_PORT}[{flag}], which has no macro")
            rows.append((bit, f"{instance}/{FLAG_PORT}[{flag}]", ", ".join(between) or "none",
                         f"``{row['macro']}``", row["master"], row["place"], f"``{row['sticky']}``",
                         f"``{row['compare']}``"))
        expected = sum(len(flags[master]) for master, _ in modules[TOP].instances.values() if master in PARTITIONS)
        if [row[0] for row in rows] != list(range(expected)):
            raise MapError(f"result bits {[row[0] for row in rows]} do not cover the {expected} macros")
        text = render(args.stage, rows, controller_sequence(controller, package))
    except MapError as error:
        print(f"mbist_map: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as out:
        out.write(text)
    print(f"wrote {args.output}: {len(rows)} result bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
