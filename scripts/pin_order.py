#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
import textwrap

EDGES = ("north", "south", "west", "east")

# DEF orientations as (x, y) -> (x', y') on a pin's shapes
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class DefError(Exception):
    pass


def read_header(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise DefError("no rectangular DIEAREA statement")
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def pin_statements(text):
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise DefError("no PINS section")
    statements = [s.strip() for s in section.group(2).split(";") if s.strip()]
    if len(statements) != int(section.group(1)):
        raise DefError(f"the PINS section declares {section.group(1)} pins and holds {len(statements)}")
    return statements


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"a PINS statement does not start with a pin name: {statement[:60]}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif word == "USE":
            pin["use"] = tokens[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        if word == "LAYER":
            layer = tokens[index + 1]
            points = []
            while len(points) < 2:
                index += 1
                if index >= len(tokens):
                    raise DefError(f"pin {pin['name']}: a LAYER shape has no rectangle")
                if tokens[index] == "(":
                    points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 3
            port["shapes"].append((layer, points))
            continue
        if word in ("POLYGON", "VIA"):
            raise DefError(f"pin {pin['name']}: {word} shapes are not read")
        if word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise DefError(f"pin {pin['name']}: {word} has no point")
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            if orient not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation {orient}")
            port["placement"] = (x, y, orient)
            index += 6
            continue
        index += 1
    return pin


def place_port(pin, port, die, units):
    if port["placement"] is None:
        raise DefError(f"pin {pin['name']} has no placement")
    if not port["shapes"]:
        raise DefError(f"pin {pin['name']} has no shape")
    x, y, orient = port["placement"]
    layers = sorted({layer for layer, _ in port["shapes"]})
    corners = [ORIENTATIONS[orient](*point) for _, points in port["shapes"] for point in points]
    left = x + min(cx for cx, _ in corners)
    right = x + max(cx for cx, _ in corners)
    bottom = y + min(cy for _, cy in corners)
    top = y + max(cy for _, cy in corners)

    die_left, die_bottom, die_right, die_top = die
    touched = [edge for edge, hit in (
        ("north", top == die_top), ("south", bottom == die_bottom),
        ("west", left == die_left), ("east", right == die_right)) if hit]
    if len(touched) != 1:
        where = "no edge of the die" if not touched else "edges " + " and ".join(touched)
        raise DefError(f"pin {pin['name']} at ({(left + right) / 2 / units:.3f}, {(bottom + top) / 2 / units:.3f}) um "
                       f"touches {where}")
    return {
        "name": pin["name"], "direction": pin["direction"], "edge": touched[0],
        "layer": "/".join(layers), "x": (left + right) / 2, "y": (bottom + top) / 2,
    }


def read_pins(path):
    try:
        with open(path, "rb") as handle:
            content = handle.read()
    except OSError as error:
        raise DefError(str(error))
    text = content.decode("ascii", errors="replace")
    units, die = read_header(text)
    signals, supplies = [], []
    for statement in pin_statements(text):
        try:
            pin = parse_pin(statement)
        except (IndexError, ValueError):
            raise DefError(f"unreadable pin statement: {' '.join(statement.split())[:80]}")
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["ports"]:
            raise DefError(f"pin {pin['name']} has no placement")
        signals.extend(place_port(pin, port, die, units) for port in pin["ports"])
    if not signals:
        raise DefError("no signal pins")
    return hashlib.sha256(content).hexdigest(), units, die, signals, supplies


def order_pins(signals):
    ordered = []
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        on_edge = sorted((p for p in signals if p["edge"] == edge), key=lambda p: (p[along], p["name"]))
        for position, pin in enumerate(on_edge, 1):
            ordered.append(dict(pin, order=position))
    return ordered


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_document(path, def_path, revision, digest, units, die, pins, supplies):
    def micron(value):
        return f"{value / units:.3f}"

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    title = f"Pin order of revision {revision}"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"The block is {width:.3f} um wide and {height:.3f} um tall, and its {len(pins)} signal pins "
        "are placed on its edges as listed below. Positions are the centers of the pin shapes, in um "
        "from the lower left corner of the die. Pins are counted from west to east along the north and "
        "south edges, and from south to north along the west and east edges.", 100)
    lines += [""] + textwrap.wrap(
        f"This file was written by scripts/pin_order.py from the routed DEF of revision {revision} "
        f"({def_path}, SHA-256 {digest[:16]}). It is generated and is not edited by hand.", 100)
    lines += ["", "Edges", "-----", ""]
    summary = []
    for edge in EDGES:
        on_edge = [p for p in pins if p["edge"] == edge]
        if not on_edge:
            continue
        along = "x" if edge in ("north", "south") else "y"
        layers = "/".join(sorted({p["layer"] for p in on_edge}))
        summary.append((edge, len(on_edge), layers,
                        micron(min(p[along] for p in on_edge)), micron(max(p[along] for p in on_edge))))
    lines += table(("Edge", "Pins", "Layer", "From (um)", "To (um)"), summary)
    empty = [edge for edge in EDGES if not any(p["edge"] == edge for p in pins)]
    notes = []
    if empty:
        notes.append(f"No pin is placed on the {' or '.join(empty)} edge.")
    if supplies:
        described = []
        for pin in supplies:
            shapes = [layer for port in pin["ports"] for layer, _ in port["shapes"]]
            described.append(f"{pin['name']} ({len(shapes)} shapes on {'/'.join(sorted(set(shapes)))})")
        notes.append(f"The supply pins {' and '.join(described)} are not listed.")
    if notes:
        lines += [""] + textwrap.wrap(" ".join(notes), 100)
    lines += ["", "Pins", "----", ""]
    rows = [(p["edge"], p["order"], p["name"], p["direction"].lower(), p["layer"], micron(p["x"]), micron(p["y"]))
            for p in pins]
    lines += table(("Edge", "Order", "Pin", "Direction", "Layer", "X (um)", "Y (um)"), rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a routed DEF as a reStructuredText table.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--revision", required=True, help="revision that the DEF belongs to, such as a0")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        digest, units, die, signals, supplies = read_pins(arguments.def_path)
    except DefError as error:
        print(f"PIN ORDER FAIL: {arguments.def_path}: {error}", file=sys.stderr)
        return 1
    pins = order_pins(signals)
    write_document(arguments.output, arguments.def_path, arguments.revision.upper(), digest, units, die, pins, supplies)
    counts = ", ".join(f"{edge} {sum(p['edge'] == edge for p in pins)}" for edge in EDGES)
    print(f"pin order: {len(pins)} pins ({counts}) written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
