"""Flat timing of the top's trim stage.

sessions: runs scripts/port_slack.tcl in func at SS and FF on the final partitions alone and on the top with
its partitions flat, all on the open extraction's parasitics, as make budgets-table does on sign-off's.
check: every partition's registers lie within --limit ps of the top's own mean at SS and FF, and every
partition pin's late margin (flat setup slack less the partition's own) and early margin (the same for
hold) is 0 or more. It prints one PASS or FAIL line, with every miss listed above it.
"""
import argparse
import os
import shutil
import subprocess
import sys

CORNERS = ("SS", "FF")
PARTITIONS = {"riu_bank": ["u_bank0", "u_bank1", "u_bank2", "u_bank3"], "riu_fabric": ["u_fabric"]}


def fail(text):
    print(f"FAIL top-trim: {text}")
    sys.exit(1)


def session(args, name, corner, env, out):
    """One port_slack.tcl session, started; returns the process and its log."""
    os.makedirs(out, exist_ok=True)
    full = dict(os.environ)
    full.update({"PLATFORM_DIR": args.platform, "MODE": "func", "CORNER": corner, "EXTRA_SDC": "",
                 "PROPAGATED": "1", "REPORT_STEM": os.path.join(out, name), "OUT": os.path.join(out, f"{name}.txt")})
    full.update(env)
    log = open(os.path.join(out, f"{name}.log"), "w")
    process = subprocess.Popen(args.router.split() + [args.script], env=full, stdout=log, stderr=subprocess.STDOUT)
    return process, log, name


def sessions(args):
    parts = {}
    for entry in args.partition:
        level, netlist, spef = entry.split(",")
        parts[level] = (netlist, spef)
    if set(parts) != set(PARTITIONS):
        fail(f"partitions {sorted(parts)} given, {sorted(PARTITIONS)} wanted")
    running = []
    for corner in CORNERS:
        if not args.own:
            for level, (netlist, spef) in parts.items():
                constraints = args.bank_constraints if level == "riu_bank" else f"constraints/{level}"
                running.append(session(args, f"func_{corner}_{level}", corner, {
                    "TOP": level, "SDC": f"{constraints}/func.sdc", "SRAM_SDCS": "", "NETLISTS": netlist,
                    "SPEFS": f"- {spef}"}, args.out))
        spefs = [f"- {args.top_spef}"]
        for level, instances in PARTITIONS.items():
            spefs += [f"{instance} {parts[level][1]}" for instance in instances]
        running.append(session(args, f"func_{corner}", corner, {
            "TOP": "riu_top", "SDC": "constraints/riu_top/func.sdc",
            "SRAM_SDCS": " ".join(f"constraints/{level}/sram.sdc" for level in PARTITIONS),
            "NETLISTS": " ".join([parts["riu_bank"][0], parts["riu_fabric"][0], args.top_netlist]),
            "SPEFS": " ".join(spefs)}, args.out))
    failed = []
    for process, log, name in running:
        if process.wait() != 0:
            failed.append(name)
        log.close()
    if failed:
        for name in failed:
            with open(os.path.join(args.out, f"{name}.log")) as handle:
                print("\n".join(handle.read().splitlines()[-5:]))
        fail(f"session {', '.join(failed)} failed, see {args.out}")
    if args.own:
        for corner in CORNERS:
            for level in PARTITIONS:
                name = f"func_{corner}_{level}.txt"
                shutil.copy(os.path.join(args.own, name), os.path.join(args.out, name))
    print(f"top-trim: func sessions at {' and '.join(CORNERS)} in {args.out}")


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.split() for line in handle if line.strip()]
    except OSError as error:
        fail(f"can't read {path}: {error}")


def number(text, line):
    try:
        return float(text)
    except ValueError:
        fail(f"can't read \"{text}\" in: {' '.join(line)}")


def check(args):
    misses, notes = [], []
    for corner in CORNERS:
        means, pins = {}, {}
        for fields in read_lines(os.path.join(args.ports, f"func_{corner}.txt")):
            if fields[0] == "clock" and len(fields) == 6:
                means[fields[3]] = number(fields[5], fields)
            elif fields[0] == "flat" and len(fields) == 8:
                pins[(fields[3], fields[4].strip("{}"))] = fields
            elif fields[0] not in ("clock", "flat"):
                fail(f"can't read the line: {' '.join(fields)}")
        if "riu_top" not in means:
            fail(f"no register mean of the top in func {corner}")
        for level, instances in PARTITIONS.items():
            own = {}
            for fields in read_lines(os.path.join(args.ports, f"func_{corner}_{level}.txt")):
                if fields[0] == "own" and len(fields) == 9:
                    own[fields[3].strip("{}")] = fields
            if not own:
                fail(f"no figures of {level} alone in func {corner}")
            for instance in instances:
                if instance not in means:
                    fail(f"no register mean of {instance} in func {corner}")
                offset = means[instance] - means["riu_top"]
                notes.append(f"{corner} {instance} registers {offset:+.2f} ps from the top's mean")
                if abs(offset) > args.limit:
                    misses.append(f"{instance} registers {offset:+.2f} ps from the top's mean at {corner}, "
                                  f"beyond {args.limit} ps")
                count = 0
                for (copy, name), fields in pins.items():
                    if copy != instance:
                        continue
                    if name not in own:
                        fail(f"{level} alone has no port {name} in func {corner}")
                    for label, flat_value, own_value in (("late", fields[6], own[name][7]),
                                                         ("early", fields[7], own[name][8])):
                        if flat_value == "none" or own_value == "none":
                            continue
                        margin = number(flat_value, fields) - number(own_value, own[name])
                        count += 1
                        if margin < 0:
                            misses.append(f"{instance}/{name} {label} margin {margin:+.2f} ps at {corner}: "
                                          "the top takes more than the budget")
                if count == 0:
                    fail(f"no port margin of {instance} in func {corner}")
    for note in notes:
        print(note)
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        fail(f"{len(misses)} misses after the trim")
    print(f"PASS top-trim: every partition within {args.limit} ps of the top's mean and every port margin 0 or "
          "more in func at SS and FF")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("sessions")
    run.add_argument("--router", required=True)
    run.add_argument("--platform", required=True)
    run.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_slack.tcl"))
    run.add_argument("--bank-constraints", default="constraints/riu_bank")
    run.add_argument("--partition", action="append", default=[], help="LEVEL,NETLIST,SPEF")
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--top-spef", required=True)
    run.add_argument("--own", help="folder whose partition-alone figures are taken instead of new sessions")
    run.add_argument("--out", required=True)
    judge = commands.add_parser("check")
    judge.add_argument("--ports", required=True)
    judge.add_argument("--limit", type=float, default=5.0)
    args = parser.parse_args()
    if args.command == "sessions":
        sessions(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
