"""Replaces the wiring of the named nets in a DEF by their wiring from a second DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            name = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    names = [name.strip() for name in open(args.nets) if name.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = next((candidate for candidate in (name, escaped) if candidate in base_entries), None)
        if key is None or key not in routed_entries:
            sys.exit(f"splice: net {name} is missing from {'the base' if key is None else 'the routed'} DEF")
        start, end = routed_entries[key]
        entry = routed[start:end]
        pins = len(re.findall(r"\( (?:PIN )?\S+ \S+ \)", " ".join(entry).split("+")[0]))
        if pins > 1 and not any("+ ROUTED" in line for line in entry):
            sys.exit(f"splice: net {name} has {pins} pins and no wiring in the routed DEF")
        replacements[base_entries[key][0]] = (base_entries[key][1], entry)

    output = []
    number = 0
    while number < len(base):
        if number in replacements:
            end, entry = replacements[number]
            output.extend(entry)
            number = end
        else:
            output.append(base[number])
            number += 1
    open(args.output, "w").write("\n".join(output))
    print(f"splice: {len(replacements)} nets rewired into {args.output}")


if __name__ == "__main__":
    main()
