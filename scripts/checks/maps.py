#!/usr/bin/env python3

import argparse
import difflib
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scan", default="doc/scan_map.rst", help="committed scan chain map")
    parser.add_argument("--mbist", default="doc/mbist_map.rst", help="committed MBIST map")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--folder", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's STAGE.v and STAGE.def in DIR, not in build/LEVEL")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", default="build/checks/maps")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    for name, committed, extra in (("scan_map", Path(arguments.scan), []),
                                   ("mbist_map", Path(arguments.mbist), ["--platform", arguments.platform])):
        built = out / f"{name}.rst"
        built.unlink(missing_ok=True)
        command = [sys.executable, str(SCRIPTS / f"{name}.py"), "--stage", arguments.stage, "--output", str(built)]
        command += [option for item in arguments.folder for option in ("--folder", item)]
        run = subprocess.run(command + extra, capture_output=True, text=True)
        (out / f"{name}.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not built.is_file():
            last = (run.stderr.strip().splitlines() or ["no message"])[-1]
            failures.append(f"{name}.py built no map ({last})")
            continue
        if not committed.is_file():
            failures.append(f"{committed} is missing")
            continue

        # BUILT AGAINST COMMITTED
        diff = list(difflib.unified_diff(committed.read_text().splitlines(), built.read_text().splitlines(),
                                         str(committed), str(built), lineterm=""))
        (out / f"{name}.diff").write_text("\n".join(diff) + "\n" if diff else "")
        changed = [line for line in diff if line.startswith("-") and not line.startswith("---")]
        added = [line for line in diff if line.startswith("+") and not line.startswith("+++")]
        if diff:
            first = (changed or added)[0][1:].strip()
            count = max(len(changed), len(added))
            failures.append(f"{committed} differs from the {arguments.stage} data in {count} line{'s' * (count > 1)}, "
                            f"first '{first[:80]}' (see {out / f'{name}.diff'})")

    if failures:
        print(f"FAIL maps: {'; '.join(failures)}")
        return 1
    folders = "".join(f", {item.replace('=', ' from ', 1)}" for item in arguments.folder)
    print(f"PASS maps: {arguments.scan} and {arguments.mbist} equal the maps of the {arguments.stage} netlists "
          f"and DEF files{folders}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
