#!/usr/bin/env python3
"""Compares a partition's abstract with a reference abstract or pin table: outline, pins, layers and shapes."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from lef_abstract import LefError, read_abstract, read_table  # noqa: E402


def load(path):
    return read_table(path) if path.endswith(".tsv") else read_abstract(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="abstract LEF to check")
    parser.add_argument("reference", help="reference abstract LEF, or pin table (.tsv)")
    args = parser.parse_args()
    try:
        macro, size, pins = load(args.abstract)
        ref_macro, ref_size, ref_pins = load(args.reference)
    except (OSError, LefError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    faults = []
    if macro != ref_macro:
        faults.append(f"macro {macro}, reference {ref_macro}")
    if tuple(map(float, size)) != tuple(map(float, ref_size)):
        faults.append(f"size {size[0]} x {size[1]} um, reference {ref_size[0]} x {ref_size[1]} um")
    for name in sorted(set(ref_pins) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(ref_pins)):
        faults.append(f"pin {name} not in the reference")
    shapes = 0
    for name in sorted(set(pins) & set(ref_pins)):
        direction, found = pins[name]
        ref_direction, expected = ref_pins[name]
        if direction != ref_direction:
            faults.append(f"pin {name} is {direction}, reference {ref_direction}")
        if sorted(found) != sorted(expected):
            moved = sorted(set(found) ^ set(expected))[:2]
            faults.append(f"pin {name} shapes differ: " + "; ".join(f"{layer} {' '.join(rect)}" for layer, rect in moved))
        shapes += len(expected)

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL abstract: {args.abstract} differs from {args.reference} in {len(faults)} items")
        return 1
    print(f"PASS abstract: {macro} {size[0]} x {size[1]} um, {len(pins)} pins and {shapes} pin shapes "
          f"as in {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
