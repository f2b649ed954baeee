#!/usr/bin/env python3

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "periph" / "csi_case"


def build():
    sources = ["rtl/bfwc_pkg.sv", "tb/models/ICGx1_ASAP7_75t_R.sv", "rtl/bfwc_icg.sv",
               "rtl/bfwc_csi.sv", "tb/unit/csi_case_tb.sv"]
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
                    "-Wno-style", "--top-module", "csi_case_tb", "-Mdir", str(BUILD), "-o", "sim"]
                   + sources, cwd=ROOT, check=True, capture_output=True)


def model_words(case, folder):
    dump = pathlib.Path(folder) / "model.dump"
    subprocess.run([sys.executable, str(ROOT / "model" / "bfwc_model.py"),
                    "--config", str(case / "config.hex"), "--csi", str(case / "csi.hex"),
                    "--wgt", str(pathlib.Path(folder) / "wgt.hex"), "--dump", str(dump)],
                   check=True, capture_output=True)
    reports = []
    for line in dump.read_text().splitlines():
        fields = line.split()
        if line.startswith("=== PRECODER"):
            reports.append({"H": {}, "D": {}, "S": {}})
        elif fields and fields[0] == "H":
            reports[-1]["H"][(int(fields[1]), int(fields[2]))] = fields[3].lower()
        elif fields and fields[0] == "D":
            reports[-1]["D"][int(fields[1])] = fields[2].lower()
        elif fields and fields[0] == "S":
            reports[-1]["S"][int(fields[1])] = int(fields[4])
    return [r for r in reports if r["H"]]


def rtl_words(case):
    run = subprocess.run([str(BUILD / "sim"), f"+case={case}"], capture_output=True, text=True)
    if "BENCH DONE" not in run.stdout:
        raise RuntimeError(f"{case.name}: the bench did not finish")
    reports = [{"H": {}, "D": {}}]
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "H":
            reports[-1]["H"][(int(fields[1]), int(fields[2]))] = fields[3].lower()
        elif fields and fields[0] == "D":
            reports[-1]["D"][int(fields[1])] = fields[2].lower()
        elif fields and fields[0] == "F":
            reports[-1]["rejected"] = int(fields[2])
            reports[-1]["eT"] = (int(fields[4]), int(fields[5]))
            reports.append({"H": {}, "D": {}})
    return [r for r in reports[:-1] if not r["rejected"]]


def compare(case):
    with tempfile.TemporaryDirectory() as folder:
        expected = model_words(case, folder)
    actual = rtl_words(case)
    errors = 0
    if len(expected) != len(actual):
        print(f"{case.name}: {len(actual)} accepted reports, model {len(expected)}")
        errors += 1
    words = 0
    for number, (rtl, model) in enumerate(zip(actual, expected)):
        for kind in ("H", "D"):
            for key, word in model[kind].items():
                words += 1
                if rtl[kind].get(key) != word:
                    errors += 1
                    if errors < 5:
                        print(f"{case.name} report {number}: {kind} {key} is {rtl[kind].get(key)}, "
                              f"model {word}")
        if rtl["eT"] != (model["S"][0], model["S"][1]):
            errors += 1
            print(f"{case.name} report {number}: eT {rtl['eT']}, model {model['S']}")
    print(f"{case.name}: {len(actual)} reports, {words} words, {errors} mismatches")
    return errors


def main():
    build()
    cases = [ROOT / "tests" / "cases" / name for name in sys.argv[1:]] or \
        sorted(p for p in (ROOT / "tests" / "cases").iterdir() if (p / "csi.hex").exists())
    errors = sum(compare(case) for case in cases)
    print("BENCH PASS" if errors == 0 else f"BENCH FAIL {errors} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
