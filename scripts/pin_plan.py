#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# pin_plan.py  Pin plan of a block from its LEF
#-------------------------------------------------------------------------------

import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements read and not kept
HEADER_SKIP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
MACRO_SKIP  = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK", "DENSITY"}
PIN_SKIP    = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
SUPPLY      = {"POWER", "GROUND"}


class LefError(Exception):
    pass


class Block:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.pins = {}
        self.obstructions = set()


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = set()


#-------------------------------------------------------------------------------
# LEF reader
#-------------------------------------------------------------------------------
# Only the parts that a pin plan needs are read: the macro's SIZE and ORIGIN,
# its pins and its obstructions. A statement that the reader does not know
# inside them is an error, never skipped.
class Reader:
    def __init__(self, path):
        self.path = str(path)
        self.tokens = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0]
            self.tokens += [(token, number) for token in line.replace(";", " ; ").split()]
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    # Tokens up to the next semicolon
    def statement(self):
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def number(self, token):
        try:
            return Decimal(token)
        except InvalidOperation:
            self.fail(f"number expected, found {token}")

    def library(self):
        blocks = []
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in HEADER_SKIP:
                self.statement()
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_section(keyword)
            elif keyword == "SITE":
                self.skip_section(self.next())
            elif keyword == "MACRO":
                blocks.append(self.macro(self.next()))
            elif keyword == "END":
                if self.next() != "LIBRARY":
                    self.fail("END LIBRARY expected")
                break
            else:
                self.fail(f"unknown statement {keyword} outside a macro")
        if len(blocks) != 1:
            raise LefError(f"{self.path}: {len(blocks)} macros, one expected")
        return blocks[0]

    def skip_section(self, name):
        while True:
            token = self.next()
            if token == "END" and self.position < len(self.tokens) and self.tokens[self.position][0] == name:
                self.next()
                return

    def macro(self, name):
        block = Block(name)
        while True:
            keyword = self.next()
            if keyword in MACRO_SKIP:
                self.statement()
            elif keyword == "SIZE":
                words = self.statement()
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE w BY h expected")
                block.size = (self.number(words[0]), self.number(words[2]))
            elif keyword == "ORIGIN":
                words = self.statement()
                if len(words) != 2:
                    self.fail("ORIGIN x y expected")
                block.origin = (self.number(words[0]), self.number(words[1]))
            elif keyword == "PIN":
                pin = self.pin(self.next())
                if pin.name in block.pins:
                    self.fail(f"pin {pin.name} defined twice")
                block.pins[pin.name] = pin
            elif keyword == "OBS":
                block.obstructions |= self.geometry()
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"END {name} expected")
                break
            else:
                self.fail(f"unknown statement {keyword} in macro {name}")
        if block.size is None:
            raise LefError(f"{self.path}: macro {name} has no SIZE")
        if block.origin != (0, 0):
            raise LefError(f"{self.path}: macro {name} has ORIGIN {block.origin[0]} {block.origin[1]}, "
                           "only 0 0 is read")
        if not block.pins:
            raise LefError(f"{self.path}: macro {name} has no pins")
        return block

    def pin(self, name):
        pin = Pin(name)
        while True:
            keyword = self.next()
            if keyword == "DIRECTION":
                pin.direction = " ".join(self.statement()).lower()
            elif keyword == "USE":
                pin.use = " ".join(self.statement()).upper()
            elif keyword == "SHAPE" or keyword in PIN_SKIP or keyword.startswith("ANTENNA"):
                self.statement()
            elif keyword == "PORT":
                pin.shapes |= self.geometry()
            elif keyword == "END":
                if self.next() != name:
                    self.fail(f"END {name} expected")
                break
            else:
                self.fail(f"unknown statement {keyword} in pin {name}")
        if pin.direction is None:
            raise LefError(f"{self.path}: pin {name} has no DIRECTION")
        if not pin.shapes:
            raise LefError(f"{self.path}: pin {name} has no shapes")
        return pin

    # (layer, x1, y1, x2, y2) of each rectangle, (layer, points) of each polygon
    def geometry(self):
        shapes = set()
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return shapes
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = words[0]
            elif keyword in ("CLASS", "WIDTH"):
                continue
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                if words[:1] == ["MASK"]:
                    words = words[2:]
                values = [self.number(word) for word in words]
                if keyword == "RECT":
                    if len(values) != 4:
                        self.fail("RECT x1 y1 x2 y2 expected")
                    x1, y1, x2, y2 = values
                    shapes.add((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                else:
                    if len(values) < 6 or len(values) % 2:
                        self.fail("POLYGON with an even count of at least six numbers expected")
                    shapes.add((layer,) + tuple(values))
            else:
                self.fail(f"unknown geometry statement {keyword}")


def read_lef(path):
    return Reader(path).library()


#-------------------------------------------------------------------------------
# Plan
#-------------------------------------------------------------------------------
def number(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "") else text


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Edges of the outline that a shape touches
def sides(block, shape):
    width, height = block.size
    xs, ys = shape[1::2], shape[2::2]
    found = []
    if min(ys) <= 0:
        found.append("south")
    if max(ys) >= height:
        found.append("north")
    if min(xs) <= 0:
        found.append("west")
    if max(xs) >= width:
        found.append("east")
    return found


def shape_text(shape):
    return " ".join([shape[0]] + [number(value) for value in shape[1:]])


def plan_lines(block):
    width, height = block.size
    lines = [f"# {block.name} pin plan",
             f"size {number(width)} {number(height)}",
             "# port, direction, side, then layer and x1 y1 x2 y2 in um for each rectangle"]
    for name in sorted(block.pins, key=natural):
        pin = block.pins[name]
        shapes = sorted(pin.shapes)
        if pin.use in SUPPLY:
            # The grid pins have hundreds of straps, so the plan gives their count
            # by layer. The LEF comparison reads every one of them.
            layers = sorted({shape[0] for shape in shapes})
            counts = ", ".join(f"{layer} {sum(1 for shape in shapes if shape[0] == layer)} rectangles"
                               for layer in layers)
            lines.append(f"{name} {pin.direction} {pin.use.lower()} {counts}")
            continue
        touched = sorted({side for shape in shapes for side in sides(block, shape)})
        side = ",".join(touched) if touched else "inside"
        lines.append(f"{name} {pin.direction} {side} " + ", ".join(shape_text(shape) for shape in shapes))
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_plan.py BLOCK.lef OUT.pins")
    try:
        block = read_lef(sys.argv[1])
    except (OSError, LefError) as error:
        sys.exit(f"pin_plan: {error}")
    lines = plan_lines(block)
    Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    signals = sum(1 for pin in block.pins.values() if pin.use not in SUPPLY)
    print(f"pin_plan: {block.name}, {signals} signal pins and {len(block.pins) - signals} supply pins, "
          f"size {number(block.size[0])} x {number(block.size[1])} um")


if __name__ == "__main__":
    main()
