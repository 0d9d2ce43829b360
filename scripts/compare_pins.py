#!/usr/bin/env python3
"""Compares the outline and every pin of a block's LEF abstract with the base's, exactly."""
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# statements that are read past, while any other unparsed statement stops the comparison
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN",
                     "MANUFACTURINGGRID", "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "POWER", "PROPERTY", "FIXEDMASK"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SHAPE_LIMIT = 10


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for token in re.findall(r'"[^"]*"|\S+', line):
                    if token.startswith("#"):
                        break
                    self.items.append((token, number))
        self.position = 0

    def line(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return self.items[-1][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def next(self, inside):
        if self.position >= len(self.items):
            self.fail(f"file ends inside {inside}")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def done(self):
        return self.position >= len(self.items)

    def statement(self, inside):
        """Tokens up to the next semicolon."""
        tokens = []
        while True:
            token = self.next(inside)
            if token == ";":
                return tokens
            tokens.append(token)

    def skip_to_end(self, name, inside):
        while True:
            if self.next(inside) == "END" and self.next(inside) == name:
                return


def number(tokens, token):
    try:
        value = Decimal(token)
    except InvalidOperation:
        tokens.fail(f"'{token}' is not a number")
    if not value.is_finite():
        tokens.fail(f"'{token}' is not a number")
    # one form for each value, so that 1.50 and 1.5 or -0 and 0 compare and sort alike
    return (value + 0).normalize()


def text(value):
    return f"{value:f}"


def read_shape(tokens, kind, layer, inside):
    words = tokens.statement(inside)
    mask = ""
    if len(words) >= 2 and words[0] == "MASK":
        mask = "MASK " + words[1]
        words = words[2:]
    if kind == "VIA":
        if len(words) != 3:
            tokens.fail(f"VIA needs x, y and a via name in {inside}")
        points = (number(tokens, words[0]), number(tokens, words[1]))
        return (words[2], kind, mask, points)
    if layer is None:
        tokens.fail(f"{kind} before any LAYER in {inside}")
    values = tuple(number(tokens, word) for word in words)
    if kind == "RECT":
        if len(values) != 4:
            tokens.fail(f"RECT needs four coordinates in {inside}")
        left, right = sorted(values[0::2])
        bottom, top = sorted(values[1::2])
        values = (left, bottom, right, top)
    elif len(values) < 2 or len(values) % 2:
        tokens.fail(f"{kind} needs pairs of coordinates in {inside}")
    return (layer, kind, mask, values)


def read_port(tokens, inside):
    layer = None
    width = ""
    port_class = ""
    shapes = []
    while True:
        keyword = tokens.next(inside)
        if keyword == "END":
            return (port_class, tuple(sorted(shapes, key=shape_key)))
        if keyword == "LAYER":
            words = tokens.statement(inside)
            if not words:
                tokens.fail(f"LAYER without a name in {inside}")
            layer = " ".join(words)
        elif keyword == "CLASS":
            port_class = " ".join(tokens.statement(inside))
        elif keyword == "WIDTH":
            width = " ".join(tokens.statement(inside))
        elif keyword in ("RECT", "POLYGON", "VIA"):
            shapes.append(read_shape(tokens, keyword, layer, inside))
        elif keyword == "PATH":
            shape = read_shape(tokens, keyword, layer, inside)
            shapes.append((shape[0], f"PATH WIDTH {width}", shape[2], shape[3]))
        else:
            tokens.fail(f"unparsed '{keyword}' in {inside}")


def read_pin(tokens, name):
    inside = f"PIN {name}"
    pin = {"DIRECTION": "", "USE": "", "ports": []}
    while True:
        keyword = tokens.next(inside)
        if keyword == "END":
            end = tokens.next(inside)
            if end != name:
                tokens.fail(f"END {end} inside {inside}")
            return pin
        if keyword in ("DIRECTION", "USE"):
            pin[keyword] = " ".join(tokens.statement(inside))
        elif keyword == "PORT":
            pin["ports"].append(read_port(tokens, f"a PORT of {inside}"))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            tokens.statement(inside)
        else:
            tokens.fail(f"unparsed '{keyword}' in {inside}")


def read_macro(tokens, name):
    inside = f"MACRO {name}"
    macro = {"name": name, "SIZE": None, "ORIGIN": "0 0", "pins": {}}
    while True:
        keyword = tokens.next(inside)
        if keyword == "END":
            end = tokens.next(inside)
            if end != name:
                tokens.fail(f"END {end} inside {inside}")
            return macro
        if keyword == "SIZE":
            words = tokens.statement(inside)
            if len(words) != 3 or words[1] != "BY":
                tokens.fail(f"SIZE is not 'x BY y' in {inside}")
            macro["SIZE"] = (number(tokens, words[0]), number(tokens, words[2]))
        elif keyword == "ORIGIN":
            words = tokens.statement(inside)
            if len(words) != 2:
                tokens.fail(f"ORIGIN is not 'x y' in {inside}")
            macro["ORIGIN"] = " ".join(text(number(tokens, word)) for word in words)
        elif keyword == "PIN":
            pin = tokens.next(inside)
            if pin in macro["pins"]:
                tokens.fail(f"pin {pin} appears twice in {inside}")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif keyword == "OBS" or keyword == "DENSITY":
            while tokens.next(f"{keyword} of {inside}") != "END":
                pass
        elif keyword in MACRO_STATEMENTS:
            tokens.statement(inside)
        else:
            tokens.fail(f"unparsed '{keyword}' in {inside}")


def read_lef(path):
    """The one macro of a LEF abstract."""
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path}: {error}")
    macros = []
    while not tokens.done():
        keyword = tokens.next("the library")
        if keyword in HEADER_STATEMENTS:
            tokens.statement(keyword)
        elif keyword == "UNITS" or keyword == "PROPERTYDEFINITIONS":
            tokens.skip_to_end(keyword, keyword)
        elif keyword in NAMED_BLOCKS:
            name = tokens.next(keyword)
            tokens.skip_to_end(name, f"{keyword} {name}")
        elif keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next("MACRO")))
        elif keyword == "END":
            end = tokens.next("the library")
            if end != "LIBRARY":
                tokens.fail(f"END {end} outside any block")
            break
        else:
            tokens.fail(f"unparsed '{keyword}'")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, not one")
    macro = macros[0]
    if macro["SIZE"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no PIN")
    return macro


def shape_key(shape):
    layer, kind, mask, values = shape
    return (layer, kind, mask, tuple(str(value) for value in values))


def describe(shape):
    layer, kind, mask, values = shape
    words = [layer, kind] + ([mask] if mask else []) + [text(value) for value in values]
    return " ".join(words)


def size_text(size):
    return f"{text(size[0])} BY {text(size[1])}"


def compare_shapes(name, base, other, label, report):
    """Shapes of one pin present in one abstract only, each on a line of its own."""
    base_shapes = Counter(shape for port in base for shape in port[1])
    other_shapes = Counter(shape for port in other for shape in port[1])
    only_base = sorted((base_shapes - other_shapes).elements(), key=shape_key)
    only_other = sorted((other_shapes - base_shapes).elements(), key=shape_key)
    if not only_base and not only_other:
        report(f"FAIL pin {name}: the same shapes in other ports, or ports of another CLASS")
        return
    for side, shapes in (("base", only_base), (label, only_other)):
        for shape in shapes[:SHAPE_LIMIT]:
            report(f"FAIL pin {name}: {describe(shape)} only in the {side}")
        if len(shapes) > SHAPE_LIMIT:
            report(f"FAIL pin {name}: {len(shapes) - SHAPE_LIMIT} more shapes only in the {side}")


def compare(base, other, label, report):
    """Reports every difference, and returns their count."""
    differences = 0

    def differ(line):
        nonlocal differences
        differences += 1
        report(line)

    if base["name"] != other["name"]:
        differ(f"FAIL MACRO {base['name']} in the base, {other['name']} in the {label}")
    if base["SIZE"] != other["SIZE"]:
        differ(f"FAIL SIZE {size_text(base['SIZE'])} in the base, {size_text(other['SIZE'])} in the {label}")
    if base["ORIGIN"] != other["ORIGIN"]:
        differ(f"FAIL ORIGIN {base['ORIGIN']} in the base, {other['ORIGIN']} in the {label}")

    for name in sorted(set(base["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            differ(f"FAIL pin {name}: only in the base")
            continue
        if name not in base["pins"]:
            differ(f"FAIL pin {name}: only in the {label}")
            continue
        base_pin = base["pins"][name]
        other_pin = other["pins"][name]
        for keyword in ("DIRECTION", "USE"):
            if base_pin[keyword] != other_pin[keyword]:
                base_value = base_pin[keyword] or "none"
                other_value = other_pin[keyword] or "none"
                differ(f"FAIL pin {name}: {keyword} {base_value} in the base, {other_value} in the {label}")
        base_ports = sorted(base_pin["ports"], key=port_key)
        other_ports = sorted(other_pin["ports"], key=port_key)
        if [port_key(port) for port in base_ports] != [port_key(port) for port in other_ports]:
            differences += 1
            compare_shapes(name, base_ports, other_ports, label, report)
    return differences


def port_key(port):
    return (port[0], tuple(shape_key(shape) for shape in port[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's LEF abstract")
    parser.add_argument("other", help="the LEF abstract held to the base's pins")
    parser.add_argument("--label", default="other", help="name of the other abstract in the report")
    args = parser.parse_args()

    try:
        base = read_lef(args.base)
        other = read_lef(args.other)
    except LefError as error:
        print(f"ERROR: {error}")
        print("PINS FAIL: an input could not be read")
        return 2

    supplies = sum(pin["USE"] in ("POWER", "GROUND") for pin in base["pins"].values())
    print(f"base   {args.base}: macro {base['name']}, SIZE {size_text(base['SIZE'])}, {len(base['pins'])} pins")
    print(f"{args.label:<6} {args.other}: macro {other['name']}, SIZE {size_text(other['SIZE'])}, {len(other['pins'])} pins")
    differences = compare(base, other, args.label, print)
    if differences:
        print(f"PINS FAIL: differences in the outline or the pins: {differences}")
        return 1
    shapes = sum(len(port[1]) for pin in base["pins"].values() for port in pin["ports"])
    print(f"PINS PASS: SIZE and {len(base['pins'])} pins ({supplies} supply) equal, {shapes} shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
