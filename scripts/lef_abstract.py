"""Outline and pins of a block abstract in LEF, with coordinates kept as written."""
import re


class LefError(Exception):
    pass


def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro is not None:
                    raise LefError(f"{path}:{number}: a second MACRO")
                macro = words[1]
            elif key == "SIZE" and pin is None:
                if len(words) < 5 or words[2] != "BY":
                    raise LefError(f"{path}:{number}: unreadable SIZE")
                size = (words[1], words[3])
            elif key == "PIN":
                pin = words[1]
                pins[pin] = [None, []]
            elif key == "DIRECTION" and pin is not None:
                pins[pin][0] = words[1]
            elif key == "PORT" and pin is not None:
                section = "port"
            elif key == "LAYER" and section == "port":
                layer = words[1]
            elif key == "RECT" and section == "port":
                numbers = [word for word in words[1:] if word != ";"]
                if layer is None or len(numbers) != 4 or not all(re.fullmatch(r"-?\d+(\.\d+)?", word) for word in numbers):
                    raise LefError(f"{path}:{number}: unreadable RECT of pin {pin}")
                pins[pin][1].append((layer, tuple(f"{float(word):.3f}" for word in numbers)))
            elif key == "END" and section == "port" and len(words) == 1:
                section = None
                layer = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    for name, (direction, shapes) in pins.items():
        if direction is None or not shapes:
            raise LefError(f"{path}: pin {name} has no direction or no shape")
    return macro, size, pins


def read_table(path):
    macro = None
    size = None
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro" and len(fields) == 4:
                macro, size = fields[1], (fields[2], fields[3])
            elif fields[0] == "pin" and len(fields) == 8:
                name, direction, layer = fields[1:4]
                entry = pins.setdefault(name, [direction, []])
                entry[1].append((layer, tuple(f"{float(word):.3f}" for word in fields[4:8])))
            else:
                raise LefError(f"{path}:{number}: unreadable line")
    if macro is None:
        raise LefError(f"{path}: no macro line")
    return macro, size, pins
