import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
    if not match:
        raise ValueError("no %s section" % name)
    return int(match.group(1)), match.group(2)


def entries(body):
    found = {}
    for match in re.finditer(r"^\s*- (\S+)((?:.*\n)*?.*;)\s*$", body, re.M):
        found[match.group(1).replace("\\", "")] = match.group(2)
    return found


def split_net(entry):
    # Connections and attributes, then the wiring.
    cut = entry.find("+ ROUTED")
    if cut < 0:
        return " ".join(entry.split()), ""
    return " ".join(entry[:cut].split()), " ".join(entry[cut:].split())


def main():
    parser = argparse.ArgumentParser(description="compare the routed DEF of A1 with A0's")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    texts = []
    for path in (args.start, args.final):
        try:
            texts.append(open(path).read())
        except OSError as error:
            print("ROUTE COMPARE FAIL: %s" % error)
            return 1
    failures = []

    # UNCHANGED SECTIONS
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        try:
            start = section(texts[0], name)
            final = section(texts[1], name)
        except ValueError as error:
            failures.append(str(error))
            continue
        if start != final:
            failures.append("%s differ" % name)
        else:
            print("%-12s %6d  equal" % (name.lower(), start[0]))

    # NETS
    try:
        start_count, start_body = section(texts[0], "NETS")
        final_count, final_body = section(texts[1], "NETS")
    except ValueError as error:
        print("ROUTE COMPARE FAIL: %s" % error)
        return 1
    start_nets = entries(start_body)
    final_nets = entries(final_body)
    for count, nets, path in ((start_count, start_nets, args.start), (final_count, final_nets, args.final)):
        if count != len(nets):
            failures.append("%s: read %d of %d nets" % (path, len(nets), count))

    removed = sorted(set(start_nets) - set(final_nets))
    added = sorted(set(final_nets) - set(start_nets))
    connected = []
    moved = []
    moved_ties = []
    clocks = []
    for name, entry in start_nets.items():
        if name not in final_nets:
            continue
        start_head, start_wire = split_net(entry)
        final_head, final_wire = split_net(final_nets[name])
        if start_head != final_head:
            connected.append(name)
        elif start_wire != final_wire:
            if "USE CLOCK" in start_head or name.startswith("clknet"):
                clocks.append(name)
            elif re.match(r"spare_\d+_low_\d+$", name):
                moved_ties.append(name)
            else:
                moved.append(name)
    if removed:
        failures.append("nets removed: %s" % " ".join(removed[:10]))
    if [name for name in added if not name.startswith("a1_")]:
        failures.append("new nets outside the change: %s" % " ".join(n for n in added if not n.startswith("a1_")))
    if clocks:
        failures.append("clock nets rerouted: %s" % " ".join(clocks))

    print("nets         %6d  in A1, %d new (%s...)" % (len(final_nets), len(added), " ".join(added[:3])))
    print("             %6d  with changed connections" % len(connected))
    print("             %6d  clock nets rerouted" % len(clocks))
    print("             %6d  spare tie nets moved" % len(moved_ties))
    print("             %6d  other nets moved: %s" % (len(moved), " ".join(sorted(moved))))
    for failure in failures:
        print("  " + failure)
    if failures:
        print("ROUTE COMPARE FAIL: %d problems" % len(failures))
        return 1
    print("ROUTE COMPARE PASS: cells, pins, supply wiring and clock nets as in A0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
