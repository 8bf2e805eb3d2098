#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOP = "riu_top"
WRAPPERS = ("riu_sram_256x128", "riu_sram_256x34", "riu_regfile_64x64")
MACROS = 28
FABRIC_MACROS = 8
BANK_MACROS = 5
FLAG_PORT = "mbist_fail"
KEYWORDS = {"module", "if", "else", "for", "assign", "always_ff", "always_comb", "begin", "end",
            "case", "return", "function", "task", "typedef", "localparam", "parameter"}


class MapError(Exception):
    pass


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.ports = {}
        self.instances = []
        self.params = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def matching_paren(text, start):
    depth = 0
    for i in range(start, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i
    raise MapError(f"unbalanced parentheses after offset {start}")


def parse_connections(body):
    connections = {}
    i = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, i)
        if not match:
            return connections
        close = matching_paren(body, match.end() - 1)
        connections[match.group(1)] = " ".join(body[match.end():close].split())
        i = close + 1


def parse_modules(sources):
    modules = {}
    for path in sources:
        text = strip_comments(path.read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name = match.group(1)
            if name in modules:
                raise MapError(f"module {name} is defined twice")
            modules[name] = Module(name, match.group(2))

    for module in modules.values():
        header_end = module.text.find(");")
        header = module.text[:header_end]
        for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)(\w+)", header):
            module.ports[match.group(3)] = match.group(1)
        for match in re.finditer(r"\blocalparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", module.text):
            module.params[match.group(1)] = int(match.group(2))

        for kind in modules:
            pattern = re.compile(r"(?<![\w.])" + kind + r"\s*(#\s*\()?")
            for match in pattern.finditer(module.text):
                i = match.end()
                if match.group(1):
                    i = matching_paren(module.text, match.end() - 1) + 1
                name_match = re.compile(r"\s*(\w+)\s*\(").match(module.text, i)
                if not name_match or name_match.group(1) in KEYWORDS:
                    continue
                close = matching_paren(module.text, name_match.end() - 1)
                body = module.text[name_match.end():close]
                module.instances.append((kind, name_match.group(1), parse_connections(body)))
    return modules


def find_wrappers(modules, module, path, partition, found):
    for kind, name, connections in module.instances:
        here = path + [name]
        if kind in WRAPPERS:
            if partition is None:
                raise MapError(f"{'/'.join(here)} is not inside a partition")
            found.append((kind, here, partition, connections))
        elif kind in modules:
            level = partition
            if partition is None:
                level = (kind, name, connections)
            find_wrappers(modules, modules[kind], here, level, found)


def macro_number(partition, path):
    kind, name, connections = partition
    wrapper = path[-1]
    if kind == "riu_fabric":
        match = re.fullmatch(r"u_(ingress|egress)_ram(\d)", wrapper)
        if not match or int(match.group(2)) > 3:
            raise MapError(f"{'/'.join(path)}: not a fabric buffer macro name")
        local = int(match.group(2)) + (4 if match.group(1) == "egress" else 0)
        return local, local

    if kind == "riu_bank":
        match = re.fullmatch(r"u_bank(\d)", name)
        if not match:
            raise MapError(f"{name}: not a bank instance name")
        bank = int(match.group(1))
        strap = re.fullmatch(r"(?:\d*'[dD])?(\d+)", connections.get("bank_index", ""))
        if not strap or int(strap.group(1)) != bank:
            raise MapError(f"{name}: bank_index is tied to '{connections.get('bank_index')}', not {bank}")
        if wrapper == "u_tag_ram":
            local = 4
        else:
            match = re.fullmatch(r"u_data_ram(\d)", wrapper)
            if not match or int(match.group(1)) > 3:
                raise MapError(f"{'/'.join(path)}: not a bank macro name")
            local = int(match.group(1))
        return FABRIC_MACROS + BANK_MACROS * bank + local, local

    raise MapError(f"{'/'.join(path)} sits in {kind}, which holds no macros")


def slice_bits(expr, net):
    match = re.fullmatch(re.escape(net) + r"(?:\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expr)
    if not match:
        return None
    if match.group(1) is None:
        return None, None
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) is not None else high
    return high, low


def flag_holders(modules, module, port, path):
    holders = []
    for kind, name, connections in module.instances:
        for child_port, expr in connections.items():
            if re.search(r"\b" + re.escape(port) + r"\b", expr) and kind in modules:
                if modules[kind].ports.get(child_port) != "output":
                    continue
                bits = slice_bits(expr, port)
                if bits is None:
                    raise MapError(f"{'/'.join(path + [name])}: cannot read the slice in '{expr}'")
                for inner_path, inner_module, inner_port, inner_low in flag_holders(modules, modules[kind], child_port, path + [name]):
                    low = bits[1] if bits[1] is not None else 0
                    holders.append((inner_path, inner_module, inner_port, inner_low + low))
    if holders:
        return holders
    if re.search(r"\b" + re.escape(port) + r"\b(?:\s*\[[^\]]*\])?\s*<=", module.text):
        return [(path, module, port, 0)]
    raise MapError(f"{'/'.join(path)}: {port} is neither registered here nor driven by an instance")


def evaluate(expr, variables):
    names = set(re.findall(r"[A-Za-z_]\w*", expr))
    unknown = names - set(variables)
    if unknown:
        raise MapError(f"cannot evaluate '{expr}': {', '.join(sorted(unknown))} unknown")
    return int(eval(expr, {"__builtins__": {}}, dict(variables)))


def indexed(text, variables):
    def bits(match):
        inner = match.group(1)
        part = re.fullmatch(r"(.+?)\+:(.+)", inner)
        if part:
            low = evaluate(part.group(1), variables)
            return f"[{low + evaluate(part.group(2), variables) - 1}:{low}]"
        return f"[{evaluate(inner, variables)}]"
    return re.sub(r"\[([^\]]*)\]", bits, text)


def compare_source(module, flag, bit):
    compares = []
    loops = {}
    for match in re.finditer(r"for\s*\(\s*(?:int|genvar)?\s*(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;", module.text):
        limit = match.group(2)
        loops[match.group(1)] = int(limit) if limit.isdigit() else module.params.get(limit)
    for match in re.finditer(r"(\w+)\[(\w+)\]\s*<?=\s*([^;]*);", module.text):
        target, index, right = match.groups()
        source = re.search(r"(\w+)((?:\s*\[[^\]]*\])*)\s*(?:!=|\^)", right)
        if source:
            compares.append((target, index, source.group(1), re.sub(r"\s+", "", source.group(2))))
    # The compares nearest to the flag, following the registers and nets that feed it
    level = {flag}
    seen = set(level)
    while level and not any(c[0] in level for c in compares):
        sources = set()
        for name in level:
            for right in re.findall(r"\b" + re.escape(name) + r"\b(?:\[\w+\])?\s*<?=\s*([^;]*);", module.text):
                sources.update(re.findall(r"[A-Za-z_]\w*", right))
        level = sources - seen
        seen |= level
    compares = [c for c in compares if c[0] in level]
    targets = {target for target, _, _, _ in compares}
    if len(targets) != 1:
        raise MapError(f"{module.name}: expected one set of compares, found {sorted(targets) or 'none'}")

    for target, index, name, selection in compares:
        if index.isdigit() and int(index) == bit:
            return name, indexed(selection, module.params)
    for target, index, name, selection in compares:
        if index in loops and loops[index] is not None and bit < loops[index]:
            return name, indexed(selection, {**module.params, index: bit})
    raise MapError(f"{module.name}: no compare for flag bit {bit}")


def capture_register(modules, parent, collar_path, collar, name):
    if collar.ports.get(name) != "input":
        return "/".join(collar_path) + "/" + name
    net = collar_path[-1]
    for kind, instance, connections in parent.instances:
        if instance == net:
            net = connections.get(name)
    if not net or not re.fullmatch(r"\w+", net):
        raise MapError(f"{'/'.join(collar_path)}: {name} is not connected to a plain net")
    for kind, instance, connections in parent.instances:
        if kind not in modules:
            continue
        for port, expr in connections.items():
            if expr == net and modules[kind].ports.get(port) == "output":
                if not re.search(r"\b" + re.escape(port) + r"\b\s*<=", modules[kind].text):
                    raise MapError(f"{kind}: capture output {port} is not a register")
                return "/".join(collar_path[:-1] + [instance, port])
    raise MapError(f"{'/'.join(collar_path[:-1])}: no instance drives {net}")


def build_map(sources):
    modules = parse_modules(sources)
    if TOP not in modules:
        raise MapError(f"{TOP} not found in the sources")

    wrappers = []
    find_wrappers(modules, modules[TOP], [], None, wrappers)
    if len(wrappers) != MACROS:
        raise MapError(f"found {len(wrappers)} macros, not {MACROS}")

    rows = {}
    holders = {}
    for kind, path, partition, connections in wrappers:
        number, local = macro_number(partition, path)
        if number in rows:
            raise MapError(f"macro {number} appears twice: {'/'.join(path)} and {rows[number][2]}")

        partition_kind, partition_name, _ = partition
        if partition_name not in holders:
            holders[partition_name] = flag_holders(modules, modules[partition_kind], FLAG_PORT, [partition_name])
        owners = [h for h in holders[partition_name] if h[3] <= local]
        if not owners:
            raise MapError(f"{partition_name}: no sticky flag for {FLAG_PORT}[{local}]")
        collar_path, collar, flag, low = max(owners, key=lambda h: h[3])
        bit = local - low

        cell = re.search(r"(\w+)\s+u_macro\s*\(", modules[kind].text)
        if not cell:
            raise MapError(f"{kind} has no u_macro instance")

        parent = modules[TOP]
        for step in collar_path[:-1]:
            parent = modules[next(k for k, n, _ in parent.instances if n == step)]
        source, selection = compare_source(collar, flag, bit)
        capture = capture_register(modules, parent, collar_path, collar, source) + selection

        # The word that the wrapper reads must be the word that is compared
        read = next((e for p, e in connections.items() if modules[kind].ports.get(p) == "output"), "")
        read_word = re.findall(r"\[[^\]]*\]", read.replace(" ", ""))
        capture_word = re.findall(r"\[[^\]]*\]", selection)
        if read_word[-1:] != capture_word[-1:]:
            raise MapError(f"{'/'.join(path)} reads into '{read}' but {capture} is compared")

        rows[number] = (number, partition_kind, "/".join(path), cell.group(1), f"{'/'.join(collar_path)} ({flag}[{bit}])", capture)

    missing = sorted(set(range(MACROS)) - set(rows))
    if missing:
        raise MapError(f"no macro for result bits {missing}")
    return [rows[n] for n in range(MACROS)]


def table(rows):
    header = ("Bit", "Level", "Wrapper instance", "Macro", "Collar (sticky flag)", "Capture register")
    cells = [header] + [tuple(str(c) for c in row) for row in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render(rows):
    return f"""MBIST connection map
====================

This file is generated by ``scripts/mbist_map.py`` from the RTL and is not edited by hand.

The MBIST controller in the top runs March C- on all {MACROS} macros at once.
Each macro has a sticky fail flag in its partition, and its bit number is the
bit of the MBIST result that reports it. Instance paths start at ``{TOP}`` and
use ``/`` between levels. A wrapper holds the test mux in front of its macro,
which is instantiated in it as ``u_macro``. The read data is compared in the
functional capture register named in the last column.

{table(rows)}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", type=pathlib.Path)
    parser.add_argument("--output", default="doc/mbist_map.rst", type=pathlib.Path)
    parser.add_argument("--check", action="store_true", help="fail if the output is not up to date")
    args = parser.parse_args()

    sources = sorted(args.rtl.glob("*.sv"))
    try:
        text = render(build_map(sources))
    except MapError as error:
        print(f"mbist_map: {error}", file=sys.stderr)
        return 1

    if args.check:
        if not args.output.exists() or args.output.read_text() != text:
            print(f"mbist_map: {args.output} is not up to date", file=sys.stderr)
            return 1
        return 0
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
