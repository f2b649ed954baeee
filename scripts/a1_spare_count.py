import argparse
import re
import sys

from netlist import Netlist

SPARE = re.compile(r"spare_(\d+)_")
TIE = re.compile(r"spare_\d+_low_\d+$")
CHANGES = {"floor": "a1_floor_", "status": "a1_status_"}
INPUT_PINS = {"A", "B", "C", "A1", "A2", "B1", "B2", "D"}


def spares(netlist):
    found = {}
    for name, (cell, pins) in netlist.instances.items():
        if SPARE.match(name):
            found[name] = (cell, pins)
    return found


def is_free(cell, pins):
    inputs = [net for pin, net in pins.items() if pin in INPUT_PINS]
    outputs = [net for pin, net in pins.items() if pin in ("Y", "QN", "Q")]
    if cell.startswith("SDF"):
        return bool(inputs) and all(TIE.match(net) for net in inputs)
    return bool(inputs) and all(TIE.match(net) for net in inputs) and not outputs


def change_of(cell, pins):
    nets = [net for pin, net in pins.items() if pin in ("Y", "D")]
    for change, prefix in CHANGES.items():
        if any(net.startswith(prefix) for net in nets):
            return change
    return None


def main():
    parser = argparse.ArgumentParser(description="count the spares that the respin uses and those left")
    parser.add_argument("--start", required=True, help="A0 routed netlist")
    parser.add_argument("--final", required=True, help="A1 routed netlist")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--figures", help="file for NAME=VALUE lines of the counts")
    parser.add_argument("--clusters", help="CSV file of the spares left in each cluster by cell")
    args = parser.parse_args()

    start = Netlist(args.start)
    final = Netlist(args.final)
    start_spares = spares(start)
    final_spares = spares(final)
    failures = []
    if set(start_spares) != set(final_spares):
        failures.append("spare instances differ: %d in A0, %d in A1" % (len(start_spares), len(final_spares)))

    used = {change: [] for change in CHANGES}
    left = {}
    for name in sorted(final_spares):
        cell, pins = final_spares[name]
        start_cell, start_pins = start_spares.get(name, (None, {}))
        if start_cell != cell:
            failures.append("%s changed from %s to %s" % (name, start_cell, cell))
            continue
        if is_free(cell, pins):
            cluster = SPARE.match(name).group(1)
            left.setdefault((cell, cluster), 0)
            left[(cell, cluster)] += 1
            continue
        if not is_free(start_cell, start_pins):
            continue
        change = change_of(cell, pins)
        if change is None:
            failures.append("%s (%s) is used by no named change" % (name, cell))
            continue
        kind = "flop" if cell.startswith("SDF") else "gate"
        used[change].append((name, cell, kind))

    # Every other instance keeps its cell.
    for name, (cell, _) in start.instances.items():
        if name not in final.instances:
            failures.append("%s is missing in A1" % name)
        elif final.instances[name][0] != cell:
            failures.append("%s changed from %s to %s" % (name, cell, final.instances[name][0]))
    for name in final.instances:
        if name not in start.instances:
            failures.append("%s is new in A1" % name)

    print("%-8s %6s %6s" % ("change", "gates", "flops"))
    figures = []
    for change, items in used.items():
        gates = sum(1 for item in items if item[2] == "gate")
        flops = sum(1 for item in items if item[2] == "flop")
        print("%-8s %6d %6d" % (change, gates, flops))
        figures.append("%s_spare_gates=%d" % (change, gates))
        if gates > args.limit:
            failures.append("change %s uses %d spare gates, over %d" % (change, gates, args.limit))
        if gates == 0:
            failures.append("change %s uses no spare gate" % change)
    by_cell = {}
    for (cell, cluster), count in left.items():
        by_cell[cell] = by_cell.get(cell, 0) + count
    print("left: " + ", ".join("%s %d" % (cell, count) for cell, count in sorted(by_cell.items())))
    print("left in %d clusters, %d cells" % (len({cluster for _, cluster in left}), sum(left.values())))
    if args.figures:
        open(args.figures, "w").write("\n".join(figures) + "\n")
    if args.clusters:
        cells = sorted(by_cell)
        rows = ["cluster," + ",".join(cells)]
        for cluster in sorted({cluster for _, cluster in left}, key=int):
            rows.append("spare_%s," % cluster + ",".join(str(left.get((cell, cluster), 0)) for cell in cells))
        open(args.clusters, "w").write("\n".join(rows) + "\n")
    for failure in failures[:20]:
        print("  " + failure)
    if failures:
        print("SPARE COUNT FAIL: %d problems" % len(failures))
        return 1
    print("SPARE COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
