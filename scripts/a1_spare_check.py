#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

GATE_LIMIT = 30
COLUMNS = ["Gate", "Cell", "Inputs", "Output", "Drives", "Cluster", "Reach (um)"]
SPARE = re.compile(r"^spare_(\d+)_(flop_)?(\d+)$")
TIE = re.compile(r"^spare_\d+_low_\d+$")
CLOCK_CELLS = re.compile(r"^(BUF|INV|CKINV|CKBUF)\w*_ASAP7_75t_[RLS]+$")


# PLAN TABLES
def plan_tables(path):
    """Gate tables of the plan: title -> list of rows, each a dict of the columns."""
    tables = {}
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        match = re.match(r"^\.\. list-table::\s*(.*)$", lines[index])
        index += 1
        if not match:
            continue
        title = match.group(1).strip()
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index]
            if line.startswith("   * - "):
                rows.append([line[7:].strip()])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[7:].strip())
            elif line.startswith("       ") and rows and line.strip():
                rows[-1][-1] += " " + line.strip()
            index += 1
        if rows and rows[0] == COLUMNS:
            tables[title] = [dict(zip(COLUMNS, row)) for row in rows[1:]]
    return tables


def pins(text):
    return dict(item.split("=", 1) for item in text.replace("``", " ").split())


# ROUTED DATABASE
def placed_cells(path):
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
    return cells


def ungated(design, net, clock_port="clk"):
    """True when the net is reached from the clock port through buffers and inverters only."""
    drivers = design.drivers
    for _ in range(64):
        if net == clock_port:
            return True
        driver = drivers.get(net)
        if driver is None:
            return False
        cell, connections = design.instances[driver]
        if not CLOCK_CELLS.match(cell):
            return False
        net = connections.get("A")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default="doc/a1_change.rst")
    parser.add_argument("--def", dest="def_path", default="build/flow/final/bfwc.def")
    parser.add_argument("--netlist", default="build/flow/final/bfwc.v")
    arguments = parser.parse_args()

    tables = plan_tables(pathlib.Path(arguments.plan))
    cells = placed_cells(arguments.def_path)
    design = netlist.Netlist(arguments.netlist)
    failures = []

    # Net drivers and the set of A0 nets
    outputs = {"Y", "QN", "CON", "SN", "H", "L", "GCLK"}
    design.drivers = {}
    known_nets = set()
    for name, (cell, connections) in design.instances.items():
        for pin, net in connections.items():
            known_nets.add(net)
            if pin in outputs:
                design.drivers[net] = name
    for port in design.ports:
        known_nets.add(port)

    # Free spares by cluster and master
    free = collections.defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = SPARE.match(name)
        if not match or name not in design.instances:
            continue
        cell, connections = design.instances[name]
        if match.group(2):
            usable = TIE.match(connections.get("D", "")) is not None
            usable = usable and ungated(design, connections.get("CLK", ""))
        else:
            inputs = [net for pin, net in connections.items() if pin not in outputs]
            usable = all(TIE.match(net) for net in inputs) and not any(pin in outputs for pin in connections)
        if usable:
            free[(f"spare_{match.group(1)}", master.split("_ASAP7")[0])].append((int(match.group(3)), name))
    for key in free:
        free[key].sort()

    if not tables:
        failures.append(f"no gate table in {arguments.plan}")

    # Assignment of spare cells to gates
    placement = {}
    needed = collections.Counter()
    for title, rows in tables.items():
        gates = sum(1 for row in rows if not row["Cell"].startswith("SDF"))
        print(f"{title}: {gates} gates, {len(rows) - gates} flops (limit {GATE_LIMIT} gates)")
        if gates > GATE_LIMIT:
            failures.append(f"{title}: {gates} gates, more than {GATE_LIMIT}")
        for row in rows:
            key = (row["Cluster"], row["Cell"])
            if needed[key] < len(free[key]):
                placement[row["Gate"]] = free[key][needed[key]][1]
            needed[key] += 1

    print()
    print(f"{'cluster':10} {'cell':10} {'needed':>6} {'free':>5}")
    for key in sorted(needed):
        available = len(free[key])
        verdict = "" if needed[key] <= available else "  short"
        print(f"{key[0]:10} {key[1]:10} {needed[key]:6d} {available:5d}{verdict}")
        if needed[key] > available:
            failures.append(f"{key[0]}: {needed[key]} {key[1]} needed, {available} free")

    # Reach of every gate
    rows = [row for table in tables.values() for row in table]
    producer = {}
    for row in rows:
        for net in pins(row["Output"]).values():
            producer[net] = row["Gate"]

    def location(instance):
        return cells[instance][1:] if instance in cells else None

    print()
    print(f"{'gate':5} {'cell':9} {'spare':18} {'reach':>6} {'plan':>5}")
    for row in rows:
        gate = row["Gate"]
        instance = placement.get(gate)
        if instance is None:
            continue
        here = location(instance)
        points = []
        for pin, net in pins(row["Inputs"]).items():
            if net == "tie":
                continue
            if net in producer:
                points.append((net, location(placement.get(producer[net], ""))))
            elif net in known_nets and net in design.drivers:
                points.append((net, location(design.drivers[net])))
            else:
                failures.append(f"{gate}: input {pin}={net} is neither an A0 net nor made by the plan")
        for pin, net in pins(row["Output"]).items():
            current = design.instances[instance][1].get(pin)
            if net in known_nets and net != current:
                failures.append(f"{gate}: output {net} already exists in A0")
            for other in rows:
                if net in pins(other["Inputs"]).values() and other["Gate"] in placement:
                    points.append((net, location(placement[other["Gate"]])))
        for target in row["Drives"].replace("``", " ").split():
            if target == "-":
                continue
            owner, _, pin = target.rpartition("/")
            owner = owner.replace("\\", "")
            match = [name for name in design.instances if name == owner or name.startswith(owner + "$")]
            if len(match) != 1 or pin not in design.instances[match[0]][1]:
                failures.append(f"{gate}: drives {target}, which A0 does not have")
                continue
            points.append((target, location(match[0])))
        distances = [abs(here[0] - p[0]) + abs(here[1] - p[1]) for _, p in points if p is not None]
        reach = max(distances, default=0.0)
        assumed = float(row["Reach (um)"])
        verdict = "" if reach <= assumed else "  too far"
        print(f"{gate:5} {row['Cell']:9} {instance:18} {reach:6.1f} {assumed:5.0f}{verdict}")
        if reach > assumed:
            failures.append(f"{gate}: {instance} reaches {reach:.1f} um, the plan assumes {assumed:.0f}")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
