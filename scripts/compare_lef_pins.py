#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef_pins.py : pins of two LEF abstracts compared
# -----------------------------------------------------------------------------

# Run as: python3 scripts/compare_lef_pins.py BASE_LEF OTHER_LEF
#     or: python3 scripts/compare_lef_pins.py LAYOUT_DEF OTHER_LEF
#
# Exits 0 when the two macros have the same size and the same pins, 1 with a
# FAIL line for each difference, and 2 when a file is missing or is not LEF
# or DEF that this script can read. Against a DEF, the size is the die's and
# only signal pins are compared, by direction and shape: the DEF's supply
# pins are the grid's straps, which the abstract gives otherwise.

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def tokens_of(path):
    try:
        with open(path, encoding="ascii") as lef:
            lines = lef.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: {error}")
    words = []
    for line in lines:
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens_of(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise LefError(f"{self.path}: file ends inside a statement or block")
        word = self.words[self.at]
        self.at += 1
        return word

    def done(self):
        return self.at >= len(self.words)

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while not (self.next() == "END" and self.next() == name):
            pass

    def number(self, word):
        try:
            return Decimal(word)
        except InvalidOperation:
            raise LefError(f"{self.path}: '{word}' is not a number")


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        rest = reader.statement()
        if word == "LAYER":
            if not rest:
                raise LefError(f"{reader.path}: pin {pin} has a LAYER without a name")
            layer = rest[0]
        elif word in ("RECT", "POLYGON"):
            if rest[:1] == ["MASK"]:
                rest = rest[2:]
            points = [reader.number(value) for value in rest]
            if layer is None or len(points) < 4 or len(points) % 2:
                raise LefError(f"{reader.path}: pin {pin} has a bad {word}")
            if word == "RECT":
                x0, y0, x1, y1 = points
                points = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            shapes.append((layer, word, tuple(points)))
        elif word != "CLASS":
            raise LefError(f"{reader.path}: pin {pin} has a {word} shape, which this script does not compare")


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "shapes": Counter()}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path}: pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            pin["shapes"].update(read_port(reader, name))
            continue
        rest = reader.statement()
        if word in ("DIRECTION", "USE"):
            pin[word] = " ".join(rest)


def read_macro(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        word = reader.next()
        if word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(word)
        elif word == "MACRO":
            name = reader.next()
            macros[name] = read_macro_body(reader, name)
        elif word == "END":
            reader.next()
        else:
            reader.statement()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, not one")
    return macros.popitem()


def read_macro_body(reader, name):
    macro = {"SIZE": None, "pins": {}}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"{reader.path}: macro {name} is not closed by END {name}")
            break
        if word == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                raise LefError(f"{reader.path}: pin {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            while reader.next() != "END":
                reader.statement()
        else:
            rest = reader.statement()
            if word == "SIZE":
                if len(rest) != 3 or rest[1] != "BY":
                    raise LefError(f"{reader.path}: bad SIZE of macro {name}")
                macro["SIZE"] = (reader.number(rest[0]), reader.number(rest[2]))
    if not macro["pins"]:
        raise LefError(f"{reader.path}: macro {name} has no pins")
    return macro


def read_def(path):
    words = tokens_of(path)
    design, scale, die, pins = None, None, None, {}
    at = 0
    while at < len(words):
        word = words[at]
        if at > 0 and words[at - 1] == "END":
            at += 1
            continue
        if word == "DESIGN":
            design = words[at + 1]
        elif word == "UNITS" and words[at + 1:at + 3] == ["DISTANCE", "MICRONS"]:
            scale = Decimal(words[at + 3])
        elif word == "DIEAREA":
            end = words.index(";", at)
            values = [Decimal(value) for value in words[at + 1:end] if value not in ("(", ")")]
            die = values[:4]
        elif word == "PINS":
            at = read_def_pins(path, words, at + 3, pins)
            continue
        at += 1
    if design is None or scale is None or die is None or not pins:
        raise LefError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS that this script can read")
    macro = {"SIZE": ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale), "pins": {}}
    for name, pin in pins.items():
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        layer, x, y, (x0, y0, x1, y1) = pin["shape"]
        rect = [(x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale]
        macro["pins"][name] = {"DIRECTION": pin["DIRECTION"], "USE": None,
                               "shapes": Counter([(layer, "RECT", tuple(value.normalize() for value in rect))])}
    return design, macro


def read_def_pins(path, words, at, pins):
    while words[at] != "END":
        if words[at] != "-":
            raise LefError(f"{path}: PINS entry starts with '{words[at]}'")
        name = words[at + 1]
        end = words.index(";", at)
        entry = words[at + 2:end]
        pin = {"DIRECTION": None, "USE": None, "shape": None}
        for index, word in enumerate(entry):
            if word in ("DIRECTION", "USE"):
                pin[word] = entry[index + 1]
            elif word == "LAYER" and pin["shape"] is None:
                values = [value for value in entry[index + 2:index + 10] if value not in ("(", ")")]
                layer_shape = [Decimal(value) for value in values[:4]]
                pin["shape"] = [entry[index + 1], None, None, layer_shape]
            elif word in ("PLACED", "FIXED", "COVER") and pin["shape"] is not None:
                pin["shape"][1] = Decimal(entry[index + 2])
                pin["shape"][2] = Decimal(entry[index + 3])
                if entry[index + 5] != "N":
                    raise LefError(f"{path}: pin {name} is turned ({entry[index + 5]})")
        if pin["USE"] not in ("POWER", "GROUND") and (pin["shape"] is None or pin["shape"][1] is None):
            raise LefError(f"{path}: pin {name} has no placed shape")
        pins[name] = pin
        at = end + 1
    return at


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} " + " ".join(format(value.normalize(), "f") for value in values)


def compare(base, other):
    faults = []
    if base["SIZE"] != other["SIZE"]:
        faults.append(f"size {base['SIZE']} in the base, {other['SIZE']} in the other")

    for name in sorted(set(base["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            faults.append(f"pin {name} is missing")
            continue
        if name not in base["pins"]:
            faults.append(f"pin {name} is not in the base")
            continue
        base_pin = base["pins"][name]
        other_pin = other["pins"][name]
        for key in ("DIRECTION", "USE"):
            if base_pin[key] != other_pin[key]:
                faults.append(f"pin {name} {key.lower()} {other_pin[key]}, base {base_pin[key]}")
        only_base = base_pin["shapes"] - other_pin["shapes"]
        only_other = other_pin["shapes"] - base_pin["shapes"]
        for shape in sorted(only_other.elements()):
            faults.append(f"pin {name} has {shape_text(shape)}, not in the base")
        for shape in sorted(only_base.elements()):
            faults.append(f"pin {name} lacks the base's {shape_text(shape)}")
    return faults


def main(argv):
    if len(argv) != 3:
        print("usage: compare_lef_pins.py BASE_LEF OTHER_LEF", file=sys.stderr)
        return 2
    try:
        if argv[1].endswith(".def"):
            base_name, base = read_def(argv[1])
        else:
            base_name, base = read_macro(argv[1])
        other_name, other = read_macro(argv[2])
    except (LefError, IndexError, ValueError, InvalidOperation) as error:
        print(f"ERROR {argv[1]} or {argv[2]}: {error}", file=sys.stderr)
        return 2

    if argv[1].endswith(".def"):
        other["pins"] = {name: dict(pin, USE=None) for name, pin in other["pins"].items()
                         if pin["USE"] not in ("POWER", "GROUND")}

    faults = compare(base, other)
    if base_name != other_name:
        faults.insert(0, f"macro {other_name}, base {base_name}")
    for fault in faults:
        print(f"FAIL {fault}")
    pins = len(base["pins"])
    if faults:
        print(f"lef pins: {argv[2]} differs from {argv[1]} ({len(faults)} differences, {pins} pins in the base)")
        return 1
    print(f"lef pins: {argv[2]} matches {argv[1]} ({pins} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
