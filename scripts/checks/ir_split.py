#!/usr/bin/env python3

import argparse
import json
import re
import sys

TOTAL_PCT = 2.0
TOP_PCT = 1.6
PARTITION_PCT = 0.4


def fail(text):
    print(f"FAIL ir-split: {text}")
    sys.exit(1)


def drops(path):
    """(worst drop over all rails, {rail: drop}) from a sign-off report, both in % of the supply."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    value = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")

    # The figure is the worst rail, so a rail without its own item takes it.
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        number = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and number:
            rails[match[1]] = float(number[1])
    return float(value), rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="the top's report.json")
    parser.add_argument("partitions", nargs="+", help="each partition's report.json")
    parser.add_argument("--top-scale", type=float, default=1.0,
                        help="the macros' power over that of the top's sign-off run; the top's drops are taken that "
                             "many times, a bound, since each node's drop grows at most as fast as the largest "
                             "current scale")
    arguments = parser.parse_args()
    if arguments.top_scale < 1.0:
        fail(f"a scale of {arguments.top_scale} would lower the drops")

    def scaled(figures, scale):
        worst, rails = figures
        return worst * scale, {rail: drop * scale for rail, drop in rails.items()}

    top_worst, top_rails = scaled(drops(arguments.top), arguments.top_scale)
    partitions = {path: drops(path) for path in arguments.partitions}
    rails = sorted(set(top_rails).union(*(rails for _, rails in partitions.values()))) or ["all"]

    failures = []
    print(f"{'rail':<8} {'top %':>7} {'partition %':>12} {'sum %':>7}  worst partition")
    for rail in rails:
        top = top_rails.get(rail, top_worst)
        part_drops = {path: rails.get(rail, worst) for path, (worst, rails) in partitions.items()}
        worst_path = max(part_drops, key=part_drops.get)
        part = part_drops[worst_path]
        print(f"{rail:<8} {top:7.3f} {part:12.3f} {top + part:7.3f}  {worst_path}")
        if top > TOP_PCT:
            failures.append(f"{rail} top {top:.3f}% over {TOP_PCT}%")
        for path, drop in part_drops.items():
            if drop > PARTITION_PCT:
                failures.append(f"{rail} {path} {drop:.3f}% over {PARTITION_PCT}%")
        if top + part > TOTAL_PCT:
            failures.append(f"{rail} top and partition {top + part:.3f}% over {TOTAL_PCT}%")

    worst_sum = max(top_rails.get(rail, top_worst) + max(rails.get(rail, worst) for worst, rails in partitions.values())
                    for rail in rails)
    summary = f"worst rail {worst_sum:.3f}% of the supply (at most {TOTAL_PCT}, top {TOP_PCT}, partitions {PARTITION_PCT})"
    if arguments.top_scale != 1.0:
        summary += f", the top's drops taken {arguments.top_scale:g} times for the macros' power"
    if failures:
        fail(f"{summary}; " + "; ".join(failures))
    print(f"PASS ir-split: {summary}")


if __name__ == "__main__":
    main()
