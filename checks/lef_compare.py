#!/usr/bin/env python3
"""Compare the abstract LEF of a level with the one it must replace."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;]+')

# Statements that end at the next semicolon and carry nothing compared here
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}
LIBRARY_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
NAMED_BLOCKS = {"SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "PROPERTY"}


class Tokens:
    def __init__(self, path):
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}") from error
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for token in TOKEN.findall(line):
                if not token.startswith("#"):
                    self.items.append((token, number))
        self.position = 0

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"{self.path}, line {self.line()}: {message}")

    def more(self):
        return self.position < len(self.items)

    def peek(self):
        return self.items[self.position][0] if self.more() else None

    def next(self):
        if not self.more():
            self.fail("the file ends inside a statement")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def expect(self, word):
        token = self.next()
        if token != word:
            self.position -= 1
            self.fail(f"expected {word}, found {token}")

    def statement(self):
        """The words up to the next semicolon, which is consumed."""
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        """Everything up to END name, for blocks that are not compared."""
        while True:
            token = self.next()
            if token == "END" and self.peek() == name:
                self.next()
                return


def number(tokens, word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        tokens.fail(f"{word} is not a number")


def points(tokens, words, least):
    if len(words) % 2 or len(words) < least:
        tokens.fail(f"odd or too few coordinates: {' '.join(words)}")
    values = [number(tokens, word) for word in words]
    return tuple(zip(values[0::2], values[1::2]))


def geometry(tokens, layer, keyword, words, width=None):
    """One shape of a PORT or OBS as a hashable key."""
    if keyword == "VIA":
        layer = ""
    elif layer is None:
        tokens.fail(f"{keyword} before any LAYER")
    mask = ""
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            tokens.fail("MASK without a number")
        mask = words[1]
        words = words[2:]
    if keyword == "RECT":
        if "ITERATE" in words:
            tokens.fail("RECT ITERATE is not handled")
        corners = points(tokens, words, 4)
        if len(corners) != 2:
            tokens.fail(f"RECT needs two corners: {' '.join(words)}")
        (x1, y1), (x2, y2) = corners
        coordinates = ((min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)))
    elif keyword == "POLYGON":
        coordinates = points(tokens, words, 6)
    elif keyword == "PATH":
        if width is None:
            tokens.fail("PATH without a WIDTH")
        coordinates = (("WIDTH", width),) + points(tokens, words, 2)
    else:
        if len(words) != 3:
            tokens.fail(f"VIA needs a point and a name (ITERATE is not handled): {' '.join(words)}")
        coordinates = points(tokens, words[:2], 2) + (words[2],)
    return (layer, keyword, mask, coordinates)


def read_port(tokens):
    """PORT ... END: its class and shapes, sorted so that order is no difference."""
    port_class = ""
    layer = None
    width = None
    shapes = []
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return (port_class, tuple(sorted(shapes, key=str)))
        words = tokens.statement()
        if keyword == "CLASS":
            port_class = " ".join(words)
        elif keyword == "LAYER":
            if not words:
                tokens.fail("LAYER without a name")
            layer = " ".join(words)
            width = None
        elif keyword == "WIDTH":
            if len(words) != 1:
                tokens.fail(f"WIDTH not understood: {' '.join(words)}")
            width = number(tokens, words[0])
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            shapes.append(geometry(tokens, layer, keyword, words, width))
        else:
            tokens.fail(f"unknown statement {keyword} in a PORT")


def read_pin(tokens, name):
    pin = {"direction": "", "use": "SIGNAL", "ports": []}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                tokens.fail(f"PIN {name} closed as {closing}")
            pin["ports"] = tuple(sorted(pin["ports"], key=str))
            return pin
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens))
            continue
        words = tokens.statement()
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words)
        elif keyword == "USE":
            pin["use"] = " ".join(words)
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            pass
        else:
            tokens.fail(f"unknown statement {keyword} in PIN {name}")


def read_obstructions(tokens):
    """OBS ... END, read for its syntax only."""
    layer = None
    width = None
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return
        words = tokens.statement()
        if keyword == "LAYER":
            layer = " ".join(words)
            width = None
        elif keyword == "WIDTH" and len(words) == 1:
            width = number(tokens, words[0])
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            geometry(tokens, layer, keyword, words, width)
        else:
            tokens.fail(f"unknown statement {keyword} in OBS")


def read_density(tokens):
    while True:
        keyword = tokens.next()
        if keyword == "END":
            return
        tokens.statement()
        if keyword not in ("LAYER", "RECT"):
            tokens.fail(f"unknown statement {keyword} in DENSITY")


def read_macro(tokens, name):
    macro = {"size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        keyword = tokens.next()
        if keyword == "END":
            closing = tokens.next()
            if closing != name:
                tokens.fail(f"MACRO {name} closed as {closing}")
            if macro["size"] is None:
                tokens.fail(f"MACRO {name} has no SIZE")
            return macro
        if keyword == "PIN":
            pin_name = tokens.next()
            if pin_name in macro["pins"]:
                tokens.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif keyword == "OBS":
            read_obstructions(tokens)
        elif keyword == "DENSITY":
            read_density(tokens)
        elif keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"SIZE not understood: {' '.join(words)}")
            macro["size"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif keyword == "ORIGIN":
            macro["origin"] = points(tokens, tokens.statement(), 2)[0]
        elif keyword in MACRO_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {keyword} in MACRO {name}")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    ended = False
    while tokens.more():
        keyword = tokens.next()
        if ended:
            tokens.fail(f"{keyword} after END LIBRARY")
        if keyword == "MACRO":
            name = tokens.next()
            if name in macros:
                tokens.fail(f"MACRO {name} appears twice")
            macros[name] = read_macro(tokens, name)
        elif keyword == "END":
            tokens.expect("LIBRARY")
            ended = True
        elif keyword in LIBRARY_BLOCKS:
            tokens.skip_block(keyword)
        elif keyword in NAMED_BLOCKS:
            tokens.skip_block(tokens.next())
        elif keyword in LIBRARY_STATEMENTS:
            tokens.statement()
        else:
            tokens.fail(f"unknown statement {keyword}")
    if not ended:
        tokens.fail("no END LIBRARY, the file may be cut short")
    if not macros:
        tokens.fail("no MACRO")
    return macros


def text(value):
    return f"{value:f}" if isinstance(value, Decimal) else str(value)


def shape_text(shape):
    layer, keyword, mask, coordinates = shape
    words = [layer, keyword] + (["MASK", mask] if mask else [])
    for item in coordinates:
        words += [text(part) for part in item] if isinstance(item, tuple) else [item]
    return " ".join(words)


def pin_shapes(pin):
    return [(port_class, shape) for port_class, shapes in pin["ports"] for shape in shapes]


def compare_macro(name, reference, candidate):
    differences = []
    if reference["size"] != candidate["size"]:
        differences.append("SIZE {} BY {} became {} BY {}".format(*map(text, reference["size"] + candidate["size"])))
    if reference["origin"] != candidate["origin"]:
        differences.append("ORIGIN {} {} became {} {}".format(*map(text, reference["origin"] + candidate["origin"])))

    reference_pins = reference["pins"]
    candidate_pins = candidate["pins"]
    for pin_name in sorted(set(reference_pins) - set(candidate_pins)):
        differences.append(f"PIN {pin_name} is missing")
    for pin_name in sorted(set(candidate_pins) - set(reference_pins)):
        differences.append(f"PIN {pin_name} is new")

    for pin_name in sorted(set(reference_pins) & set(candidate_pins)):
        old = reference_pins[pin_name]
        new = candidate_pins[pin_name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"PIN {pin_name}: {field.upper()} {old[field]} became {new[field]}")
        if old["ports"] == new["ports"]:
            continue
        found = len(differences)
        old_layers = sorted({shape[0] for _, shape in pin_shapes(old)})
        new_layers = sorted({shape[0] for _, shape in pin_shapes(new)})
        if old_layers != new_layers:
            differences.append(f"PIN {pin_name}: layers {', '.join(old_layers)} became {', '.join(new_layers)}")
        if len(old["ports"]) != len(new["ports"]):
            differences.append(f"PIN {pin_name}: {len(old['ports'])} PORTs became {len(new['ports'])}")
        old_shapes = pin_shapes(old)
        new_shapes = pin_shapes(new)
        for item in old_shapes:
            if item not in new_shapes:
                differences.append(f"PIN {pin_name}: only in the reference: {shape_text(item[1])}")
        for item in new_shapes:
            if item not in old_shapes:
                differences.append(f"PIN {pin_name}: only in the candidate: {shape_text(item[1])}")
        if len(differences) == found:
            differences.append(f"PIN {pin_name}: its shapes are grouped into PORTs differently")
    return [f"{name}: {line}" for line in differences]


def summary(name, macro):
    pins = macro["pins"]
    supplies = [f"{pin_name} ({pin['use'].lower()})" for pin_name, pin in sorted(pins.items())
                if pin["use"] in ("POWER", "GROUND")]
    shapes = sum(len(pin_shapes(pin)) for pin in pins.values())
    layers = sorted({shape[0] for pin in pins.values() for _, shape in pin_shapes(pin)} - {""})
    width, height = macro["size"]
    return (f"{name}: {text(width)} x {text(height)} um, {len(pins)} pins with {shapes} shapes on {', '.join(layers)}, "
            f"supply pins {', '.join(supplies) if supplies else 'none'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the revision whose outline and pins must be kept")
    parser.add_argument("candidate", help="LEF of the revision under check")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except LefError as error:
        print(f"lef compare: {error}")
        print("lef compare: FAIL (a LEF could not be read in full)")
        return 2

    print(f"reference {args.reference}")
    print(f"candidate {args.candidate}")
    differences = []
    for name in sorted(set(reference) - set(candidate)):
        differences.append(f"MACRO {name} is missing")
    for name in sorted(set(candidate) - set(reference)):
        differences.append(f"MACRO {name} is new")
    for name in sorted(set(reference) & set(candidate)):
        print(summary(name, reference[name]))
        differences += compare_macro(name, reference[name], candidate[name])

    if differences:
        for line in differences:
            print(f"  {line}")
        print(f"lef compare: FAIL ({len(differences)} difference{'' if len(differences) == 1 else 's'})")
        return 1
    print("lef compare: PASS (size, pins, layers, shapes and supply pins equal)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
