#!/usr/bin/env python3
import argparse
import random
import sys

import numpy as np

import bfwc_model as model
import gen_cases
import reference

COMMAND = "python3 model/accuracy.py"


def measure(report, regs):
    """Relative errors (before, after the output rounding), or None if discarded."""
    precoder = model.compute(report, regs)
    if precoder.discard:
        return None
    target = reference.mmse(report, regs)
    return (reference.relative_error(reference.fixed_before_rounding(precoder), target),
            reference.relative_error(reference.fixed_output(precoder), target))


def registers(writes):
    regs = model.Registers()
    for addr, data in writes:
        regs.write(addr, data)
    return regs


def random_groups(count, seed):
    """Random reports at delta = 0.25 with the default variance table, grouped by K."""
    rng = random.Random(seed)
    regs = registers(gen_cases.config_writes())
    groups = []
    for layers in (1, 2, 4, 8, 16):
        reports = [gen_cases.random_report(rng, n, layers, rng.randrange(3), rng.randrange(2, 5))
                   for n in range(count)]
        groups.append(("random, K = %d" % layers, regs, reports))
    return groups


def case_groups():
    """The reports of the cases that carry weights, with their own configuration."""
    groups = []
    for make in (gen_cases.workload, gen_cases.power_spread, gen_cases.weak_layers,
                 gen_cases.layouts, gen_cases.random_mixed):
        case = make()
        regs = registers(case.writes)
        reports = [item for kind, item in model.parse_stream(case.beats)
                   if kind == "report" and not item.rejected]
        groups.append(("case " + case.name, regs, reports))
    return groups


def study(groups):
    rows = []
    for name, regs, reports in groups:
        before = []
        after = []
        discarded = 0
        for report in reports:
            errors = measure(report, regs)
            if errors is None:
                discarded += 1
                continue
            before.append(errors[0])
            after.append(errors[1])
        rows.append((name, len(reports), discarded, before, after))
    return rows


def summary(values):
    if not values:
        return (float("nan"), float("nan"))
    return (reference.decibels(float(np.median(values))), reference.decibels(max(values)))


def table(rows):
    lines = ["%-26s %7s %9s %9s %9s %9s" % ("reports", "count", "median", "worst",
                                             "median", "worst"),
             "%-26s %7s %19s %19s" % ("", "", "before rounding (dB)", "after rounding (dB)")]
    for name, count, discarded, before, after in rows:
        text = "%-26s %7d %9.1f %9.1f %9.1f %9.1f" % ((name, count) + summary(before)
                                                      + summary(after))
        if discarded:
            text += "  (%d discarded)" % discarded
        lines.append(text)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="accuracy against double precision")
    parser.add_argument("--count", type=int, default=20, help="random reports per layer count")
    parser.add_argument("--seed", type=int, default=2024, help="seed of the random reports")
    args = parser.parse_args(argv)

    command = COMMAND
    if args.count != 20 or args.seed != 2024:
        command += " --count %d --seed %d" % (args.count, args.seed)
    print("command: " + command)
    print("relative error ||W - W_double||_F / ||W_double||_F, W_double = "
          "(H^H H + E + delta I)^-1 H^H at unit norm")
    print(table(study(random_groups(args.count, args.seed) + case_groups())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
