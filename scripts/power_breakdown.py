#!/usr/bin/env python3

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

FIGURES = (
    "power_mw",
    "macro_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
)
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

FLOP_CELL = re.compile(r"^(SDFH|DFF)")
GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM_DRIVER = re.compile(r"^clkbuf_sram_\d+$")
TREE_CELL = re.compile(r"^clk(buf|load)(_leaf)?((_\d+)+)(__f)?_(?P<root>.+)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|wire|max_length|load_slew|fanout|gain|input|output)\d+$")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}$')
BIT_INDEX = re.compile(r"\[\d+\]")

# Largest difference between the instances' sums and the report's figures, in mW.
SUM_TOLERANCE_MW = 0.01
LOW_TOGGLE = 0.1
TOP_GROUPS = 25


class Failure(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise Failure(message)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise Failure(f"cannot read {path} ({error.strerror})")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    fail_unless(math.isfinite(value), f"{where}: '{text}' is not a finite number")
    return value


# INPUTS

def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    fail_unless(isinstance(figures, dict), f"{path}: no figures table")
    values = {}
    for name in FIGURES:
        fail_unless(name in figures, f"{path}: figure {name} is missing")
        values[name] = number(str(figures[name]), f"{path}: {name}")
    return values


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    fail_unless(lines and lines[0].split("\t") == COLUMNS, f"{path}:1: header is not {' '.join(COLUMNS)}")
    instances = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        fail_unless(len(fields) == len(COLUMNS), f"{path}:{line_number}: {len(fields)} fields, expected {len(COLUMNS)}")
        where = f"{path}:{line_number}"
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        fail_unless(abs(internal + switching + leakage - total) <= 1e-9 + 1e-6 * abs(total),
                    f"{where}: internal, switching and leakage do not add up to the total")
        instances.append((fields[0], fields[1], 1e3 * total))
    fail_unless(instances, f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    depth = 0
    for line_number, line in enumerate(read_text(path).splitlines(), start=1):
        where = f"{path}:{line_number}"
        if depth > 0 or line.startswith("foreach "):
            # The file ends with the loop that applies the table to the design, which is Tcl and not data.
            depth += line.count("{") - line.count("}")
            fail_unless(depth >= 0, f"{where}: unbalanced braces")
            continue
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        fail_unless(match, f"{where}: cannot parse '{line[:80]}'")
        name = re.sub(r"\\(.)", r"\1", match.group("name"))
        rate = number(match.group("rate"), where)
        probability = number(match.group("probability"), where)
        fail_unless(rate >= 0 and 0 <= probability <= 1, f"{where}: toggle rate or probability out of range")
        activity[name] = (rate, probability)
    fail_unless(depth == 0, f"{path}: ends inside braces")
    fail_unless(activity, f"{path}: no activity")
    return activity


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(stream, position, kind, arguments):
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    while position < len(stream) and stream[position] != "}":
        name = stream[position]
        position += 1
        fail_unless(position < len(stream), f"Liberty ends after '{name}'")
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            group["attributes"][name] = value.strip('"')
        elif stream[position] == "(":
            end = stream.index(")", position)
            values = [item.strip('"') for item in stream[position + 1:end] if item != ","]
            position = end + 1
            if position < len(stream) and stream[position] == "{":
                child, position = parse_group(stream, position + 1, name, values)
                group["groups"].append(child)
            else:
                if position < len(stream) and stream[position] == ";":
                    position += 1
                group["attributes"][name] = values
        else:
            raise Failure(f"Liberty: unexpected '{stream[position]}' after '{name}'")
    return group, position + 1


def read_liberty(path):
    stream = tokens(read_text(path))
    try:
        fail_unless(len(stream) > 3 and stream[0] == "library" and stream[1] == "(", f"{path}: no library group")
        end = stream.index(")")
        fail_unless(stream[end + 1] == "{", f"{path}: no library group")
        library, _ = parse_group(stream, end + 2, "library", stream[2:end])
    except (ValueError, IndexError):
        raise Failure(f"{path}: cannot parse")
    return library


def unit(text, scales, where):
    match = re.match(r"^\s*([0-9.eE+-]+)\s*([a-zA-Z]+)\s*$", text)
    fail_unless(match and match.group(2).lower() in scales, f"{where}: unit '{text}' not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


def clock_energy(path, cell_name):
    library = read_liberty(path)
    attributes = library["attributes"]
    fail_unless("voltage_unit" in attributes and "capacitive_load_unit" in attributes,
                f"{path}: voltage_unit or capacitive_load_unit is missing")
    volt = unit(attributes["voltage_unit"], {"v": 1.0, "mv": 1e-3}, path)
    capacitance = attributes["capacitive_load_unit"]
    farad = unit(" ".join(capacitance), {"ff": 1e-15, "pf": 1e-12}, path)

    # Liberty's internal energy is in capacitance unit times voltage unit squared.
    picojoule = farad * volt * volt / 1e-12

    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["arguments"] == [cell_name]]
    fail_unless(len(cells) == 1, f"{path}: no cell {cell_name}")
    pins = [group for group in cells[0]["groups"] if group["kind"] == "pin" and group["attributes"].get("clock") == "true"]
    fail_unless(len(pins) == 1, f"{path}: {cell_name} has no single clock pin")
    edges = {}
    for power in (group for group in pins[0]["groups"] if group["kind"] == "internal_power"):
        for table in power["groups"]:
            if table["kind"] in ("rise_power", "fall_power") and "values" in table["attributes"]:
                values = [float(item) for entry in table["attributes"]["values"] for item in entry.split(",")]
                edges.setdefault(table["kind"], []).extend(values)
    fail_unless(set(edges) == {"rise_power", "fall_power"},
                f"{path}: clock pin {pins[0]['arguments'][0]} has no rise and fall internal power")
    return {
        "pin": pins[0]["arguments"][0],
        "rise_pj": max(edges["rise_power"]) * picojoule,
        "fall_pj": max(edges["fall_power"]) * picojoule,
        "flat": all(min(values) == max(values) for values in edges.values()),
        "corner": ", ".join(library["attributes"].get("default_operating_conditions", "?").split()),
    }


def read_limits(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML ({error})")


def goal(limits, figure, path):
    for entry in limits.get("goal", []):
        if entry.get("figure") == figure and "max" in entry:
            return float(entry["max"])
    raise Failure(f"{path}: no goal for {figure}")


# TABLES

def table(caption, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    print(f".. table:: {caption}")
    print()
    for text in body:
        print("   " + text)
    print()


def mw(value):
    return f"{value:.3f}"


def toggles(value):
    return "<0.001" if 0 < value < 0.0005 else f"{value:.3f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f} %"


# BREAKDOWN

def part_of(name, cell, macro_cells):
    top = name.split(".", 1)[0] if "." in name else None
    if cell in macro_cells:
        return "SRAM macros"
    if PHYSICAL_CELL.match(cell):
        return "fill and tap cells"
    if top:
        return top
    if SRAM_DRIVER.match(name):
        return "SRAM clock drivers"
    if TREE_CELL.match(name):
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    return "rest"


def register_group(name):
    if name.startswith("spare_"):
        return re.sub(r"\d+", "*", name)
    path, _, leaf = name.rpartition(".")
    leaf = BIT_INDEX.sub("", leaf.split("$", 1)[0])
    return f"{path}.{leaf}" if path else leaf


def pin_activity(activity, name, where):
    fail_unless(name in activity, f"{where}: no activity for {name}")
    return activity[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="sign-off output folder of one configuration")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/bfwc.limits.toml",
                        help="limits that the sign-off ran with (power mode and SRAM adder)")
    parser.add_argument("--goals", type=Path, default=ROOT / "signoff/bfwc_lp.limits.toml",
                        help="limits that hold the power goals")
    parser.add_argument("--duty", type=float, default=0.5, help="SRAM duty of the planning case")
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except Failure as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)


def breakdown(arguments):
    folder = arguments.folder
    figures = read_figures(folder / "report.json")
    instances = read_instances(folder / "power/instances.tsv")
    activity = read_activity(folder / "activity/activity.tcl")
    limits = read_limits(arguments.limits)
    goals = read_limits(arguments.goals)
    power_goal = goal(goals, "power_mw", arguments.goals)
    logic_goal = goal(goals, "logic_power_mw", arguments.goals)

    settings = limits.get("power", {})
    adders = settings.get("macro_mw", {})
    fail_unless(isinstance(adders, dict) and adders, f"{arguments.limits}: no [power] macro_mw")
    mode = settings.get("mode", "func")
    clocks = [entry for entry in limits.get("timing", {}).get("clock", [])
              if mode in entry.get("modes", []) and entry.get("name") != "*"]
    fail_unless(clocks, f"{arguments.limits}: no clock of mode {mode}")
    clock_rates = {}
    for entry in clocks:
        rate, _ = pin_activity(activity, entry["name"], folder / "activity/activity.tcl")
        fail_unless(rate > 0, f"clock {entry['name']} does not toggle in the workload")
        clock_rates[entry["name"]] = rate
    core_clock = min(clocks, key=lambda entry: entry["period_ns"])["name"]
    core_hz = clock_rates[core_clock] / 2

    # SIGN-OFF FIGURES
    macros = [(name, cell, power) for name, cell, power in instances if cell in adders]
    fail_unless(macros, f"no instance of {', '.join(adders)} in instances.tsv")
    macro_instances_mw = sum(power for _, _, power in macros)
    added_mw = sum(adders[cell] for _, cell, _ in macros)
    instances_mw = sum(power for _, _, power in instances)
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]
    fail_unless(abs(instances_mw + added_mw - figures["power_mw"]) <= SUM_TOLERANCE_MW,
                f"instances.tsv gives {instances_mw:.3f} mW and the SRAM adder {added_mw:.3f} mW, "
                f"which is not power_mw {figures['power_mw']:.3f} mW (file cut short?)")
    fail_unless(abs(macro_instances_mw + added_mw - figures["macro_power_mw"]) <= SUM_TOLERANCE_MW,
                f"SRAM instances {macro_instances_mw:.3f} mW and adder {added_mw:.3f} mW are not "
                f"macro_power_mw {figures['macro_power_mw']:.3f} mW")
    rows = [[name, mw(figures[name])] for name in FIGURES]
    rows.append(["logic (power_mw - macro_power_mw)", mw(logic_mw)])
    rows.append(["SRAM instances, power report", mw(macro_instances_mw)])
    rows.append([f"SRAM adder ({len(macros)} x {', '.join(f'{value:g}' for value in adders.values())} mW)", mw(added_mw)])
    table("Sign-off power figures (mW, estimates)", ["figure", "mW"], rows)

    # LOGIC BY UNIT
    parts = collections.defaultdict(lambda: [0, 0.0])
    roots = collections.defaultdict(lambda: [0, 0.0])
    gates_mw = []
    for name, cell, power in instances:
        part = part_of(name, cell, adders)
        parts[part][0] += 1
        parts[part][1] += power
        if part == "clock tree":
            root = TREE_CELL.match(name).group("root")
            roots[root][0] += 1
            roots[root][1] += power
        if GATE_CELL.match(cell):
            gates_mw.append(power)
    units = sorted((part for part in parts if part.startswith("u_")), key=lambda part: -parts[part][1])
    others = ["clock tree", "SRAM clock drivers", "spares", "hold buffers", "repair buffers", "rest", "fill and tap cells"]
    rows = [[part, parts[part][0], mw(parts[part][1]), share(parts[part][1], logic_mw)]
            for part in units + [part for part in others if part in parts]]
    logic_cells = sum(count for part, (count, _) in parts.items() if part != "SRAM macros")
    rows.append(["logic total", logic_cells, mw(instances_mw - macro_instances_mw), share(instances_mw - macro_instances_mw, logic_mw)])
    table("Logic power by unit, each with its own registers and clock gates (mW, estimates)", ["part", "cells", "mW", "of logic"], rows)

    rows = [[root, count, mw(power), share(power, logic_mw)] for root, (count, power) in sorted(roots.items(), key=lambda item: -item[1][1])]
    tree_mw = parts["clock tree"][1]
    drivers_mw = parts["SRAM clock drivers"][1]
    rows.append(["clock tree total", parts["clock tree"][0], mw(tree_mw), share(tree_mw, logic_mw)])
    table("Clock tree by root net (mW, estimates)", ["root net", "buffers", "mW", "of logic"], rows)
    network_mw = tree_mw + drivers_mw + sum(gates_mw)
    print(f"Clock tree, SRAM clock drivers and {len(gates_mw)} clock gates: {mw(network_mw)} mW (estimate), "
          f"against clock_power_mw {mw(figures['clock_power_mw'])} mW.")
    print()

    # REGISTER GROUPS
    groups = collections.defaultdict(lambda: {"flops": 0, "mw": 0.0, "toggles": 0.0, "clocks": set(), "enabled": 0.0})
    activity_path = folder / "activity/activity.tcl"
    for name, cell, power in instances:
        if not FLOP_CELL.match(cell):
            continue
        d_rate, _ = pin_activity(activity, f"{name}.D", activity_path)
        clock_rate, _ = pin_activity(activity, f"{name}.CLK", activity_path)
        clock = next((clock for clock, rate in clock_rates.items() if abs(clock_rate - rate) <= 1e-4 * rate), None)
        if clock is None:
            fail_unless(clock_rate < clock_rates[core_clock], f"{name}.CLK toggles faster than {core_clock}")
            clock = f"{core_clock}, gated"
        base = core_clock if clock.startswith(core_clock) else clock
        group = groups[register_group(name)]
        group["flops"] += 1
        group["mw"] += power
        group["toggles"] += d_rate / clock_rates[base]
        group["enabled"] += clock_rate / clock_rates[base]
        group["clocks"].add(clock)
    fail_unless(groups, "no flip-flops in instances.tsv")

    def clock_text(group):
        names = sorted(group["clocks"])
        text = " and ".join(names)
        if any(name.endswith("gated") for name in names):
            text += f" ({100.0 * group['enabled'] / group['flops']:.0f} %)"
        return text

    ordered = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    rows = [[name, clock_text(group), group["flops"], mw(group["mw"]), toggles(group["toggles"] / group["flops"])]
            for name, group in ordered[:TOP_GROUPS]]
    quiet = [group for group in groups.values()
             if not any(clock.endswith("gated") for clock in group["clocks"]) and group["toggles"] / group["flops"] < LOW_TOGGLE]
    quiet_flops = sum(group["flops"] for group in quiet)
    quiet_mw = sum(group["mw"] for group in quiet)
    rows.append([f"{len(quiet)} ungated groups, D under {LOW_TOGGLE:g} per cycle", "", quiet_flops, mw(quiet_mw),
                 toggles(sum(group["toggles"] for group in quiet) / max(quiet_flops, 1))])
    flops = sum(group["flops"] for group in groups.values())
    flops_mw = sum(group["mw"] for group in groups.values())
    rows.append([f"all {len(groups)} groups", "", flops, mw(flops_mw),
                 toggles(sum(group["toggles"] for group in groups.values()) / flops)])
    table(f"Flip-flops by register group, the largest {TOP_GROUPS} "
          f"(mW, estimates, with D toggles per cycle of the group's clock and a gated clock's share of edges)",
          ["register group", "clock", "flops", "mW", "D toggles"], rows)

    # SRAM DUTY
    energy = clock_energy(folder / "power/macro0.lib", macros[0][1])
    cycle_pj = energy["rise_pj"] + energy["fall_pj"]
    rows = []
    pins_mw = 0.0
    saving_mw = 0.0
    duties = []
    for name, _, _ in macros:
        fail_unless(BIT_INDEX.search(name), f"SRAM {name} has no bank index")
    for name, cell, power in sorted(macros, key=lambda item: int(BIT_INDEX.findall(item[0])[-1][1:-1])):
        bank = BIT_INDEX.findall(name)[-1]
        register = [pin for pin in activity if re.search(r"(^|\.)bank_ce" + re.escape(bank) + r"(\$[^.]*)?\.QN?$", pin)]
        fail_unless(register, f"no bank_ce{bank} register output in the activity")
        output = sorted(register)[0]
        probability = activity[output][1]
        duty = 1.0 - probability if output.endswith(".QN") else probability
        clock_rate, _ = pin_activity(activity, f"{name}.{energy['pin']}", activity_path)
        ce_probability = pin_activity(activity, f"{name}.ce_in", activity_path)[1]
        pin_mw = cycle_pj * 1e-12 * clock_rate / 2 * 1e3
        pins_mw += pin_mw
        saving_mw += pin_mw * (1.0 - duty)
        duties.append(duty)
        rows.append([name, output.rsplit(".", 1)[0].split(".")[-1], f"{duty:.4f}", f"{ce_probability:.4f}",
                     mw(power), mw(pin_mw), mw(pin_mw * (1.0 - duty))])
    rows.append(["all SRAMs", "", f"{sum(duties) / len(duties):.4f}", "", mw(macro_instances_mw), mw(pins_mw), mw(saving_mw)])
    table("SRAM duty on the workload and the clock power that a gate on ce_in's register would save (mW, estimates)",
          ["SRAM", "bank_ce register", "duty", "ce_in high", "instance mW", "clock pin mW", "saving mW"], rows)
    nominal_mw = len(macros) * cycle_pj * 0.9
    print(f"SRAM view ({energy['corner']}): {energy['rise_pj']:.3f} pJ on each rising and {energy['fall_pj']:.3f} pJ "
          f"on each falling edge of {energy['pin']}{'' if energy['flat'] else ' (largest of its table)'}, "
          f"{cycle_pj:.3f} pJ per cycle. {len(macros)} x {cycle_pj:.3f} pJ x 0.9 GHz = {nominal_mw:.2f} mW, "
          f"{pins_mw:.2f} mW at the workload's {core_hz / 1e9:.5f} GHz (estimates).")
    print()

    # EXPECTED FIGURES
    gate_mw = sum(gates_mw) / len(gates_mw) if gates_mw else 0.0
    rows = []
    cases = [("measured duty", None), (f"duty {arguments.duty:g}", arguments.duty)]
    for label, duty in cases:
        sram_saving = saving_mw if duty is None else pins_mw * (1.0 - duty)
        mean_duty = sum(duties) / len(duties) if duty is None else duty
        driver_saving = drivers_mw * (1.0 - mean_duty)
        added_gates = len(macros) * gate_mw
        macro_expected = figures["macro_power_mw"] - sram_saving
        logic_expected = logic_mw - driver_saving + added_gates
        rows.append([label, mw(sram_saving), mw(driver_saving), mw(added_gates), mw(macro_expected), mw(logic_expected),
                     mw(macro_expected + logic_expected), mw(max(0.0, logic_expected - logic_goal)),
                     mw(macro_expected + logic_goal)])
    table(f"Expected figures with a clock gate per SRAM (mW, estimates, against the goals power_mw {power_goal:g} "
          f"and logic_power_mw {logic_goal:g})",
          ["case", "SRAM clock saving", "driver saving", "gates added", "macro_power_mw", "logic_power_mw",
           "power_mw", "logic to lose", "power_mw at logic goal"], rows)


if __name__ == "__main__":
    main()
