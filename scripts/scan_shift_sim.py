#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist and checks what comes out."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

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

        def sinks(net, invert):
            found = []
            for bit in outputs.get(net, []):
                found.append(("out", bit, invert))
            for instance, pin, bit in loads.get(net, []):
                master = module.instances[instance][0]
                if CHAIN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, invert))
                elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                    found += sinks(pin_net(instance, "Y"), invert ^ bool(INVERTERS.match(master)))
                elif master in self.modules and pin == "scan_in":
                    found.append(("block", (instance, bit), invert))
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
            while True:
                found = sinks(net, invert)
                if len(found) != 1:
                    raise SystemExit(f"{module.name} chain {index}: {len(found)} scan sinks after {length} flops "
                                     f"{'(open)' if not found else '(forks)'}")
                kind, where, invert = found[0]
                if kind == "out":
                    chains[index] = {"out": where, "length": length, "invert": invert, "first": first,
                                     "last": last, "path": path}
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
                    net = pin_net(where, "QN")
                else:
                    instance, bit = where
                    block = self.chains_of(module.instances[instance][0])[bit]
                    path.append(f"{instance}/scan_in[{bit}]")
                    first = first or f"{instance}/{block['first']}"
                    last = f"{instance}/{block['last']}"
                    length += block["length"]
                    invert ^= block["invert"]
                    net = pin_net(instance, "scan_out", block["out"])
        flops = {name for name, (master, _) in module.instances.items()
                 if CHAIN_FLOP.match(master) and not SPARE.match(name)}
        if flops - visited:
            missing = sorted(flops - visited)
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


# BROKEN CHAIN
# For the check of the check: the middle flop of the first chain loses its
# scan input, so that the pattern must stop there.
def break_chain(path, flop, folder):
    text = open(path).read()
    escaped = re.escape("\\" + flop + " ") if re.search(r"[^\w$]", flop) else re.escape(flop) + r"\s"
    match = re.search(escaped + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise SystemExit(f"cannot find {flop} in {path}")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1), count=1)
    target = os.path.join(folder, "broken_" + os.path.basename(path))
    with open(target, "w") as out:
        out.write(text[:match.start(1)] + body + text[match.end(1):])
    return target


# TESTBENCH
def testbench(top, chains, seed):
    cycles = 2 * max(chain["length"] for chain in chains.values()) + 8
    order = sorted(chains)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    lines.append(f"  localparam int CHAINS = {len(order)};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    for name, values in (("SCAN_IN", order), ("SCAN_OUT", [chains[i]["out"] for i in order]),
                         ("LENGTH", [chains[i]["length"] for i in order]),
                         ("INVERT", [int(chains[i]["invert"]) for i in order])):
        kind = "bit" if name == "INVERT" else "int"
        lines.append(f"  localparam {kind} {name} [CHAINS] = '{{{', '.join(str(value) for value in values)}}};")
    connections = []
    for name, direction, width in top.ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append(f"""
  bit pattern [CHAINS][CYCLES];
  int errors = 0;
  int checked = 0;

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
              $display("chain %0d (scan_in[%0d] to scan_out[%0d]) cycle %0d: got %b, want %b", c, SCAN_IN[c],
                       SCAN_OUT[c], t + 1, scan_out[SCAN_OUT[c]], pattern[c][t + 1 - LENGTH[c]] ^ INVERT[c]);
            errors++;
          end
        end
      end
    end
    if (errors > 0 || checked == 0)
      $error("scan shift FAILED: %0d of %0d bits wrong", errors, checked);
    else
      $display("scan shift PASSED: %0d chains, %0d bits checked", CHAINS, checked);
    $finish;
  end
endmodule
""")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="module whose scan ports are driven")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its partitions")
    parser.add_argument("--out", required=True, help="folder for the testbench and the run")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", action="store_true", help="cut the first chain in its middle")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    modules = {}
    for path in args.netlists:
        modules.update(parse_netlist(path))
    if args.top not in modules:
        raise SystemExit(f"{args.top} is in none of the netlists")
    chains = Tracer(modules).chains_of(args.top)
    total = sum(chain["length"] for chain in chains.values())
    print(f"{args.top}: {len(chains)} chains, {total} flops, lengths "
          f"{min(c['length'] for c in chains.values())} to {max(c['length'] for c in chains.values())}")

    netlists = list(args.netlists)
    if args.break_chain:
        first = chains[min(chains)]
        flop = next(step for step in first["path"][len(first["path"]) // 2:] if "/" not in step)
        netlists[0] = break_chain(netlists[0], flop, args.out)
        print(f"broken: SI of {flop} tied low")

    cells = other_cells(modules)
    with open(os.path.join(args.out, "cells_own.v"), "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write(sequential_models({cell for cell in cells if SEQUENTIAL.match(cell) or PHYSICAL.match(cell)}))
        out.write(macro_stubs(args.platform, {cell for cell in cells if cell in MACROS}))
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as out:
        out.write(testbench(modules[args.top], chains, args.seed))
    files = cell_models(args.platform, args.out) + [os.path.join(args.out, "cells_own.v")]
    files += [os.path.abspath(path) for path in netlists] + [os.path.join(args.out, "scan_shift_tb.sv")]
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")

    command = shlex.split(args.simulator) + ["-f", os.path.join(args.out, "files.f"), "--top", "scan_shift_tb"]
    result = subprocess.run(command, cwd=args.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        log.write(result.stdout)
    passed = result.returncode == 0 and "scan shift PASSED" in result.stdout
    print("\n".join(line for line in result.stdout.splitlines() if "scan shift" in line or "chain " in line))
    print(f"{args.top}: scan shift {'PASS' if passed else 'FAIL'} (log {os.path.join(args.out, 'sim.log')})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
