#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

# Differences named on the FAIL line
SHOWN = 5


class ReadError(Exception):
    pass


# LEF ABSTRACT
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"{path}: {error}")
        self.path = path
        self.items = [(number, token) for number, line in enumerate(lines, 1)
                      for token in line.split("#", 1)[0].replace(";", " ; ").split()]
        self.index = 0

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][0] if self.items else 0
        raise ReadError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        self.index += 1
        return self.items[self.index - 1][1]

    def statement(self, first):
        words = [first]
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def skip_to(self, end, name):
        while not (self.next() == end and self.index < len(self.items) and self.items[self.index][1] == name):
            pass
        self.index += 1

    def number(self, text):
        try:
            return Decimal(text).normalize()
        except InvalidOperation:
            self.fail(f"not a number: {text}")


def read_port(tokens, pin):
    shapes = []
    layer = None
    while (keyword := tokens.next()) != "END":
        words = tokens.statement(keyword)
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                tokens.fail(f"pin {pin}: {keyword} before any LAYER")
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            points = tuple(tokens.number(value) for value in values)
            if (keyword == "RECT" and len(points) != 4) or len(points) % 2 or not points:
                tokens.fail(f"pin {pin}: {keyword} with {len(points)} coordinates")
            shapes.append((layer, keyword, points))
        elif keyword == "VIA":
            shapes.append(("", "VIA", tuple(words[1:])))
        elif keyword not in ("CLASS", "WIDTH"):
            tokens.fail(f"pin {pin}: unexpected {keyword} in a PORT")
    return sorted(shapes)


PIN_STATEMENTS = ("SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while (keyword := tokens.next()) != "END":
        if keyword == "PORT":
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement(keyword)
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif keyword == "USE":
            pin["use"] = words[1]
        elif not (keyword.startswith("ANTENNA") or keyword in PIN_STATEMENTS):
            tokens.fail(f"pin {name}: unexpected {keyword}")
    if tokens.next() != name:
        tokens.fail(f"pin {name} is not ended by its name")
    if not pin["ports"]:
        tokens.fail(f"pin {name} has no PORT")
    pin["ports"].sort()
    return pin


def read_macro(tokens, name):
    macro = {"class": None, "origin": None, "size": None, "pins": {}, "order": []}
    while (keyword := tokens.next()) != "END":
        if keyword == "PIN":
            pin = tokens.next()
            if pin in macro["pins"]:
                tokens.fail(f"second pin {pin}")
            macro["pins"][pin] = read_pin(tokens, pin)
            macro["order"].append(pin)
            continue
        if keyword in ("OBS", "DENSITY"):
            while (word := tokens.next()) != "END":
                tokens.statement(word)
            continue
        words = tokens.statement(keyword)
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                tokens.fail("unreadable SIZE")
            macro["size"] = (tokens.number(words[1]), tokens.number(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = tuple(tokens.number(value) for value in words[1:])
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
    if tokens.next() != name:
        tokens.fail(f"macro {name} is not ended by its name")
    if macro["size"] is None or not macro["pins"]:
        tokens.fail(f"macro {name} has no SIZE or no PIN")
    return macro


HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "CLEARANCEMEASURE", "USEMINSPACING")


def read_lef(path):
    tokens = Tokens(path)
    macros = {}
    while True:
        keyword = tokens.next()
        if keyword == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif keyword == "END":
            if tokens.next() != "LIBRARY":
                tokens.fail("END outside a block")
            break
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            tokens.skip_to("END", keyword)
        elif keyword == "SITE":
            tokens.skip_to("END", tokens.next())
        elif keyword in HEADER_STATEMENTS:
            tokens.statement(keyword)
        else:
            tokens.fail(f"unexpected {keyword}")
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} macros, expected one")
    return next(iter(macros.items()))


# PIN ORDER
def read_pin_order(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"{path}: {error}")
    try:
        start = lines.index("Pins") + 2
    except ValueError:
        raise ReadError(f"{path}: no Pins section")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index])]
    if len(rules) != 3:
        raise ReadError(f"{path}: the pin table has {len(rules)} rules, expected 3")
    header = lines[rules[0] + 1].split()
    if header != ["Edge", "Order", "Pin", "Direction", "Layer", "X", "(um)", "Y", "(um)"]:
        raise ReadError(f"{path}:{rules[0] + 2}: unexpected table header")
    rows = []
    for index in range(rules[1] + 1, rules[2]):
        fields = lines[index].split()
        if len(fields) != 7 or not fields[1].isdigit():
            raise ReadError(f"{path}:{index + 1}: unparsed row: {lines[index]}")
        rows.append(tuple(fields))
    if not rows:
        raise ReadError(f"{path}: the pin table is empty")
    return rows


# COMPARISON
def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare_lefs(reference, candidate, paths):
    (name, ours), (other_name, theirs) = reference, candidate
    differences = []
    if name != other_name:
        differences.append(f"macro {name} against {other_name}")
    for key in ("class", "origin", "size"):
        if ours[key] != theirs[key]:
            show = lambda value: " by ".join(str(item) for item in value) if isinstance(value, tuple) else value
            differences.append(f"{key} {show(ours[key])} against {show(theirs[key])}")
    for pin in ours["order"]:
        if pin not in theirs["pins"]:
            differences.append(f"pin {pin} missing from {paths[1]}")
            continue
        first, second = ours["pins"][pin], theirs["pins"][pin]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                differences.append(f"pin {pin} {key} {first[key]} against {second[key]}")
        if first["ports"] == second["ports"]:
            continue
        if len(first["ports"]) != len(second["ports"]):
            differences.append(f"pin {pin} has {len(first['ports'])} ports against {len(second['ports'])}")
            continue
        for port, (shapes, others) in enumerate(zip(first["ports"], second["ports"]), 1):
            if shapes == others:
                continue
            lost = [shape for shape in shapes if shape not in others]
            gained = [shape for shape in others if shape not in shapes]
            if lost or gained:
                differences.append(f"pin {pin} shape {'; '.join(map(shape_text, lost)) or 'none'} "
                                   f"against {'; '.join(map(shape_text, gained)) or 'none'}")
            else:
                differences.append(f"pin {pin} port {port} repeats a shape a different number of times")
    for pin in theirs["order"]:
        if pin not in ours["pins"]:
            differences.append(f"pin {pin} missing from {paths[0]}")
    return differences


def compare_orders(ours, theirs, order_only=False):
    # Edge, order, pin, direction and layer; the place only where the shapes must match too
    if order_only:
        ours = [row[:5] for row in ours]
        theirs = [row[:5] for row in theirs]
    differences = []
    if len(ours) != len(theirs):
        differences.append(f"pin order lists {len(ours)} pins against {len(theirs)}")
    for first, second in zip(ours, theirs):
        if first != second:
            differences.append(f"pin order row {' '.join(first)} against {' '.join(second)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Check that two hand-off abstracts and pin orders are interchangeable.")
    parser.add_argument("--lef", nargs=2, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--pin-order", nargs=2, required=True, metavar=("REFERENCE", "CANDIDATE"))
    parser.add_argument("--order-only", action="store_true",
                        help="compare each pin's edge, order, direction and layer, not its place or shapes")
    arguments = parser.parse_args()
    if arguments.order_only == bool(arguments.lef):
        parser.error("give either --lef or --order-only")

    try:
        lefs = [read_lef(path) for path in arguments.lef or []]
        orders = [read_pin_order(path) for path in arguments.pin_order]
    except ReadError as error:
        verdict = "PIN ORDER COMPARE" if arguments.order_only else "LEF PIN COMPARE"
        print(f"{verdict} FAIL: {error}")
        return 1

    if arguments.order_only:
        differences = compare_orders(*orders, order_only=True)
        pair = f"{arguments.pin_order[1]} against {arguments.pin_order[0]}"
        if differences:
            count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
            more = f", and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
            print(f"PIN ORDER COMPARE FAIL: {pair}: {count}: {' | '.join(differences[:SHOWN])}{more}")
            return 1
        edges = sorted({row[0] for row in orders[0]})
        print(f"PIN ORDER COMPARE PASS: {pair}: {len(orders[0])} pins in the same order, edge, direction "
              f"and layer on the {', '.join(edges)} edges")
        return 0

    differences = compare_lefs(*lefs, arguments.lef) + compare_orders(*orders)
    pair = f"{arguments.lef[1]} and {arguments.pin_order[1]} against {arguments.lef[0]} and {arguments.pin_order[0]}"
    if differences:
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        more = f", and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
        print(f"LEF PIN COMPARE FAIL: {pair}: {count}: {' | '.join(differences[:SHOWN])}{more}")
        return 1
    name, macro = lefs[0]
    print(f"LEF PIN COMPARE PASS: {pair}: macro {name} {macro['size'][0]} by {macro['size'][1]} um, "
          f"{len(macro['pins'])} pins and {len(orders[0])} rows of pin order equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
