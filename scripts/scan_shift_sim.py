#!/usr/bin/env python3
"""Shifts a random pattern through every chain of the scan chain map in a netlist and checks what comes out."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

CHAIN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
SEQUENTIAL = re.compile(r"^(SDFH|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")
FLAVORS = ("R", "L", "SL")
MACROS = ("fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, width)
        self.widths = {}
        self.instances = {}        # name -> (master, {pin: [net bits]})
        self.aliases = []


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlist(path):
    modules = {}
    tokens = tokens_of(open(path).read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def expression(module):
        if peek() == "{":
            take()
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        name = take()
        if name.startswith("\\"):
            name = name[1:]
        if re.match(r"\d+'", name):
            return ["const:" + name]
        if peek() == "[":
            take()
            high = int(take())
            low = high
            if peek() == ":":
                take()
                low = int(take())
            take()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        width = module.widths.get(name)
        if width:
            return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = 1
                if peek() == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = abs(high - low) + 1
                while True:
                    name = take().lstrip("\\")
                    if width > 1:
                        module.widths[name] = width
                    if word != "wire":
                        module.ports.append((name, word, width))
                    if take() == ";":
                        break
            elif word == "assign":
                left = expression(module)
                take()
                right = expression(module)
                take()
                module.aliases += list(zip(left, right))
            else:
                master = word
                name = take().lstrip("\\")
                take()
                pins = {}
                while peek() != ")":
                    if take() == ".":
                        pin = take().lstrip("\\")
                        take()
                        pins[pin] = expression(module) if peek() != ")" else []
                        take()
                take()
                take()
                module.instances[name] = (master, pins)
        take()
        modules[module.name] = module
    return modules


# CHAINS
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}

    def chains_of(self, name):
        if name not in self.chains:
            self.chains[name] = self._trace(self.modules[name])
        return self.chains[name]

    def _trace(self, module):
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.aliases:
            if root(left) != root(right):
                alias[root(left)] = root(right)

        loads = {}
        outputs = {}
        for instance, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    loads.setdefault(root(net), []).append((instance, pin, bit))
        for name, direction, width in module.ports:
            if direction == "output" and name.startswith("scan_out"):
                for bit in range(width):
                    net = f"{name}[{bit}]" if width > 1 else name
                    outputs.setdefault(root(net), []).append(bit)

        def pin_net(instance, pin, bit=0):
            nets = module.instances[instance][1][pin]
            return root(nets[len(nets) - 1 - bit])

        # Each sink comes with the buffers, inverters and delay cells passed on the way.
        def sinks(net, invert, passed=()):
            found = []
            for bit in outputs.get(net, []):
                found.append(("out", bit, invert, passed))
            for instance, pin, bit in loads.get(net, []):
                master = module.instances[instance][0]
                if CHAIN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, invert, passed))
                elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                    found += sinks(pin_net(instance, "Y"), invert ^ bool(INVERTERS.match(master)), passed + (master,))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, bit), invert, passed))
            return found

        scan_in = [port for port in module.ports if port[0] == "scan_in"]
        if not scan_in:
            raise SystemExit(f"{module.name} has no scan_in port")
        width = scan_in[0][2]
        chains = {}
        visited = set()
        for index in range(width):
            net = root(f"scan_in[{index}]" if width > 1 else "scan_in")
            length = 0
            invert = False
            first = last = None
            path = []
            flops = []
            cells = 0
            delay_cells = 0
            while True:
                found = sinks(net, invert)
                if len(found) != 1:
                    raise SystemExit(f"{module.name} chain {index}: {len(found)} scan sinks after {length} flops "
                                     f"{'(open)' if not found else '(forks)'}")
                kind, where, invert, passed = found[0]
                cells += len(passed)
                delay_cells += sum(1 for master in passed if master.startswith("HB"))
                if kind == "out":
                    chains[index] = {"out": where, "length": length, "invert": invert, "first": first,
                                     "last": last, "path": path, "flops": flops, "cells": cells,
                                     "delay_cells": delay_cells}
                    break
                if kind == "flop":
                    if where in visited:
                        raise SystemExit(f"{module.name} chain {index}: {where} reached twice")
                    visited.add(where)
                    path.append(where)
                    first = first or where
                    last = where
                    length += 1
                    invert = not invert
                    flops.append(((where,), invert))
                    net = pin_net(where, "QN")
                else:
                    instance, bit = where
                    block = self.chains_of(module.instances[instance][0])[bit]
                    path.append(f"{instance}/scan_in[{bit}]")
                    first = first or f"{instance}/{block['first']}"
                    last = f"{instance}/{block['last']}"
                    length += block["length"]
                    flops += [((instance,) + names, invert ^ polarity) for names, polarity in block["flops"]]
                    invert ^= block["invert"]
                    cells += block["cells"]
                    delay_cells += block["delay_cells"]
                    net = pin_net(instance, "scan_out", block["out"])
        own_flops = {name for name, (master, _) in module.instances.items()
                     if CHAIN_FLOP.match(master) and not SPARE.match(name)}
        if own_flops - visited:
            missing = sorted(own_flops - visited)
            raise SystemExit(f"{module.name}: {len(missing)} scan flops in no chain, first {missing[0]}")
        return chains


# MODELS
# The sequential cells get models of their own with nonblocking outputs:
# the kit's flops update at once, so that a flop behind a clock buffer takes
# the new value of its neighbour in a zero-delay simulation.
def sequential_models(masters):
    text = []
    for master in sorted(masters):
        if master.startswith("SDFH"):
            text.append(f"module {master} (output reg QN, input D, SE, SI, CLK);\n"
                        "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
        elif master.startswith("ICG"):
            text.append(f"module {master} (output GCLK, input ENA, SE, CLK);\n"
                        "  reg open;\n"
                        "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                        "  assign GCLK = CLK & open;\nendmodule\n")
        elif PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule\n")
        else:
            raise SystemExit(f"no model for {master}")
    return "\n".join(text)


def cell_models(platform, folder):
    files = []
    for path in sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*.v"))):
        if "_SEQ_" in path:
            continue
        text = open(path).read()
        for flavor in FLAVORS:
            target = os.path.join(folder, f"{flavor}_{os.path.basename(path)}")
            with open(target, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            files.append(target)
    return files


# SRAMs are black boxes in shift: their outputs are unknown.
def macro_stubs(platform, masters):
    text = []
    for master in sorted(masters):
        lef = open(os.path.join(platform, "lef", f"{master}.lef")).read()
        ports = {}
        for name, direction in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", lef):
            base, _, index = name.partition("[")
            width = int(index.rstrip("]")) + 1 if index else 1
            ports[base] = (direction.lower(), max(width, ports.get(base, ("", 0))[1]))
        lines = [f"module {master} ("]
        lines.append(",\n".join(f"  {direction} [{width - 1}:0] {base}" for base, (direction, width) in ports.items()))
        lines.append(");")
        for base, (direction, width) in ports.items():
            if direction == "output":
                lines.append(f"  assign {base} = 'x;")
        lines.append("endmodule\n")
        text.append("\n".join(lines))
    return "\n".join(text)


def other_cells(modules):
    masters = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            if master not in modules:
                masters.add(master)
    return masters


# SCAN MAP
# The chains that the shift must find are those of the scan chain map, read
# from its tables by level. The columns are cut where the rule lines put them.
RULE = re.compile(r"^=+( +=+)*$")
MAP_COLUMNS = {"scan_in": "scan_in", "scan_out": "out", "length": "length", "polarity": "polarity",
               "first flop": "first", "last flop": "last", "through": "through"}


def read_map(path):
    lines = open(path).read().splitlines()
    tables = {}
    level = None
    position = 0
    while position < len(lines):
        line = lines[position]
        following = lines[position + 1] if position + 1 < len(lines) else ""
        if line.strip() and re.fullmatch(r"-{3,}", following) and len(following) == len(line):
            level = line.split()[0]
            position += 2
            continue
        if not RULE.match(line) or position + 2 >= len(lines) or lines[position + 2] != line:
            position += 1
            continue
        if level is None or level in tables:
            raise SystemExit(f"{path}:{position + 1}: table outside a level's section")
        starts = [match.start() for match in re.finditer(r"=+", line)]

        def cells(text):
            bounds = starts[1:] + [None]
            return [text[begin:end].strip() for begin, end in zip(starts, bounds)]

        header = cells(lines[position + 1])
        for name in ("scan_in", "scan_out", "length", "polarity", "first flop", "last flop"):
            if name not in header:
                raise SystemExit(f"{path}:{position + 2}: table of {level} has no column '{name}'")
        rows = {}
        position += 3
        while position < len(lines) and lines[position] != line:
            values = dict(zip(header, cells(lines[position])))
            try:
                row = {MAP_COLUMNS[name]: value for name, value in values.items() if name in MAP_COLUMNS}
                for name in ("scan_in", "out", "length"):
                    row[name] = int(row[name])
                if row["polarity"] not in ("true", "inverted"):
                    raise ValueError(row["polarity"])
                for name in ("first", "last"):
                    if not re.fullmatch(r"``[^`]+``", row[name]):
                        raise ValueError(row[name])
                    row[name] = row[name][2:-2]
            except (KeyError, ValueError) as error:
                raise SystemExit(f"{path}:{position + 1}: unparsed table row ({error})")
            if row["scan_in"] in rows:
                raise SystemExit(f"{path}:{position + 1}: scan_in {row['scan_in']} listed twice")
            rows[row["scan_in"]] = row
            position += 1
        if position == len(lines):
            raise SystemExit(f"{path}: table of {level} has no closing rule")
        tables[level] = rows
        position += 1
    return tables


def route(modules, level, chain, tracer):
    steps = []
    for step in chain["path"]:
        if "/" in step:
            instance, pin = step.split("/")
            bit = int(pin[len("scan_in["):-1])
            partition = tracer.chains_of(modules[level].instances[instance][0])[bit]
            steps.append(f"{instance} {bit}/{partition['out']}")
    return ", ".join(steps) or "top"


def compare(level, chains, rows, through):
    differences = []
    missing = sorted(set(rows) - set(chains))
    extra = sorted(set(chains) - set(rows))
    if missing or extra or len(rows) != len(chains):
        differences.append(f"{level}: the map lists {len(rows)} chains and the netlist has {len(chains)}"
                           + (f", not in the netlist: scan_in {missing}" if missing else "")
                           + (f", not in the map: scan_in {extra}" if extra else ""))
    for index in sorted(set(rows) & set(chains)):
        row = rows[index]
        chain = chains[index]
        found = {"out": chain["out"], "length": chain["length"],
                 "polarity": "inverted" if chain["invert"] else "true", "first": chain["first"],
                 "last": chain["last"]}
        if "through" in row:
            found["through"] = through[index]
        for name, value in found.items():
            if row[name] != value:
                label = next(column for column, key in MAP_COLUMNS.items() if key == name)
                differences.append(f"{level} chain {index}: {label} is {row[name]} in the map and {value} "
                                   "in the netlist")
    return differences


# BROKEN CHAIN
# For the check of the check: the middle flop of the level's own in the first
# chain that has any loses its scan input, so that the pattern must stop there.
def break_chain(path, flop, folder):
    text = open(path).read()
    if re.search(r"[^\w$]", flop):
        name = re.escape("\\" + flop + " ")
    else:
        name = r"(?<![\w$\\])" + re.escape(flop) + r"\s"
    match = re.search(name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"cannot find {flop} in {path}")
    body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1), count=1)
    if count != 1:
        raise SystemExit(f"{flop} has no SI connection in {path}")
    target = os.path.join(folder, "broken_" + os.path.basename(path))
    with open(target, "w") as out:
        out.write(text[:match.start(1)] + body + text[match.end(1):])
    return target


# TESTBENCH
# The scan ports follow the map. Every flop of a traced chain is also read
# in place over the last SNAPSHOTS cycles, so that the order is checked and
# not only the length.
SNAPSHOTS = 8


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def testbench(top, rows, chains, seed):
    order = sorted(rows)
    cycles = 2 * max([rows[index]["length"] for index in order] + [1]) + 8
    flops = []
    first = []
    for index in order:
        first.append(len(flops))
        flops += chains[index]["flops"] if index in chains else []
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {len(order)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int SNAPSHOTS = {SNAPSHOTS};")
    lines.append(f"  localparam int FLOPS = {max(len(flops), 1)};")
    columns = (("SCAN_IN", order), ("SCAN_OUT", [rows[index]["out"] for index in order]),
               ("LENGTH", [rows[index]["length"] for index in order]),
               ("INVERT", [int(rows[index]["polarity"] == "inverted") for index in order]),
               ("FIRST", first), ("TRACED", [len(chains[index]["flops"]) if index in chains else 0
                                             for index in order]))
    for name, values in columns:
        kind = "bit" if name == "INVERT" else "int"
        lines.append(f"  localparam {kind} {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")
    polarity = "".join(str(int(invert)) for _, invert in reversed(flops)) or "0"
    lines.append(f"  localparam bit [FLOPS-1:0] FLOP_INVERT = {len(polarity)}'b{polarity};")

    connections = []
    for name, direction, width in top.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  wire [FLOPS-1:0] state;")
    if not flops:
        lines.append("  assign state = '0;")
    for position, (names, _) in enumerate(flops):
        lines.append(f"  assign state[{position}] = dut.{'.'.join(identifier(name) for name in names)}.QN;")
    lines.append(f"""
  bit pattern [CHAINS][CYCLES];
  int errors = 0;
  int checked = 0;
  int flop_errors = 0;
  int flops_checked = 0;

  always #5 clk = ~clk;

  initial begin
    void'($urandom({seed}));
    foreach (pattern[c, t]) pattern[c][t] = 1'($urandom);
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    #2;
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[SCAN_IN[c]] = pattern[c][t];
      @(posedge clk);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= LENGTH[c]) begin
          checked++;
          if (scan_out[SCAN_OUT[c]] !== (pattern[c][t + 1 - LENGTH[c]] ^ INVERT[c])) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out[%0d] is %b, want %b", SCAN_IN[c], t + 1, SCAN_OUT[c],
                       scan_out[SCAN_OUT[c]], pattern[c][t + 1 - LENGTH[c]] ^ INVERT[c]);
            errors++;
          end
        end
        if (t + SNAPSHOTS >= CYCLES) begin
          for (int k = 0; k < TRACED[c]; k++) begin
            flops_checked++;
            if (state[FIRST[c] + k] !== (pattern[c][t - k] ^ FLOP_INVERT[FIRST[c] + k])) begin
              if (flop_errors < 10)
                $display("chain %0d cycle %0d: flop %0d of %0d is %b, want %b", SCAN_IN[c], t + 1, k + 1, TRACED[c],
                         state[FIRST[c] + k], pattern[c][t - k] ^ FLOP_INVERT[FIRST[c] + k]);
              flop_errors++;
            end
          end
        end
      end
    end
    if (errors > 0 || flop_errors > 0 || checked == 0)
      $error("scan shift FAILED: %0d of %0d bits wrong at scan_out, %0d of %0d flop states wrong", errors, checked,
             flop_errors, flops_checked);
    else
      $display("scan shift PASSED: %0d chains, %0d bits checked at scan_out, %0d flop states checked", CHAINS,
               checked, flops_checked);
    $finish;
  end
endmodule
""")
    return "\n".join(lines), len(flops)


# RUN
def shift(args):
    started = time.monotonic()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    for path in args.netlists + [args.map]:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")
    modules = {}
    for path in args.netlists:
        modules.update(parse_netlist(path))
    if args.top not in modules:
        raise SystemExit(f"{args.top} is in none of the netlists")
    tracer = Tracer(modules)
    chains = tracer.chains_of(args.top)
    total = sum(chain["length"] for chain in chains.values())
    print(f"{args.top}: {len(chains)} chains, {total} flops, lengths "
          f"{min(c['length'] for c in chains.values())} to {max(c['length'] for c in chains.values())}, "
          f"{sum(c['cells'] for c in chains.values())} buffers, inverters and delay cells between them "
          f"({sum(c['delay_cells'] for c in chains.values())} delay cells)")

    # AGAINST THE MAP
    tables = read_map(args.map)
    differences = []
    for level in sorted(tracer.chains):
        if level not in tables:
            raise SystemExit(f"{args.map} has no table of {level}")
        through = {index: route(modules, level, chain, tracer) for index, chain in tracer.chains[level].items()}
        differences += compare(level, tracer.chains[level], tables[level], through)
    rows = tables[args.top]
    widths = {name: width for name, direction, width in modules[args.top].ports}
    unknown = [index for index, row in rows.items()
               if index >= widths.get("scan_in", 0) or row["out"] >= widths.get("scan_out", 0)]
    if unknown:
        differences.append(f"{args.top}: the map's chains {unknown} use scan bits that the level does not have")
        rows = {index: row for index, row in rows.items() if index not in unknown}
    for line in differences[:20]:
        print(line)
    if len(differences) > 20:
        print(f"... {len(differences) - 20} more differences from the map")
    if not rows:
        raise SystemExit(f"no chain of {args.top} to shift")

    netlists = list(args.netlists)
    if args.break_chain:
        own = {index: [names[0] for names, _ in chains[index]["flops"] if len(names) == 1]
               for index in sorted(rows) if index in chains}
        chain = next((index for index, flops in own.items() if flops), None)
        if chain is None:
            raise SystemExit(f"{args.top} has no flop of its own in a chain to cut")
        flop = own[chain][len(own[chain]) // 2]
        netlists[0] = break_chain(netlists[0], flop, args.out)
        print(f"broken: SI of {flop} in chain {chain} tied low")
    traced = time.monotonic() - started

    # SIMULATION
    cells = other_cells(modules)
    with open(os.path.join(args.out, "cells_own.v"), "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(sequential_models({cell for cell in cells if SEQUENTIAL.match(cell) or PHYSICAL.match(cell)}))
        out.write(macro_stubs(args.platform, {cell for cell in cells if cell in MACROS}))
    bench, flop_count = testbench(modules[args.top], rows, chains, args.seed)
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as out:
        out.write(bench)
    files = cell_models(args.platform, args.out) + [os.path.join(args.out, "cells_own.v")]
    files += [os.path.abspath(path) for path in netlists] + [os.path.join(args.out, "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb"]
    log_path = os.path.join(args.out, "sim.log")
    begun = time.monotonic()
    try:
        result = subprocess.run(command, cwd=args.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, status = result.stdout, result.returncode
    except FileNotFoundError:
        raise SystemExit(f"no simulator '{command[0]}'")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nstopped after {args.timeout} s\n"
        status = None
    simulated = time.monotonic() - begun
    with open(log_path, "w") as log:
        log.write(output)
    for line in output.splitlines():
        if "scan shift" in line or line.startswith("chain "):
            print(line)

    passed = re.search(r"^scan shift PASSED: (\d+) chains, (\d+) bits checked at scan_out, (\d+) flop states",
                       output, re.M)
    timing = f"trace {traced:.1f} s, simulation {simulated:.1f} s"
    if status is None:
        problem = f"simulation stopped after {args.timeout} s"
    elif status != 0 or not passed:
        problem = "simulation failed"
    elif int(passed.group(1)) != len(rows) or int(passed.group(3)) != SNAPSHOTS * flop_count:
        problem = f"simulation checked {passed.group(1)} chains and {passed.group(3)} flop states, not " \
                  f"{len(rows)} and {SNAPSHOTS * flop_count}"
    else:
        problem = None
    if differences or problem:
        reasons = ([f"{len(differences)} differences from {args.map}"] if differences else []) + \
                  ([problem] if problem else [])
        print(f"FAIL scan-shift: {args.top} {', '.join(reasons)} ({timing}, log {log_path})")
        return 1
    print(f"PASS scan-shift: {args.top} {len(rows)} chains as in {args.map}, {total} flops, {passed.group(2)} bits "
          f"at scan_out and {passed.group(3)} flop states checked ({timing})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module whose scan ports are driven")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--map", required=True, help="scan chain map whose chains the netlists must hold")
    parser.add_argument("--out", required=True, help="folder for the testbench and the run")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds the simulation may take")
    parser.add_argument("--break-chain", action="store_true", help="cut the first chain with own flops in its middle")
    args = parser.parse_args()
    try:
        return shift(args)
    except SystemExit as error:
        if error.code in (0, None) or isinstance(error.code, int):
            raise
        print(f"FAIL scan-shift: {args.top} {error.code}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
