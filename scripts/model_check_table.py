#!/usr/bin/env python3
import argparse
import csv
import sys

KINDS = [
    ("setup, rst_n and reg_rst_n", lambda row: row["kind"] == "setup" and row["port"] in ("rst_n", "reg_rst_n")),
    ("setup, other inputs", lambda row: row["kind"] == "setup" and row["port"] not in ("rst_n", "reg_rst_n")),
    ("hold", lambda row: row["kind"] == "hold"),
    ("clock to output, late", lambda row: row["kind"] == "output" and row["delay"] == "max"),
    ("clock to output, early", lambda row: row["kind"] == "output" and row["delay"] == "min"),
    ("input to output, late", lambda row: row["kind"] == "through" and row["delay"] == "max"),
]
CASES = [f"{mode}_{corner}" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
HEADER = ("Clocks", "Figure", "func SS", "func TT", "func FF", "shift SS", "shift TT", "shift FF")


def main():
    parser = argparse.ArgumentParser(
        description="Worst model-less-flat slack difference of each figure kind, per case, as an RST table.")
    parser.add_argument("--root", required=True, help="the timing model check's folder, such as build/handoff/check")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--transitions", nargs="+", default=["40", "160"])
    arguments = parser.parse_args()

    rows = []
    for transition in arguments.transitions:
        for name, selected in KINDS:
            figures = []
            for case in CASES:
                path = f"{arguments.root}/{arguments.revision}/{transition}ps/{case}/compare.tsv"
                try:
                    with open(path) as handle:
                        data = [row for row in csv.DictReader(handle, delimiter="\t") if selected(row)]
                except OSError as error:
                    print(f"model check table: {error}", file=sys.stderr)
                    return 1
                if not data:
                    print(f"model check table: no {name} figure in {path}", file=sys.stderr)
                    return 1
                worst = max(data, key=lambda row: abs(float(row["difference_ps"])))
                figures.append(f"{float(worst['difference_ps']):+.2f}")
            rows.append((f"{transition} ps", name, *figures))

    widths = [max(len(str(cell)) for cell in column) for column in zip(HEADER, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    print(rule)
    print(line(HEADER))
    print(rule)
    for index, row in enumerate(rows):
        if index and index % len(KINDS) == 0:
            print()
        print(line(row))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
