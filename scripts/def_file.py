"""Die area, pins and components of a DEF file."""

import re

STATEMENT_END = re.compile(r";\s*$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.pins = {}          # name -> (x, y) in database units
        self.components = {}    # name -> (master, x, y, orientation)
        self._read(path)

    def _read(self, path):
        section = None
        statement = ""
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in ("PINS", "COMPONENTS"):
                        section = words[0]
                    elif words[0] in ("NETS", "SPECIALNETS") and self.pins and self.components:
                        break
                    continue
                if words[0] == "END":
                    section = None
                    continue
                statement += " " + line.strip()
                if not STATEMENT_END.search(line):
                    continue
                self._statement(section, statement)
                statement = ""
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")

    def _statement(self, section, statement):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            return
        name = unescape(words[1])
        placement = PLACEMENT.search(statement)
        if section == "PINS":
            if placement:
                self.pins[name] = (int(placement.group(1)), int(placement.group(2)))
        elif placement:
            self.components[name] = (words[2], int(placement.group(1)), int(placement.group(2)), placement.group(3))

    def microns(self, value):
        return value / self.units

    def edge(self, pin):
        """The side of the die that a pin lies on."""
        x, y = self.pins[pin]
        left, bottom, right, top = self.die
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        return min(distances, key=distances.get)
