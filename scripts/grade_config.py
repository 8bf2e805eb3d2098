#!/usr/bin/env python3
"""Writes a copy of a partition's sign-off configuration whose limits give the macros a speed grade's power.

The specification's limits state each macro's power at 1.0 GHz. A faster grade draws the same energy per
cycle more often, so its macros draw the power times the frequency ratio. The copy takes the level's own
configuration and limits, with every macro_mw value of the limits multiplied by the ratio, and writes both
to the output folder; nothing else changes.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"FAIL grade-config: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("ratio", type=float, help="the grade's frequency over 1.0 GHz")
    parser.add_argument("out", help="folder for the copies, under the project's root")
    arguments = parser.parse_args()
    config = Path("signoff") / f"{arguments.level}.toml"
    limits = Path("signoff") / f"{arguments.level}.limits.toml"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    text = limits.read_text()
    line = re.search(r"^macro_mw = \{(.*)\}\s*$", text, re.M)
    if not line:
        fail(f"{limits} gives no macro_mw")

    def scaled(match):
        return f"{match[1]} = {float(match[2]) * arguments.ratio:.4g}"

    entries, count = re.subn(r"(\w+) = ([0-9.]+)", scaled, line[1])
    if count == 0:
        fail(f"{limits}: no macro power in {line[0]}")
    grade_limits = out / limits.name
    grade_limits.write_text(text[:line.start(1)] + entries + text[line.end(1):])

    text = config.read_text()
    include = f'include = "{limits}"'
    if include not in text:
        fail(f"{config} does not include {limits}")
    (out / config.name).write_text(text.replace(include, f'include = "{grade_limits}"', 1))
    print(f"wrote {out / config.name} and {grade_limits}: macro power {arguments.ratio:g} times, {entries.strip()}")


if __name__ == "__main__":
    main()
