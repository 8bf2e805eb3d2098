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


def fail(text):
    print(f"FAIL flat-timing: {text}")
    sys.exit(1)


def partition_instances(top_netlist):
    """{instance: level} of the partitions that the top's netlist places."""
    pattern = re.compile(rf"^\s*({'|'.join(PARTITIONS)})\s+(\S+)\s*\(", re.M)
    return {instance.lstrip("\\"): level for level, instance in pattern.findall(Path(top_netlist).read_text())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--stage", default="6_final", help="netlist stage; 6_final is the sign-off one")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the ASAP7 platform folder")
    parser.add_argument("--extra-sdc", default="", help="read after each mode's constraints")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks/flat_timing")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    if not arguments.platform or not Path(arguments.platform, "lib").is_dir():
        fail(f"no platform folder: {arguments.platform}")
    final = arguments.stage == "6_final"

    # INPUTS
    netlists = {level: build / level / f"{arguments.stage}.v" for level in PARTITIONS + [TOP]}
    spefs = {(level, corner): build / "signoff" / level / "parasitics" / f"{corner}.spef"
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
    results = {}
    missing_parasitics = 0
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
            command = shlex.split(arguments.router) + [str(SESSION)]
            with open(f"{stem}.log", "w") as log:
                run = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
            text = Path(f"{stem}.log").read_text()
            match = re.search(r"^FIGURES setup_wns (\S+) setup_tns (\S+) hold_wns (\S+) hold_tns (\S+)", text, re.M)
            if run.returncode != 0 or not match:
                fail(f"the {mode} {corner} session gave no figures (exit {run.returncode}); see {stem}.log")
            unannotated = re.search(r"Found (\d+) unannotated drivers", text)
            if final and not unannotated:
                fail(f"the {mode} {corner} session did not report its parasitic annotation; see {stem}.log")
            if unannotated:
                missing_parasitics = max(missing_parasitics, int(unannotated[1]))
            try:
                results[(mode, corner)] = [float(value) for value in match.groups()]
            except ValueError:
                fail(f"the {mode} {corner} session gave figures that are not numbers: {match[0]}")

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
        parasitics = f"extracted parasitics ({missing_parasitics} drivers unannotated), propagated clocks"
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
