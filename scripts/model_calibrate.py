#!/usr/bin/env python3
"""Correct the setup and hold tables of a block timing model along the data transition axis.

The model writer's constraint tables drift from the block timed flat as the data transition
grows, and it misses arcs that the flat timing follows (hand-off note, section Timing model
check). The flat netlist and the model are each timed at every data transition of the tables'
constrained-pin axis, with the clocks at one transition; at each such transition the difference
of model slack less flat slack, for each input, clock, check and data edge, is added to that
column of the model's table in every row. A column whose transition was not timed, a figure of
one view that the other lacks, or a check that the figures cannot tell apart stops the script.
"""
import argparse
import re
import sys
from collections import defaultdict

# A table column counts as timed at a transition within this many ps of it. The writer's last
# column lies between 299 and 320 ps on this block; such a column takes the difference
# interpolated linearly between the two timed transitions around it.
COLUMN_MATCH_PS = 0.5

KINDS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}


def fail(message):
    sys.exit(f"MODEL CALIBRATION FAIL: {message}")


def read_figures(path):
    """Lines: transition, kind, port, clock, delay, edge, slack, far end."""
    figures = {}
    unloaded = set()
    transitions = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            transition, kind, port, clock, delay, edge, slack, far = fields
            transition = float(transition)
            transitions.add(transition)
            if kind == "unloaded":
                unloaded.add(port)
                continue
            if kind not in ("setup", "hold"):
                fail(f"{path}:{number}: figure of kind {kind}, only setup and hold are timed here")
            key = (transition, kind, port, clock, edge)
            if key in figures:
                fail(f"{path}:{number}: second figure for {key}")
            figures[key] = float(slack)
    if not figures:
        fail(f"{path} holds no figure")
    return figures, unloaded, transitions


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail(f"unbalanced group at character {start}")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace("\n", "").split(",")]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.start())]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {number: numbers(values) for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def column_points(column, timed):
    """The timed transitions and weights that give the difference at one table column."""
    for transition in timed:
        if abs(transition - column) <= COLUMN_MATCH_PS:
            return [(transition, 1.0)]
    for low, high in zip(timed, timed[1:]):
        if low < column < high:
            share = (column - low) / (high - low)
            return [(low, 1.0 - share), (high, share)]
    return None


def column_transitions(variables, indices, where):
    if variables.get("1") != "related_pin_transition" or variables.get("2") != "constrained_pin_transition":
        fail(f"{where}: table axes {variables}, expected the clock transition first and the data transition second")
    return indices["1"], indices["2"]


def calibrate(arguments):
    flat, unloaded, flat_transitions = read_figures(arguments.flat)
    model, _, model_transitions = read_figures(arguments.model)
    if flat_transitions != model_transitions:
        fail(f"the views were timed at different transitions: {sorted(flat_transitions)} and {sorted(model_transitions)}")
    for key in sorted(set(flat) ^ set(model)):
        view = "flat timing" if key in flat else "model"
        fail(f"{' '.join(map(str, key))} has a figure in the {view} only")

    with open(arguments.liberty) as library:
        text = library.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        fail(f"{arguments.liberty}: time unit is not 1ps")
    tables = templates(text)

    edits = []  # (start, end, new text) of each values group
    corrected = defaultdict(list)  # (kind, port, clock, edge) -> differences by column
    seen = set()
    interpolated = 0
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"([^"]+)"\s*\)\s*\{', text):
        port = pin.group(1)
        pin_end = group_end(text, pin.start() + 1)
        checks = defaultdict(list)
        for timing in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", text[pin.start():pin_end]):
            start = pin.start() + timing.start() + 1
            end = group_end(text, start)
            body = text[start:end]
            related = re.search(r'related_pin\s*:\s*"(\w+)"', body)
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind:
                fail(f"pin {port}: timing group without timing_type")
            base = kind.group(1).split("_")[0]
            if base not in KINDS or not kind.group(1).endswith(("_rising", "_falling")):
                continue
            if not related:
                fail(f"pin {port}: {kind.group(1)} check without related_pin")
            checks[(KINDS[base], related.group(1))].append((start, end, kind.group(1)))
        for (kind, clock), groups in checks.items():
            if len(groups) > 1:
                fail(f"pin {port}: {len(groups)} {kind} checks against {clock} "
                     f"({', '.join(group[2] for group in groups)}), which one figure cannot tell apart")
            start, end, _ = groups[0]
            for table in re.finditer(r"(rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{", text[start:end]):
                edge = table.group(1)
                table_start = start + table.start()
                table_end = group_end(text, table_start)
                body = text[table_start:table_end]
                variables, indices = tables.get(table.group(2), (None, None))
                if variables is None:
                    fail(f"pin {port}: template {table.group(2)} is not defined")
                indices = dict(indices)
                indices.update({number: numbers(values)
                                for number, values in re.findall(r'index_(\d)\s*\(\s*"([^"]*)"\s*\)', body)})
                rows, columns = column_transitions(variables, indices, f"pin {port} {kind} {clock} {edge}")
                values_match = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
                values = [numbers(row) for row in re.findall(r'"([^"]*)"', values_match.group(1))]
                if len(values) != len(rows) or any(len(row) != len(columns) for row in values):
                    fail(f"pin {port} {kind} {clock} {edge}: table of {len(values)} rows does not match its axes")
                points = [column_points(column, sorted(flat_transitions)) for column in columns]
                if points.count(None):
                    fail(f"pin {port} {kind} {clock} {edge}: data transition axis {columns} reaches beyond "
                         f"the timed transitions {sorted(flat_transitions)}")
                keys = {(t, kind, port, clock, edge) for point in points for t, _ in point}
                present = [key in flat for key in keys]
                if any(present) and not all(present):
                    fail(f"pin {port} {kind} {clock} {edge}: figures at some data transitions only")
                differences = None
                if all(present):
                    differences = [sum(weight * (model[(t, kind, port, clock, edge)] - flat[(t, kind, port, clock, edge)])
                                       for t, weight in point) for point in points]
                    interpolated += sum(1 for point in points if len(point) > 1)
                seen.add((kind, port, clock, edge))
                if differences is None:
                    # Neither view has a path for this check (false path or case analysis); the
                    # table stays as written and is listed.
                    corrected[(kind, port, clock, edge)] = None
                    continue
                corrected[(kind, port, clock, edge)] = differences
                new_rows = ",\\\n".join(
                    '"' + ",".join(f"{value + difference:.2f}" for value, difference in zip(row, differences)) + '"'
                    for row in values)
                edits.append((table_start + values_match.start(1), table_start + values_match.end(1), new_rows))

    # Every figure must belong to a table that was corrected
    for transition, kind, port, clock, edge in flat:
        if (kind, port, clock, edge) not in seen:
            fail(f"{kind} {port} {clock} {edge} has figures but the model has no such table")

    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    text = text.replace("/* Early times stand in the groups with an sdf_cond. */",
                        "/* Early times stand in the groups with an sdf_cond. */\n"
                        "  /* Setup and hold tables corrected along the data transition axis by "
                        "scripts/model_calibrate.py. */", 1)
    with open(arguments.output, "w") as library:
        library.write(text)

    with open(arguments.report, "w") as report:
        timed = sorted(flat_transitions)
        report.write("kind\tport\tclock\tedge\t" + "\t".join(f"d{t:g}_ps" for t in timed) + "\n")
        for (kind, port, clock, edge), differences in sorted(corrected.items()):
            if differences is None:
                report.write(f"{kind}\t{port}\t{clock}\t{edge}\t" + "\t".join("-" for _ in timed) + "\n")
            else:
                report.write(f"{kind}\t{port}\t{clock}\t{edge}\t" + "\t".join(f"{d:+.2f}" for d in differences) + "\n")
    changed = [d for d in corrected.values() if d]
    largest = max((abs(value) for d in changed for value in d), default=0.0)
    untimed = sum(1 for d in corrected.values() if d is None)
    print(f"model calibration: {len(edits)} tables corrected at {len(flat_transitions)} data transitions, "
          f"largest correction {largest:.2f} ps, {interpolated} columns interpolated between timed transitions, "
          f"{untimed} tables with no path in either view left as written")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="model as written")
    parser.add_argument("--flat", required=True, help="figures of the flat netlist at each data transition")
    parser.add_argument("--model", required=True, help="figures of the model at the same transitions")
    parser.add_argument("--output", required=True, help="corrected model")
    parser.add_argument("--report", required=True, help="table of the corrections")
    return calibrate(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
