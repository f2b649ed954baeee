#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TOLERANCE
# Derived in the hand-off note, section Timing model check. Every figure is a slack in ps.
TOLERANCE_PS = 1.5

# PORTS WITHOUT A FIGURE
# A port that has no figure of a kind in either view is listed with the rule that explains it,
# and fails if no rule does.
CASE_PORTS = {"scan_en", "test_mode"}  # held by set_case_analysis in both modes
RESET_PORTS = {"rst_n", "reg_rst_n"}  # set_false_path -hold in the common constraints


def port_base(name):
    return name.split("[")[0]


def no_figure_reason(absent, port, unloaded):
    if port_base(port) in CASE_PORTS:
        return "held constant by case analysis"
    if unloaded:
        return "drives no cell in the routed netlist"
    if absent == ["hold"] and port in RESET_PORTS:
        return "reset assertion, false path for hold"
    return ""


# NETLIST PORTS
def netlist_ports(path, top):
    header = []
    with open(path) as netlist:
        for line in netlist:
            header.append(line)
            if re.match(r"\s*(wire|assign|\w+_ASAP7|fakeram)", line):
                break
    text = "".join(header)
    if not re.search(r"module\s+%s\b" % re.escape(top), text):
        sys.exit(f"MODEL CHECK FAIL: no module {top} at the head of {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports.append((direction, name, None))
        else:
            ports.append((direction, name, (int(high), int(low))))
    if not ports:
        sys.exit(f"MODEL CHECK FAIL: no port declarations read from {path}")
    return ports


# LIBERTY MODEL
def model_cell(path):
    with open(path) as library:
        text = library.read()
    match = re.search(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
    if not match:
        sys.exit(f"MODEL CHECK FAIL: no cell in {path}")
    pins = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', text[match.end():], re.S):
        name, body = pin.groups()
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = re.findall(r'related_pin\s*:\s*"([^"]+)"\s*;\s*(?:timing_sense\s*:\s*\w+\s*;\s*)?timing_type\s*:\s*(\w+)', body)
        pins[name] = (direction, {(kind, related) for related, kind in arcs})
    return match.group(1), pins


def port_bits(name, bus):
    return [f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)] if bus else [name]


def write_wrapper(arguments):
    cell, pins = model_cell(arguments.liberty)
    ports = netlist_ports(arguments.netlist, arguments.top)
    lines = [f"module {arguments.wrapper} ("]
    lines.append(",\n".join(f"  {name}" for _, name, _ in ports))
    lines.append(");")
    connections = []
    bits = set()
    for direction, name, bus in ports:
        width = f"[{bus[0]}:{bus[1]}] " if bus else ""
        lines.append(f"  {direction} {width}{name};")
        bits.update(port_bits(name, bus))
        connections.append(f"    .{name}({name})")
    missing = sorted(bits - set(pins))
    extra = sorted(set(pins) - bits)
    lines.append(f"  {cell} u_block (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    for bit in missing:
        print(f"MODEL CHECK FAIL: port {bit} of the netlist is no pin of the model")
    for bit in extra:
        print(f"MODEL CHECK FAIL: pin {bit} of the model is no port of the netlist")
    if missing or extra:
        sys.exit(1)
    with open(arguments.output, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


# FIGURES
def read_figures(path):
    figures = {}
    unloaded = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"MODEL CHECK FAIL: {path}:{number}: unparsed line: {line.rstrip()}")
            kind, port, other, delay, edge, slack, far = fields
            if kind == "unloaded":
                unloaded.add(port)
                continue
            key = (kind, port, other, delay, edge)
            if key in figures:
                sys.exit(f"MODEL CHECK FAIL: {path}:{number}: second figure for {' '.join(key)}")
            figures[key] = (float(slack), far)
    if not figures:
        sys.exit(f"MODEL CHECK FAIL: {path} holds no figure")
    return figures, unloaded


def compare(arguments):
    flat, unloaded = read_figures(arguments.flat)
    model, _ = read_figures(arguments.model)
    _, pins = model_cell(arguments.liberty)
    label = f"{arguments.mode} {arguments.corner}"
    if arguments.transition:
        label += f" at {arguments.transition} ps"
    failures = []
    rows = []
    worst = {}

    for key in sorted(set(flat) | set(model)):
        kind, port, other, delay, edge = key
        if key not in model:
            failures.append(f"{label}: {' '.join(key)} has a path in the flat timing (slack {flat[key][0]:.2f} ps) "
                            f"but none through the model")
            continue
        if key not in flat:
            failures.append(f"{label}: {' '.join(key)} has a path through the model (slack {model[key][0]:.2f} ps) "
                            f"but none in the flat timing")
            continue
        difference = model[key][0] - flat[key][0]
        rows.append((kind, port, other, delay, edge, flat[key][0], model[key][0], difference, flat[key][1]))
        group = (kind, delay)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, edge, other)
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{label}: {kind} {port} {other} {delay} {edge}: model slack {model[key][0]:.2f} ps, "
                            f"flat {flat[key][0]:.2f} ps, difference {difference:+.2f} ps over {TOLERANCE_PS} ps "
                            f"(flat path at {flat[key][1]})")

    # Ports with no figure of a kind
    covered = defaultdict(set)
    for kind, port, other, delay, edge in list(flat) + list(model):
        covered[port].add(f"{kind} {delay}" if kind == "output" else kind)
    explained = []
    for pin, (direction, arcs) in sorted(pins.items()):
        if any(kind in ("min_pulse_width", "minimum_period") for kind, _ in arcs):
            explained.append(f"{pin}: clock port, period and pulse width only")
            continue
        wanted = ["output max", "output min"] if direction == "output" else ["setup", "hold"]
        absent = [kind for kind in wanted if kind not in covered[pin]]
        if not absent:
            continue
        reason = no_figure_reason(absent, pin, pin in unloaded)
        if reason:
            explained.append(f"{pin}: no {' or '.join(absent)}, {reason}")
        else:
            failures.append(f"{label}: {pin} has no {' or '.join(absent)} figure in either view, and no rule explains it")

    with open(arguments.output, "w") as table:
        table.write("kind\tport\tclock\tdelay\tedge\tflat_ps\tmodel_ps\tdifference_ps\tflat_path\n")
        for row in rows:
            table.write("\t".join(str(value) if not isinstance(value, float) else f"{value:.3f}" for value in row) + "\n")

    print(f"model check {label}: {len(rows)} figures compared, tolerance {TOLERANCE_PS} ps, "
          f"model cell derated {arguments.derate} (early, late)")
    for (kind, delay), (difference, port, edge, other) in sorted(worst.items()):
        print(f"  worst {kind} {delay}: {difference:+.2f} ps at {port} {edge} ({other})")
    for line in explained:
        print(f"  no figure: {line}")
    if failures:
        for line in failures[:arguments.show]:
            print(f"MODEL CHECK FAIL: {line}")
        if len(failures) > arguments.show:
            print(f"MODEL CHECK FAIL: {len(failures) - arguments.show} more, see {arguments.output}")
        return 1
    print(f"MODEL CHECK PASS: {label}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="write a netlist around one instance of the model")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="bfwc")
    wrapper.add_argument("--wrapper", default="bfwc_model")
    wrapper.add_argument("--output", required=True)

    check = commands.add_parser("compare", help="compare the port figures of both views")
    check.add_argument("--flat", required=True)
    check.add_argument("--model", required=True)
    check.add_argument("--liberty", required=True)
    check.add_argument("--mode", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--transition", help="input transition of both views in ps, clocks included")
    check.add_argument("--derate", required=True, help="early and late derate of the model cell, as timed")
    check.add_argument("--output", required=True)
    check.add_argument("--show", type=int, default=20)

    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
