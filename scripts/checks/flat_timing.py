#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOP = "riu_top"
PARTITIONS = ["riu_bank", "riu_fabric"]
MODES = ["func", "mbist", "shift"]
CORNERS = ["SS", "FF"]
SESSION = Path(__file__).with_name("flat_timing.tcl")

# PORT GROUPS
# A partition pin belongs to the longest group that prefixes its name. The rest,
# the clock aside, are counted as "other".
PORT_GROUPS = {
    "riu_bank": ["req0", "req1", "req_credit", "rsp", "release", "mbist", "cache_req", "cache_rsp", "scan_in",
                 "scan_out"],
    "riu_fabric": ["fab_in", "fab_out", "req0", "req1", "req_credit", "rsp0", "rsp1", "rsp_credit", "release",
                   "bank_error", "mbist", "scan_in", "scan_out"],
}
CLOCK_PORTS = {"clk"}
UNCONSTRAINED = 1e20


def fail(text):
    print(f"FAIL flat-timing: {text}")
    sys.exit(1)


def partition_instances(top_netlist):
    """{instance: level} of the partitions that the top's netlist places."""
    pattern = re.compile(rf"^\s*({'|'.join(PARTITIONS)})\s+(\S+)\s*\(", re.M)
    return {instance.lstrip("\\"): level for level, instance in pattern.findall(Path(top_netlist).read_text())}


def port_group(level, port):
    base = port.split("[")[0]
    matches = [group for group in PORT_GROUPS[level] if base == group or base.startswith(group + "_")]
    return max(matches, key=len) if matches else "other"


def run_session(router, stem, environment):
    """Runs one timing session and returns its log text and its four figures."""
    with open(f"{stem}.log", "w") as log:
        run = subprocess.run(shlex.split(router) + [str(SESSION)], env=environment, stdout=log,
                             stderr=subprocess.STDOUT)
    text = Path(f"{stem}.log").read_text()
    match = re.search(r"^FIGURES setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)", text, re.M)
    if run.returncode != 0 or not match:
        fail(f"the session {stem.name} gave no figures (exit {run.returncode}); see {stem}.log")
    try:
        return text, [float(value) for value in match.groups()]
    except ValueError:
        fail(f"the session {stem.name} gave figures that are not numbers: {match[0]}")


def group_slacks(path, instances):
    """{(level, group): [worst setup, worst hold]} over every copy of a partition, None where unconstrained."""
    worst = {}
    for line in Path(path).read_text().splitlines():
        instance, port, _, setup, hold = line.split()
        level = instances.get(instance)
        if level is None or port.split("[")[0] in CLOCK_PORTS:
            continue
        entry = worst.setdefault((level, port_group(level, port)), [None, None])
        for index, value in enumerate((float(setup), float(hold))):
            if abs(value) < UNCONSTRAINED and (entry[index] is None or value < entry[index]):
                entry[index] = value
    return worst


# PARASITICS
def read_unannotated(path):
    """[(kind, pin, cell, nets, loads)] from a session's list of drivers without full parasitics."""
    if not Path(path).is_file():
        fail(f"no list of unannotated drivers: {path}")
    drivers = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("unannotated", "partial") or not (fields[3] + fields[4]).isdigit():
            fail(f"unparsed line in {path}: {line}")
        drivers.append((fields[0], fields[1], fields[2], int(fields[3]), int(fields[4])))
    return drivers


def port_bits(netlist, module):
    """{port: [bit names, most significant first]} of a module in a netlist."""
    text = Path(netlist).read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{netlist} has no module {module}")
    ports = {}
    for msb, lsb, names in re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body[0], re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                step = -1 if int(msb) >= int(lsb) else 1
                ports[name] = [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]
            else:
                ports[name] = [name]
    return ports


def boundary_gaps(netlists, spefs, instances, corner):
    """Partition pins that the top's netlist connects and that lack their net in the top's SPEF or in the
    partition's own SPEF, and the number of pins checked. The timer joins the two halves of such a net
    and counts its driver as annotated when either half is there, so it does not see a missing one."""
    top_text = Path(netlists[TOP]).read_text()
    bits = {level: port_bits(netlists[level], level) for level in PARTITIONS}
    connected = []
    for level, instance, body in re.findall(rf"^\s*({'|'.join(PARTITIONS)})\s+(\S+)\s*\((.*?)\);", top_text, re.S | re.M):
        instance = instance.lstrip("\\")
        for port, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            nets = [net.strip() for net in nets.strip("{}").split(",")]
            if port not in bits[level] or len(nets) != len(bits[level][port]):
                fail(f"{netlists[TOP]}: {instance}.{port} does not match the ports of {level}")
            connected += [(instance, level, bit) for bit, net in zip(bits[level][port], nets)
                          if net and not re.match(r"\d+'", net)]

    names, top_pins = {}, set()
    for line in open(spefs[(TOP, corner)]):
        if line.startswith("*I "):
            top_pins.add(line.split()[1])
        elif re.match(r"\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name
    top_pins = {(names.get(node.rpartition(":")[0], node.rpartition(":")[0]), node.rpartition(":")[2])
                for node in top_pins}
    level_ports = {level: {line.split()[1] for line in open(spefs[(level, corner)]) if line.startswith("*P ")}
                   for level in PARTITIONS}
    gaps = []
    for instance, level, bit in connected:
        if (instance, bit) not in top_pins:
            gaps.append(f"{instance}/{bit} (top side, {spefs[(TOP, corner)]})")
        if bit not in level_ports[level]:
            gaps.append(f"{instance}/{bit} (partition side, {spefs[(level, corner)]})")
    return gaps, len(connected)


def unannotated_table(drivers, instances):
    """Table of the drivers without parasitics by level and cell, each driver once over every session."""
    counts = {}
    for pin, (cell, nets) in sorted(drivers.items()):
        level = instances.get(pin.split("/")[0], TOP)
        entry = counts.setdefault((level, cell), [0, 0])
        entry[0 if nets == 0 else 1] += 1
    header = ["level", "cell", "no net", "net without load"]
    body = [[level, cell, str(unconnected), str(dangling)] for (level, cell), (unconnected, dangling) in sorted(counts.items())]
    body.append(["all", "", str(sum(entry[0] for entry in counts.values())), str(sum(entry[1] for entry in counts.values()))])
    return rst_table(header, body)


def compare_views(arguments, netlists, spefs, instances, out):
    """Times every mode at each corner once on the partitions' timing views of that mode and once flat, and
    writes a table of the worst slack of each port group with the difference, flat minus views."""
    rows, means = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            view = corner.lower()
            for method in ("views", "flat"):
                stem = out / f"{method}_{mode}_{corner}"
                spef_list = ["-", str(spefs[(TOP, corner)])]
                environment = os.environ | {
                    "PLATFORM_DIR": arguments.platform, "CORNER": corner, "TOP": TOP,
                    "SDC": str(Path("constraints") / TOP / f"{mode}.sdc"), "EXTRA_SDC": "", "PROPAGATED": "1",
                    "REPORT_STEM": str(stem), "PORT_SLACKS": f"{stem}.slack",
                    "PARTITION_INSTANCES": " ".join(sorted(instances))}
                if method == "views":
                    views = [Path(arguments.views.format(level=level, corner=corner, view=view, mode=mode))
                             for level in PARTITIONS]
                    abstracts = [Path(arguments.abstracts.format(level=level)) for level in PARTITIONS]
                    if missing := [str(path) for path in views + abstracts if not path.is_file()]:
                        fail(f"partition views missing: {', '.join(missing)}")
                    environment |= {"LIBERTY_VIEWS": " ".join(map(str, views)),
                                    "ABSTRACTS": " ".join(map(str, abstracts)),
                                    "NETLISTS": str(netlists[TOP]), "SRAM_SDCS": ""}
                else:
                    for instance, level in sorted(instances.items()):
                        spef_list += [instance, str(spefs[(level, corner)])]
                    sram_sdcs = [Path("constraints") / level / "sram.sdc" for level in PARTITIONS]
                    environment |= {"NETLISTS": " ".join(str(netlists[level]) for level in PARTITIONS + [TOP]),
                                    "SRAM_SDCS": " ".join(map(str, sram_sdcs))}
                environment["SPEFS"] = " ".join(spef_list)
                text, _ = run_session(arguments.router, stem, environment)
                mean = re.search(r"^MEAN_ARRIVAL (\S+)", text, re.M)
                if not mean:
                    fail(f"the session {stem.name} gave no mean clock arrival; see {stem}.log")
                means[(method, mode, corner)] = float(mean[1])
                for key, slacks in group_slacks(f"{stem}.slack", instances).items():
                    rows.setdefault(key, {})[(method, mode, corner)] = slacks

    def figure(value):
        return "none" if value is None else f"{value:.1f}"

    def difference(flat, views):
        return "" if flat is None or views is None else f"{flat - views:+.1f}"

    header = ["partition", "group", "mode", "corner", "setup views", "setup flat", "difference",
              "hold views", "hold flat", "difference"]
    body = []
    for level in PARTITIONS:
        for group in PORT_GROUPS[level] + ["other"]:
            if (level, group) not in rows:
                fail(f"{level} has no pin in the group {group}")
            for mode in MODES:
                for corner in CORNERS:
                    views = rows[(level, group)].get(("views", mode, corner))
                    flat = rows[(level, group)].get(("flat", mode, corner))
                    if views is None or flat is None:
                        fail(f"{level} {group}: no {mode} {corner} figures from both sessions")
                    body.append([level, group, mode, corner, figure(views[0]), figure(flat[0]),
                                 difference(flat[0], views[0]), figure(views[1]), figure(flat[1]),
                                 difference(flat[1], views[1])])
    clock_header = ["mode", "corner", "mean views", "mean flat", "difference"]
    clock_body = [[mode, corner, f"{means[('views', mode, corner)]:.1f}", f"{means[('flat', mode, corner)]:.1f}",
                   f"{means[('flat', mode, corner)] - means[('views', mode, corner)]:+.1f}"]
                  for mode in MODES for corner in CORNERS]
    lines = [".. Written by scripts/checks/flat_timing.py (make view-vs-flat). Slack in ps, difference flat minus views.",
             ""] + rst_table(header, body) + ["", ".. Mean clock arrival in ps that the port delays count from.", ""]
    lines += rst_table(clock_header, clock_body)
    table = Path(arguments.port_groups)
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {table}: worst slack in ps of each partition port group in every mode, difference flat minus views")


def rst_table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--stage", default="6_final", help="netlist stage; 6_final is the sign-off one")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the ASAP7 platform folder")
    parser.add_argument("--extra-sdc", default="", help="read after each mode's constraints")
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's netlist in DIR, not in BUILD/LEVEL")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's sign-off run, {signoff} of --spef, by default build/signoff/LEVEL")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--spef", default="{signoff}/parasitics/{corner}.spef",
                        help="parasitics of each level and corner, with {level}, {signoff}, {corner} (SS) and "
                             "{view} (ss)")
    parser.add_argument("--port-groups", metavar="TABLE",
                        help="instead of the check, compare each partition port group's slack on the views and flat")
    parser.add_argument("--views", default="build/views/{level}/{level}_{mode}_{view}.lib",
                        help="partition timing views for --port-groups, with the keys of --spef and {mode}")
    parser.add_argument("--abstracts", default="build/{level}/final/{level}.lef",
                        help="partition abstracts for --port-groups, with {level}")
    parser.add_argument("--endpoints", action="store_true",
                        help="each session also lists every endpoint with negative slack in OUT/MODE_CORNER.failing")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    if not arguments.platform or not Path(arguments.platform, "lib").is_dir():
        fail(f"no platform folder: {arguments.platform}")
    final = arguments.stage == "6_final"

    # INPUTS
    folders = {level: build / level for level in PARTITIONS + [TOP]}
    signoff = {level: Path("build/signoff") / level for level in PARTITIONS + [TOP]}
    for option, paths in (("--folder", folders), ("--signoff", signoff)):
        for item in getattr(arguments, option[2:]):
            level, _, folder = item.partition("=")
            if level not in paths or not folder:
                fail(f"{option} {item} does not name a level and a folder")
            paths[level] = Path(folder)
    netlists = {level: folders[level] / f"{arguments.stage}.v" for level in PARTITIONS + [TOP]}
    spefs = {(level, corner): Path(arguments.spef.format(level=level, signoff=signoff[level], corner=corner,
                                                         view=corner.lower()))
             for level in PARTITIONS + [TOP] for corner in CORNERS}
    sdcs = {mode: Path("constraints") / TOP / f"{mode}.sdc" for mode in MODES}
    sram_sdcs = [Path("constraints") / level / "sram.sdc" for level in PARTITIONS]
    needed = list(netlists.values()) + list(sdcs.values()) + sram_sdcs + (list(spefs.values()) if final else [])
    needed += [Path(arguments.extra_sdc)] if arguments.extra_sdc else []
    if missing := [str(path) for path in needed if not path.is_file()]:
        fail(f"{len(missing)} inputs missing: {', '.join(missing)}")
    instances = partition_instances(netlists[TOP])
    if sorted(set(instances.values())) != sorted(PARTITIONS):
        fail(f"{netlists[TOP]} places {sorted(instances) or 'no partition'}, not every one of {PARTITIONS}")

    # SESSIONS
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.port_groups:
        if not final:
            fail("the port group comparison needs the final stage and its parasitics")
        compare_views(arguments, netlists, spefs, instances, out)
        return
    results = {}
    loaded, unloaded = {}, {}
    for mode in MODES:
        for corner in CORNERS:
            stem = out / f"{mode}_{corner}"
            spef_list = []
            if final:
                spef_list = ["-", str(spefs[(TOP, corner)])]
                for instance, level in sorted(instances.items()):
                    spef_list += [instance, str(spefs[(level, corner)])]
            environment = os.environ | {
                "PLATFORM_DIR": arguments.platform, "CORNER": corner, "TOP": TOP, "SDC": str(sdcs[mode]), "EXTRA_SDC": arguments.extra_sdc,
                "SRAM_SDCS": " ".join(map(str, sram_sdcs)), "PROPAGATED": "1" if final else "0",
                "NETLISTS": " ".join(str(netlists[level]) for level in PARTITIONS + [TOP]),
                "SPEFS": " ".join(spef_list), "REPORT_STEM": str(stem)}
            if arguments.endpoints:
                environment["FAILING"] = f"{stem}.failing"
            text, results[(mode, corner)] = run_session(arguments.router, stem, environment)
            if arguments.endpoints and not re.search(r"^END setup \d+ hold \d+$", Path(f"{stem}.failing").read_text()
                                                      if Path(f"{stem}.failing").is_file() else "", re.M):
                fail(f"the {mode} {corner} session wrote no complete list of failing endpoints; see {stem}.log")
            if not final:
                continue
            if not re.search(r"Found (\d+) unannotated drivers", text):
                fail(f"the {mode} {corner} session did not report its parasitic annotation; see {stem}.log")
            for kind, pin, cell, nets, loads in read_unannotated(f"{stem}_unannotated.txt"):
                if kind == "partial" or loads > 0:
                    loaded.setdefault(f"{pin} ({cell}, {loads} loads, {kind})", []).append(f"{mode} {corner}")
                else:
                    unloaded[pin] = (cell, nets)

    # JUDGEMENT
    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)")
    negative = []
    for (mode, corner), (setup_wns, setup_tns, hold_wns, hold_tns) in results.items():
        print(f"{mode:<6} {corner:<6} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:10.1f} {hold_tns:11.1f}")
        if setup_wns < 0:
            negative.append(f"setup {mode} {corner} {setup_wns:.1f} ps")
        if hold_wns < 0:
            negative.append(f"hold {mode} {corner} {hold_wns:.1f} ps")
    if final:
        boundary = 0
        for corner in CORNERS:
            gaps, boundary = boundary_gaps(netlists, spefs, instances, corner)
            for gap in gaps:
                loaded.setdefault(f"{gap}, no net in the SPEF", []).append(corner)
        table = unannotated_table(unloaded, instances)
        (out / "unannotated.rst").write_text("\n".join(table) + "\n")
        print("Drivers without parasitics and without a load, each once over every session:")
        print("\n".join(table))
        if loaded:
            listed = [f"{pin} in {', '.join(sessions)}" for pin, sessions in sorted(loaded.items())]
            fail(f"{len(loaded)} loaded drivers or partition pins without parasitics: {'; '.join(listed[:12])}"
                 f"{'; ...' if len(listed) > 12 else ''}")
        no_net = sum(1 for _, nets in unloaded.values() if nets == 0)
        parasitics = (f"extracted parasitics on every loaded driver and on both sides of {boundary} partition pins, "
                      f"{len(unloaded)} drivers without a load left without ({no_net} with no net, "
                      f"{len(unloaded) - no_net} on a net without load), propagated clocks")
    else:
        parasitics = f"{arguments.stage} netlists, no parasitics, ideal clocks (not a sign-off figure)"
    setup = min(values[0] for values in results.values())
    hold = min(values[2] for values in results.values())
    summary = (f"worst setup {setup:.1f} ps, worst hold {hold:.1f} ps over {len(MODES)} modes at {', '.join(CORNERS)}, "
               f"{len(instances)} partition instances, {parasitics}")
    if negative:
        fail(f"{summary}; negative: {'; '.join(negative)}")
    print(f"PASS flat-timing: {summary}")


if __name__ == "__main__":
    main()
