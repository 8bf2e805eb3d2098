"""Top trim table from flat timing, for the top's trim stage.

Reads the figures of the stage's func sessions at SS and FF (flat and partition-alone, as make budgets-table
writes them) and finds:

- each partition whose registers' mean clock arrival lies more than --clock-limit ps from the top's own at SS
  or FF; its delay cells in front of the clock pin get the masters, on one cell or two, that bring the worse of
  the two corners nearest 0, fewer edits and equal footprints first within 0.3 ps;
- each partition pin whose late margin (flat slack less the partition's own slack against its budget) is under
  --select ps at SS; the top's cells of its worst path take SLVT, one at a time, best first, until the flat
  slack is the partition's own plus --margin ps. An SLVT twin has the cell's footprint, so the wiring stands.

The searches run flat sessions of scripts/eco_trim.tcl at SS and FF; a verify session at each corner applies
the table and records the figures it predicts. The table is written to --out with those figures as comments.
It fails where a partition can't be brought within --stop-limit ps, a pin can't reach its slack, or the
predicted hold through a swapped cell or the design's worst setup or hold falls under --hold-floor ps.

Usage: eco_trim.py --ports DIR --work DIR --out FILE --netlists "..." --spefs "... {corner} ..." -- COMMAND...
"""
import argparse
import os
import subprocess
import sys

SESSION_ENV = {"MODE": "func", "TOP": "riu_top", "PROPAGATED": "1", "EXTRA_SDC": ""}


def fail(text):
    print(f"FAIL eco-trim: {text}")
    sys.exit(1)


def read_figures(path):
    lines = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    lines.append(line.split())
    except OSError as error:
        fail(f"can't read {path}: {error}")
    return lines


def offsets(ports, corner):
    means = {}
    for fields in read_figures(os.path.join(ports, f"func_{corner}.txt")):
        if fields[0] == "clock":
            means[fields[3]] = float(fields[5])
    if "riu_top" not in means:
        fail(f"no clock mean of the top in func_{corner}.txt")
    return {part: value - means["riu_top"] for part, value in means.items() if part.startswith("u_")}


def data_pins(ports, select, margin, shifts, allowance):
    """Pins whose late margin at SS, less the shift by which the clock edits move their partition's
    registers (shifts[instance], taken from an output and given to an input) and less an allowance for the
    derates and reconvergence of the changed clock paths, is under select; with the flat slack wanted
    through them once the edits are in (the partition's own slack plus the margin), the least that passes
    (its own slack), and the slack under which the search starts: the target for a pin under select by the
    shift alone, its own slack for one that the allowance adds. Bus bits are named without braces on both
    sides."""
    own = {}
    for level in ("riu_bank", "riu_fabric"):
        for fields in read_figures(os.path.join(ports, f"func_SS_{level}.txt")):
            if fields[0] == "own" and fields[7] != "none":
                own[(level, fields[3].strip("{}"))] = float(fields[7])
    if not own:
        fail("no partition-alone figures")
    wanted = []
    for fields in read_figures(os.path.join(ports, "func_SS.txt")):
        if fields[0] != "flat" or fields[6] == "none":
            continue
        instance, name = fields[3], fields[4]
        level = "riu_fabric" if instance == "u_fabric" else "riu_bank"
        name = name.strip("{}")
        if (level, name) not in own:
            continue
        shift = shifts.get(instance, 0.0) * (1.0 if fields[5] == "out" else -1.0)
        late = float(fields[6]) - own[(level, name)] - shift
        if late - allowance < select:
            trigger = own[(level, name)] + (margin if late < select else 0.0)
            wanted.append((instance, name, fields[5], own[(level, name)] + margin, late, own[(level, name)], trigger))
    return wanted


def run_session(command, args, corner, phase, out, extra):
    env = dict(os.environ)
    env.update(SESSION_ENV)
    env.update({
        "PLATFORM_DIR": args.platform,
        "CORNER": corner,
        "SDC": args.sdc,
        "SRAM_SDCS": args.sram_sdcs,
        "NETLISTS": args.netlists,
        "SPEFS": args.spefs.replace("{corner}", corner),
        "REPORT_STEM": os.path.join(args.work, f"{phase}_{corner}"),
        "PHASE": phase,
        "OUT": out,
    })
    env.update(extra)
    log = os.path.join(args.work, f"{phase}_{corner}.log")
    with open(log, "w") as handle:
        return subprocess.Popen(command + [args.script], env=env, stdout=handle, stderr=subprocess.STDOUT), log


def wait_all(sessions):
    for process, log in sessions:
        if process.wait() != 0:
            with open(log) as handle:
                tail = handle.read().splitlines()[-8:]
            fail(f"session failed, see {log}: " + " | ".join(tail))


def read_tcl_lists(path):
    """Lines of Tcl lists as written by the session: words, braces for nested lists."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line:
                rows.append(tcl_split(line))
    return rows


def tcl_split(text):
    words, depth, current, i = [], 0, "", 0
    while i < len(text):
        char = text[i]
        if char == "{":
            if depth > 0:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                current += char
            elif depth == 0 and current == "":
                words.append("")
        elif char == " " and depth == 0:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
        i += 1
    if current:
        words.append(current)
    if depth != 0:
        fail(f"unbalanced line from the session: {text}")
    return words


def footprint(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="folder of make budgets-table's session figures")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--sram-sdcs", required=True)
    parser.add_argument("--netlists", required=True)
    parser.add_argument("--spefs", required=True)
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_trim.tcl"))
    parser.add_argument("--clock-limit", type=float, default=4.0, help="offset beyond which a partition is trimmed")
    parser.add_argument("--stop-limit", type=float, default=5.0, help="offset that a trimmed partition must come within")
    parser.add_argument("--pair-limit", type=float, default=1.0, help="best single-edit offset above which pairs are searched")
    parser.add_argument("--select", type=float, default=0.0, help="late margin under which a pin is trimmed")
    parser.add_argument("--margin", type=float, default=5.0, help="late margin that a trimmed pin is aimed at")
    parser.add_argument("--allowance", type=float, default=3.0,
                        help="ps beyond a partition's clock shift by which a pin's margin may fall")
    parser.add_argument("--hold-floor", type=float, default=5.0)
    parser.add_argument("--run", default="", help="the run whose layouts are trimmed, for the table's header")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = [word for word in args.command if word != "--"]
    if not command:
        fail("no session command")
    os.makedirs(args.work, exist_ok=True)

    before = {corner: offsets(args.ports, corner) for corner in ("SS", "FF")}
    clock_parts = sorted(part for part in before["SS"]
                         if max(abs(before["SS"][part]), abs(before["FF"].get(part, 0.0))) > args.clock_limit)
    # SEARCH
    # One delay cell at a time first, and both cells of a chain of two at once only for the partitions that
    # no single edit brings within --pair-limit ps: up to 81 trials of near masters against 84 of single edits.
    def search(phase, extra):
        sessions, outs = [], {}
        for corner in ("SS", "FF"):
            outs[corner] = os.path.join(args.work, f"{phase}_{corner}.txt")
            sessions.append(run_session(command, args, corner, phase, outs[corner], extra))
        wait_all(sessions)
        return {corner: read_tcl_lists(outs[corner]) for corner in ("SS", "FF")}

    results = search("search", {"CLOCK_PARTS": " ".join(clock_parts), "DATA_PINS": ""})
    pairs = []
    for part in clock_parts:
        scores = {}
        for corner in ("SS", "FF"):
            for row in results[corner]:
                if row[0] == "clock" and row[1] == part:
                    scores.setdefault(row[2], []).append(abs(float(row[3])))
        complete = [max(values) for values in scores.values() if len(values) == 2]
        if not complete:
            fail(f"no figure of {part} at both corners from the search")
        if min(complete) > args.pair_limit:
            pairs.append(part)
    if pairs:
        more = search("pairs", {"CLOCK_PARTS": "", "CLOCK_PAIRS": " ".join(pairs), "DATA_PINS": ""})
        for corner in ("SS", "FF"):
            results[corner] += [row for row in more[corner] if row[2] != ""]

    table = []
    notes = []
    shifts = {}
    for part in clock_parts:
        by_edit = {}
        for corner in ("SS", "FF"):
            for row in results[corner]:
                if row[0] == "clock" and row[1] == part:
                    by_edit.setdefault(row[2], {})[corner] = (float(row[3]), float(row[4]))
        start = by_edit.get("", {})
        choices = []
        if len(start) != 2:
            fail(f"no figure of {part} as it stands at both corners")
        for edit, figures in by_edit.items():
            if len(figures) != 2:
                continue
            words = tcl_split(edit)
            edits = [words[i:i + 3] for i in range(0, len(words), 3)]
            score = max(abs(figures["SS"][0]), abs(figures["FF"][0]))
            resized = sum(footprint(old) != footprint(new) for _, old, new in edits)
            slew = max(figures["SS"][1], figures["FF"][1])
            if slew > 55.0 and edits:
                continue
            choices.append((score, len(edits), resized, edits, figures))
        if not choices:
            fail(f"no delay cell master for {part}")
        best_score = min(choice[0] for choice in choices)
        near = [choice for choice in choices if choice[0] <= best_score + 0.3]
        score, _, _, edits, figures = min(near, key=lambda choice: (choice[1], choice[2], choice[0]))
        if score > args.stop_limit:
            fail(f"{part}: no master of its delay cells brings its registers within {args.stop_limit} ps of the "
                 f"top's mean at SS and FF (best {score:.2f} ps, from {start['SS'][0]:+.2f} / {start['FF'][0]:+.2f} ps)")
        shifts[part] = figures["SS"][0] - start["SS"][0]
        for cell, old, new in edits:
            table.append(("clock", cell, old, new,
                          f"{part} register mean {start['SS'][0]:+.2f} / {start['FF'][0]:+.2f} ps at SS / FF "
                          f"-> {figures['SS'][0]:+.2f} / {figures['FF'][0]:+.2f} ps"))
    # DATA PINS
    # Chosen once the clock edits are known, since an edit that moves a partition's clock later takes that
    # much from the top's side of its outputs.
    pins = data_pins(args.ports, args.select, args.margin, shifts, args.allowance)
    clock_table = os.path.join(args.work, "clock_table.tsv")
    with open(clock_table, "w") as handle:
        for kind, cell, old, new, _ in table:
            handle.write(f"{kind}\t{cell}\t{old}\t{new}\n")

    # The flat session names a partition pin by its own cell on the port's net: take the driver of an
    # output and the worst load of an input from the session itself, by name of the port.
    data_spec = []
    for instance, name, direction, target, late, floor, trigger in pins:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        data_spec.append((f"{instance}/{escaped}", direction, target, late, floor, trigger))

    resolve_out = os.path.join(args.work, "pins.txt")
    resolve_script = os.path.join(args.work, "pins.tcl")
    with open(resolve_script, "w") as handle:
        handle.write(f"source {os.path.join(os.path.dirname(args.script), 'checks', 'flat_timing.tcl')}\n")
        handle.write("set output [open $::env(OUT) w]\n")
        for port, direction, target, late, floor, trigger in data_spec:
            side = "output" if direction == "out" else "input"
            handle.write(
                "set worst {}; set worst_slack 1e30\n"
                f"foreach pin [get_pins -of_objects [get_nets {{{port}}}] -filter \"direction=={side}\"] {{\n"
                "  if {[string first / [get_full_name $pin]] < 0} continue\n"
                f"  if {{[string first {{{port.split('/')[0]}/}} [get_full_name $pin]] != 0}} continue\n"
                "  set s [get_property $pin slack_max]\n"
                "  if {$s < $worst_slack} { set worst_slack $s; set worst [get_full_name $pin] }\n"
                "}\n"
                f"puts $output [list {{{port}}} $worst {target:.2f}]\n")
        handle.write("close $output\nexit 0\n")
    if data_spec:
        saved = args.script
        args.script = resolve_script
        wait_all([run_session(command, args, "SS", "pins", resolve_out, {})])
        args.script = saved
        resolved = [tcl_split(line.strip()) for line in open(resolve_out) if line.strip()]
        if len(resolved) != len(data_spec) or any(not row[1] for row in resolved):
            fail(f"can't find the partition cell pin of every port: {resolved}")
        data_env = " ".join(f"{row[1]} {row[2]} {spec[5]:.2f}" for row, spec in zip(resolved, data_spec))
        verify_env = " ".join(f"{row[1]} {spec[4]:.2f}" for row, spec in zip(resolved, data_spec))
        floors = {row[1]: spec[4] for row, spec in zip(resolved, data_spec)}
        results["SS"] += search("data", {"CLOCK_PARTS": "", "DATA_PINS": data_env, "TABLE": clock_table})["SS"]
    else:
        data_env = ""
        verify_env = ""
        floors = {}

    for row in results["SS"]:
        if row[0] == "data" and row[2]:
            cell, old, new = tcl_split(row[2])
            table.append(("data", cell, old, new, f"through {row[1]}: flat slack at SS -> {row[3]} ps, wanted {row[4]} ps"))
    for row in results["SS"]:
        if row[0] == "data" and not row[2]:
            final = [r for r in results["SS"] if r[0] == "data" and r[1] == row[1]][-1]
            if float(final[3]) < floors[row[1]]:
                fail(f"{row[1]}: over its budget, and SLVT on the top's cells of its worst path reaches a flat slack of "
                 f"{final[3]} ps, short of {floors[row[1]]:.2f} ps")

    draft = os.path.join(args.work, "table.tsv")
    with open(draft, "w") as handle:
        for kind, cell, old, new, _ in table:
            handle.write(f"{kind}\t{cell}\t{old}\t{new}\n")

    # VERIFY
    sessions, verify = [], {}
    for corner in ("SS", "FF"):
        verify[corner] = os.path.join(args.work, f"verify_{corner}.txt")
        sessions.append(run_session(command, args, corner, "verify", verify[corner],
                                    {"TABLE": draft, "DATA_PINS": verify_env}))
    wait_all(sessions)
    for corner in ("SS", "FF"):
        for row in read_tcl_lists(verify[corner]):
            if row[0] == "offset":
                value = float(row[2])
                notes.append(f"{corner} {row[1]} register mean {value:+.2f} ps from the top's")
                if abs(value) > args.stop_limit:
                    fail(f"{row[1]} at {corner}: {value:+.2f} ps from the top's mean after the table")
            elif row[0] == "data":
                notes.append(f"{corner} slack through {row[1]} {row[2]} ps (wanted at SS {row[3]} ps)")
                if corner == "SS" and float(row[2]) < float(row[3]):
                    fail(f"{row[1]}: {row[2]} ps after the table, short of {row[3]} ps")
            elif row[0] == "through":
                notes.append(f"{corner} {'setup' if row[2] == 'max' else 'hold'} through {row[1]} {row[3]} ps")
                if row[2] == "min" and float(row[3]) < args.hold_floor:
                    fail(f"hold through {row[1]} at {corner}: {row[3]} ps")
            elif row[0] == "worst":
                notes.append(f"{corner} worst {row[1]} {row[2]} -> {row[3]} ps")
                if float(row[3]) < min(float(row[2]), args.hold_floor):
                    fail(f"worst {row[1]} at {corner} falls to {row[3]} ps")

    with open(args.out, "w") as handle:
        handle.write("# Top trim table, generated by scripts/eco_trim.py in the top's trim stage"
                     + (f" of run {args.run}" if args.run else "") + ".\n")
        handle.write("# Flat timing in func on the routed layouts and the open extraction; the figures are the\n")
        handle.write("# verify sessions' prediction with the edits applied, not a measurement of a layout.\n")
        handle.write("# kind\tcell\tmaster\tnew master\n")
        for kind, cell, old, new, reason in table:
            handle.write(f"# {cell}: {reason}\n")
        for note in notes:
            handle.write(f"# predicted: {note}\n")
        for kind, cell, old, new, _ in table:
            handle.write(f"{kind}\t{cell}\t{old}\t{new}\n")
    print(f"PASS eco-trim: {len(table)} edits ({len(clock_parts)} partitions' clocks, {len(pins)} pins) in {args.out}")


if __name__ == "__main__":
    main()
