#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef_pins.py : pins of two LEF abstracts compared
# -----------------------------------------------------------------------------

# Run as: python3 scripts/compare_lef_pins.py BASE_LEF OTHER_LEF
#
# Exits 0 when the two macros have the same size and the same pins, 1 with a
# FAIL line for each difference, and 2 when a file is missing or is not LEF
# that this script can read.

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
        base_name, base = read_macro(argv[1])
        other_name, other = read_macro(argv[2])
    except LefError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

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
