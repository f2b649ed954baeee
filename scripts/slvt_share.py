#!/usr/bin/env python3

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Fill, tap and decap cells carry no logic and are left out of the count, as are the SRAMs.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_def(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    yield match.group(1)


def masters_from_netlist(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file")
    source.add_argument("--netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    path = arguments.def_file or arguments.netlist
    try:
        masters = list(masters_from_def(path) if arguments.def_file else masters_from_netlist(path))
    except OSError as error:
        print(f"SLVT SHARE FAIL: cannot read {path} ({error.strerror})")
        sys.exit(1)

    counts = collections.Counter()
    left_out = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if not match:
            left_out["macros"] += 1
        elif PHYSICAL_ONLY.match(match.group(1)):
            left_out["fill, tap and decap"] += 1
        else:
            counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"SLVT SHARE FAIL: no standard cells found in {path}")
        sys.exit(1)
    share = 100.0 * counts["SL"] / total
    print(f"standard cells: {total} (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']})")
    print("left out: " + (", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())) or "none"))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"SLVT SHARE {verdict}: {share:.2f} % of {total} cells (limit {arguments.limit:g} %) in {path}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
