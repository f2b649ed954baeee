#!/usr/bin/env python3
import argparse
import os
import random
import sys

import bfwc_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

# Error variance per amplitude code, about (amplitude / 10)^2 with a floor
# for code 0, whose coefficient was not reported at all.
VARIANCE_TABLE = (60, 6, 10, 20, 40, 80, 160, 330)
DELTA_QUARTER = 0x100


def config_writes(variance=VARIANCE_TABLE, loading=DELTA_QUARTER, floor=None):
    writes = [(model.ADDR_VARIANCE + n, v) for n, v in enumerate(variance)]
    writes.append((model.ADDR_LOADING, loading))
    if floor is not None:
        writes.append((model.ADDR_PIVOT_FLOOR, floor))
    writes.append((model.ADDR_CONTROL, 1))
    return writes


def estimated_cycles(precoder):
    """Rough cycle count for the run-time budget (16 layers take about 12,500)."""
    if precoder.report.rejected:
        return 100
    if precoder.discard:
        return 2500
    return 3100 + 590 * precoder.report.layers


# BEAM CHOICES
def layer_beams(rng, layout, strong=True):
    """A Type II layer: orthogonal beams of one oversampling group."""
    n1_count, n2_count = model.LAYOUTS[layout]
    q1 = rng.randrange(4)
    q2 = rng.randrange(4) if n2_count > 1 else 0
    grid = [(k1, k2) for k1 in range(n1_count) for k2 in range(n2_count)]
    rng.shuffle(grid)
    beams = []
    for b in range(4):
        k1, k2 = grid[b % len(grid)]
        m1 = 4 * k1 + q1
        m2 = 4 * k2 + q2
        if b == 0 and strong:
            amp = (7, rng.randrange(4, 8))
            phase = (0, rng.randrange(8))
        else:
            amp = (rng.randrange(1, 7), rng.randrange(1, 7))
            phase = (rng.randrange(8), rng.randrange(8))
        beams.append(model.Beam(m1, m2, amp, phase))
    return beams


def random_report(rng, tag, layers, layout, beams_per_layer):
    beams = [layer_beams(rng, layout) for _ in range(layers)]
    return model.Report(tag, layers, layout, beams_per_layer, beams)


# CASE OUTPUT
class Case:
    def __init__(self, name, title, covers, writes, revision="A0"):
        self.name = name
        self.title = title
        self.covers = covers
        self.writes = writes
        self.revision = revision
        self.beats = []
        self.notes = []
        self.expected = []

    def add(self, report, note="", expect="weights"):
        self.add_beats(report.beats(), report.tag, note, expect)

    def add_beats(self, beats, tag, note, expect):
        self.beats.extend(beats)
        if note:
            self.notes.append("tag 0x%04x: %s" % (tag, note))
        if expect != "dropped":
            self.expected.append((tag, expect == "discard"))

    def write(self, directory):
        path = os.path.join(directory, self.name)
        os.makedirs(path, exist_ok=True)
        regs = model.Registers(self.revision)
        for addr, data in self.writes:
            regs.write(addr, data)
        result = model.run(self.beats, regs)
        outcome = [(p.report.tag, p.discard) for p in result.precoders]
        if outcome != self.expected:
            raise SystemExit("case %s does not do what it is built for: expected %s, model gives %s"
                             % (self.name, self.expected, outcome))
        model.write_config(os.path.join(path, "config.hex"), self.writes)
        model.write_csi(os.path.join(path, "csi.hex"), self.beats)
        model.write_wgt(os.path.join(path, "wgt.hex"), result)

        cycles = sum(estimated_cycles(p) for p in result.precoders)
        lines = [
            "Written by model/gen_cases.py (python3 model/gen_cases.py); do not edit.",
            "",
            self.title,
            "",
            "covers: %s" % self.covers,
            "revision: %s" % self.revision,
            "csi beats: %d" % len(self.beats),
            "weight beats: %d" % len(result.wgt_beats()),
            "expected: %s" % model.status_line(result),
            "estimated cycles: %d" % cycles,
            "",
            "precoders in output order:",
        ]
        for n, precoder in enumerate(result.precoders):
            report = precoder.report
            layout = model.LAYOUT_NAMES.get(report.layout, "code %d" % report.layout)
            state = "discard (%s)" % precoder.discard_reason if precoder.discard else "weights"
            if precoder.floor_events:
                state += ", %d pivot floor replacements" % precoder.floor_events
            lines.append("  %2d tag 0x%04x K %2d layout %s L %d: %s"
                         % (n, report.tag, report.layers, layout, report.beams_per_layer, state))
        if self.notes:
            lines.append("")
            lines.append("notes:")
            lines.extend("  " + note for note in self.notes)
        with open(os.path.join(path, "case.txt"), "w") as f:
            f.write("\n".join(lines) + "\n")
        return result, cycles


# CASES
def workload():
    rng = random.Random(1001)
    case = Case("workload",
                "Six back-to-back reports of 16 layers and 4 beams in the 4x4 layout, with a "
                "nonzero variance table and delta = 0.25. The sustained run for throughput and "
                "activity.",
                "throughput target, design review R3 and R4",
                config_writes())
    for n in range(6):
        case.add(random_report(rng, 0x100 + n, 16, 1, 4))
    return case


def spread_report(rng, tag, layout):
    """Three layers whose ports span more than 1000:1 in power.

    Beams 0 and 1 are half a period apart in n1 and carry equal phase codes, so
    they add on even n1 and nearly cancel on odd n1 (amplitudes 1 and 0.71 on
    polarization 0, 0.18 and 0.13 on polarization 1). A weak third beam on
    layer 0 makes the columns of some port pairs nearly, not exactly, parallel.
    """
    n1_count, n2_count = model.LAYOUTS[layout]
    q1 = rng.randrange(4)
    layers = []
    for l in range(3):
        m2 = rng.randrange(4 * n2_count)
        phases = (rng.randrange(8), rng.randrange(8))
        third = model.Beam((q1 + n1_count + 2 * n1_count * rng.randrange(2)) % (4 * n1_count),
                           rng.randrange(4 * n2_count), (1 if l == 0 else 0, 0),
                           (rng.randrange(8), 0))
        layers.append([model.Beam(q1, m2, (7, 2), phases),
                       model.Beam(q1 + 2 * n1_count, m2, (6, 1), phases),
                       third,
                       model.Beam(0, 0, (0, 0), (0, 0))])
    return model.Report(tag, 3, layout, 3, layers)


def power_spread():
    rng = random.Random(2002)
    case = Case("power_spread",
                "Port powers spread over more than 1000:1 (amplitude codes per polarization and "
                "beams that cancel on every other port) with parallel and nearly parallel port "
                "columns, "
                "delta = 1/64. Every precoder must leave with weights, bit-exact.",
                "design review R1 (column exponents)",
                config_writes(variance=(0, 1, 2, 4, 8, 16, 32, 64), loading=16))
    for tag, layout in ((0x200, 1), (0x201, 0)):
        report = spread_report(rng, tag, layout)
        spread, closest = port_statistics(report)
        if spread < 1000 or not 0.99 < closest < 1.0:
            raise SystemExit("report 0x%04x: power spread %.0f:1, closest columns %.6f"
                             % (tag, spread, closest))
        case.add(report, "%s layout, port powers spread %.0f:1, closest port columns that are "
                 "not parallel at |cos| = %.4f" % (model.LAYOUT_NAMES[layout], spread, closest))
    return case


def port_statistics(report):
    """Power ratio of the strongest to the weakest port, and the largest |cos| of
    two columns that are not parallel up to the rounding of H."""
    h = model.rebuild_channel(report)
    columns = [[complex(*row[i]) for row in h] for i in range(model.PORTS)]
    powers = [sum(abs(x) ** 2 for x in column) for column in columns]
    closest = 0.0
    for i in range(model.PORTS):
        for c in range(i):
            inner = abs(sum(x.conjugate() * y for x, y in zip(columns[i], columns[c])))
            cosine = inner / (powers[i] * powers[c]) ** 0.5
            if cosine < 1.0 - 1e-5:
                closest = max(closest, cosine)
    return max(powers) / min(powers), closest


def layer_counts():
    rng = random.Random(3003)
    case = Case("layer_counts",
                "A 16-layer report followed by reports of 1, 8 and 15 layers, so that loops "
                "running past K would read the 16-layer subband's words.",
                "design review R2 (layer count after a larger subband)",
                config_writes())
    for n, layers in enumerate((16, 1, 8, 15)):
        case.add(random_report(rng, 0x300 + n, layers, 1, 4))
    return case


def layer_counts_after_reset():
    rng = random.Random(3004)
    case = Case("layer_counts_after_reset",
                "Reports of 1, 8 and 15 layers as the first reports after reset, so that loops "
                "running past K would read memory never written.",
                "design review R2 (layer count after reset)",
                config_writes())
    for n, layers in enumerate((1, 8, 15)):
        case.add(random_report(rng, 0x310 + n, layers, 1, 4))
    return case


def layouts():
    rng = random.Random(5005)
    case = Case("layouts",
                "Each port layout (8x2, 4x4, 16x1) with 2, 3 and 4 beams per layer, one or two "
                "layers each.",
                "design review R5 (difference terms for every layout and beam count)",
                config_writes())
    n = 0
    for layout in (0, 1, 2):
        for beams_per_layer in (2, 3, 4):
            case.add(random_report(rng, 0x500 + n, 1 + n % 2, layout, beams_per_layer))
            n += 1
    return case


def malformed():
    rng = random.Random(8008)
    case = Case("malformed",
                "Malformed reports between good ones: short, long, wrong marker, K = 0 and 17, "
                "layout 3, L = 1 and 5, reserved header and beam bits, m1 and m2 out of range. "
                "Every rejected report gives an 8-beat discard precoder with its tag, a wrong "
                "marker gives nothing.",
                "design review R8 (framing and range checks), discard precoder for K out of range",
                config_writes())
    tag = [0x800]

    def good(layers=1, layout=1, beams_per_layer=2, note=""):
        report = random_report(rng, tag[0], layers, layout, beams_per_layer)
        tag[0] += 1
        case.add(report, note)
        return report

    def header_only(layers, layout, beams_per_layer, reserved=0, marker=model.MARKER,
                    extra=0, note=""):
        report = model.Report(tag[0], layers, layout, beams_per_layer, [], reserved, marker)
        tag[0] += 1
        beats = [report.header()] + [rng.getrandbits(64) for _ in range(extra)]
        case.add_beats([(n == len(beats) - 1, d) for n, d in enumerate(beats)], report.tag, note,
                       "dropped" if marker != model.MARKER else "discard")

    good(note="good")
    report = random_report(rng, tag[0], 3, 1, 3)
    tag[0] += 1
    beats = report.beats()[:4]
    case.add_beats([(n == 3, d) for n, (_, d) in enumerate(beats)], report.tag,
                   "short, csi_last on the third of six layer beats", "discard")
    report = random_report(rng, tag[0], 2, 1, 2)
    tag[0] += 1
    case.add_beats([(True, report.header())], report.tag,
                   "short, csi_last on the header of a 2-layer report", "discard")
    good(note="good after short reports")
    report = random_report(rng, tag[0], 2, 0, 4)
    tag[0] += 1
    beats = [d for _, d in report.beats()] + [rng.getrandbits(64) for _ in range(3)]
    case.add_beats([(n == len(beats) - 1, d) for n, d in enumerate(beats)], report.tag,
                   "long, three extra beats before csi_last", "discard")
    good(note="good after a long report")
    report = random_report(rng, tag[0], 2, 1, 2)
    report.marker = 0xBF5D
    tag[0] += 1
    case.add(report, "wrong marker 0xbf5d on a well framed 2-layer report, dropped", "dropped")
    header_only(1, 1, 2, marker=0x0000, note="wrong marker 0x0000 on a lone beat, dropped")
    good(note="good after wrong markers")
    header_only(0, 1, 2, note="K = 0, csi_last on the header")
    header_only(0, 1, 2, extra=2, note="K = 0, two more beats")
    header_only(17, 1, 2, extra=34, note="K = 17 with 34 layer beats")
    good(note="good after K out of range")
    header_only(2, 3, 2, extra=4, note="layout 3")
    header_only(2, 1, 1, extra=4, note="L = 1")
    header_only(2, 1, 5, extra=4, note="L = 5")
    header_only(2, 1, 2, reserved=0x000001, extra=4, note="reserved header bit 0 set")
    header_only(2, 1, 2, reserved=0x400000, extra=4, note="reserved header bit 22 set")
    good(note="good after bad header fields")

    report = random_report(rng, tag[0], 2, 0, 3)
    report.beams[1][2].m1 = 32
    tag[0] += 1
    case.add(report, "m1 = 32 in the 8x2 layout (layer 1, beam 2)", "discard")
    report = random_report(rng, tag[0], 2, 2, 2)
    report.beams[0][1].m2 = 4
    tag[0] += 1
    case.add(report, "m2 = 4 in the 16x1 layout (layer 0, beam 1)", "discard")
    report = random_report(rng, tag[0], 1, 1, 4)
    report.beams[0][3].reserved = 0x200
    tag[0] += 1
    case.add(report, "reserved beam bit 9 set (layer 0, beam 3)", "discard")
    report = random_report(rng, tag[0], 2, 0, 2)
    for layer in report.beams:
        layer[2].m1 = 63
        layer[3].reserved = 0x3FF
    tag[0] += 1
    case.add(report, "accepted: beams 2 and 3 are out of range but L = 2 ignores them")
    good(layers=2, layout=2, beams_per_layer=4, note="good at the end")
    return case


def pivot_discard():
    case = Case("pivot_discard",
                "Reports whose matrix has a pivot that is not positive, with delta = 0 and "
                "variance 0 for amplitude codes 0 and 7, between good reports. The discarded reports "
                "meet their first pivot that is not positive in columns 0, 2, 1 and 31, in that order.",
                "pivot discard (STATUS.DISCARDED) in the first and the last column, recovery "
                "after a discarded subband",
                config_writes(variance=(0, 40, 40, 60, 80, 120, 200, 0), loading=0))
    rng = random.Random(9009)
    case.add(random_report(rng, 0x900, 8, 1, 4), "good, full rank from the variances")
    silent = [[model.Beam(rng.randrange(16), rng.randrange(16), (0, 0), (0, 0))
               for _ in range(4)]]
    case.add(model.Report(0x901, 1, 1, 2, silent),
             "all amplitudes 0: the matrix is zero, pivot 0 is 0", "discard")
    for tag, seed in ((0x902, NEGATIVE_PIVOT_SEED), (0x903, ZERO_PIVOT_SEED)):
        report = rank_one_report(random.Random(seed), tag)
        pivot = first_bad_pivot(report, case.writes)
        if (pivot < 0) != (tag == 0x902):
            raise SystemExit("seed %d no longer gives the intended pivot (%d)" % (seed, pivot))
        case.add(report,
                 "one layer of amplitude code 7 only: rank one, a Schur pivot rounds to %s"
                 % ("a negative value" if tag == 0x902 else "zero"), "discard")
    report = last_column_report(random.Random(LAST_COLUMN_SEED), 0x904)
    for revision in ("A0", "A1"):
        regs = model.Registers(revision)
        for addr, data in case.writes:
            regs.write(addr, data)
        outcome = model.compute(report, regs)
        if getattr(outcome, "pivot_column", None) != 31 or not outcome.discard:
            raise SystemExit("seed %d no longer gives its first pivot that is not positive in column 31 "
                             "(%s, %s)" % (LAST_COLUMN_SEED, revision, outcome.discard_reason or "weights"))
    case.add(report,
             "sixteen orthogonal beams, one without amplitude on polarization 1: rank 31, the first "
             "pivot that is not positive is the last one (%d)" % outcome.pivots[31], "discard")
    case.add(random_report(rng, 0x905, 8, 0, 4), "good after the discards")
    return case


def rank_one_report(rng, tag):
    beams = [[model.Beam(rng.randrange(16), rng.randrange(16), (7, 7),
                         (rng.randrange(8), rng.randrange(8))) for _ in range(4)]]
    return model.Report(tag, 1, 1, 2, beams)


# Seeds of rank_one_report whose first non-positive pivot is negative (-1 in
# column 2) or zero (column 1) under the pivot_discard configuration.
NEGATIVE_PIVOT_SEED = 8
ZERO_PIVOT_SEED = 1


# Seed of last_column_report whose pivot of column 31 rounds to a negative value (-36) under the
# pivot_discard configuration, while pivots 0 to 30 stay above 100.
LAST_COLUMN_SEED = 0


def last_column_report(rng, tag):
    """Four layers of the 16x1 layout that together hold the sixteen orthogonal beams of one
    oversampling group, each with an error variance on polarization 0 and all but one on
    polarization 1.

    The beam left out on polarization 1 carries amplitude code 0 there, so with delta = 0 no
    channel or error term reaches its direction and the matrix has rank 31. Every leading minor
    but the full one is regular, and only the pivot of column 31 can round to zero or below.
    """
    q1 = rng.randrange(4)
    directions = list(range(16))
    rng.shuffle(directions)
    silent = rng.randrange(16)
    layers = []
    for l in range(4):
        layer = []
        for k in directions[4 * l:4 * l + 4]:
            amp = (rng.randrange(1, 7), 0 if k == silent else rng.randrange(1, 7))
            layer.append(model.Beam(4 * k + q1, 0, amp, (rng.randrange(8), rng.randrange(8))))
        layers.append(layer)
    return model.Report(tag, 4, 2, 4, layers)


def first_bad_pivot(report, writes):
    regs = model.Registers()
    for addr, data in writes:
        regs.write(addr, data)
    precoder = model.compute(report, regs)
    column = getattr(precoder, "pivot_column", None)
    if column is None:
        raise SystemExit("report 0x%04x has no pivot that is not positive" % report.tag)
    return precoder.cholesky[column][column][0]


def weak_layers():
    case = Case("weak_layers",
                "Weak and nearly collinear layers with delta = 1/64: one layer of a single "
                "beam at amplitude 0.125 on one polarization, two layers that differ only in "
                "a weak beam's phase, and four layers of which two are weak.",
                "weak and nearly collinear layers",
                config_writes(loading=16))
    rng = random.Random(4004)
    weak = [[model.Beam(5, 9, (1, 0), (3, 0)), model.Beam(0, 0, (0, 0), (0, 0)),
             model.Beam(0, 0, (0, 0), (0, 0)), model.Beam(0, 0, (0, 0), (0, 0))]]
    case.add(model.Report(0x400, 1, 1, 2, weak), "one beam of amplitude 0.125 on polarization 0")
    base = layer_beams(rng, 1)
    twin = [model.Beam(b.m1, b.m2, b.amp, b.phase) for b in base]
    twin[3] = model.Beam(base[3].m1, base[3].m2, (1, 1),
                         ((base[3].phase[0] + 1) % 8, base[3].phase[1]))
    base[3] = model.Beam(base[3].m1, base[3].m2, (1, 1), base[3].phase)
    case.add(model.Report(0x401, 2, 1, 4, [base, twin]),
             "two layers that differ only in the phase of a beam of amplitude 0.125")
    layers = [layer_beams(rng, 1) for _ in range(2)]
    for _ in range(2):
        layers.append([model.Beam(b.m1, b.m2, (1, rng.randrange(0, 2)), b.phase)
                       for b in layer_beams(rng, 1, strong=False)])
    case.add(model.Report(0x402, 4, 1, 4, layers), "two strong and two weak layers")
    return case


def random_mixed():
    rng = random.Random(6006)
    case = Case("random_mixed",
                "Random reports with random layer count, layout and beam count, for runs with "
                "random stalls on both streams.",
                "stall handling on the CSI and weight streams",
                config_writes(variance=(50, 5, 9, 18, 36, 72, 144, 300), loading=0x0C0))
    for n in range(7):
        layers = rng.choice((1, 1, 2, 3, 4, 6, 9))
        case.add(random_report(rng, 0x600 + n, layers, rng.randrange(3), rng.randrange(2, 5)))
    return case


# RANDOM DATA
# Every layer count from 1 to 16 exactly once, four per case in this order
RANDOM_DATA_LAYERS = random.Random(1100).sample(range(1, 17), 16)


def uniform_report(rng, tag, layers):
    """Beams of any index, amplitude and phase code, unused beam fields zero."""
    layout = rng.randrange(3)
    beams_per_layer = rng.randrange(2, 5)
    n1_count, n2_count = model.LAYOUTS[layout]
    beams = []
    for _ in range(layers):
        layer = [model.Beam(rng.randrange(4 * n1_count), rng.randrange(4 * n2_count),
                            (rng.randrange(8), rng.randrange(8)), (rng.randrange(8), rng.randrange(8)))
                 for _ in range(beams_per_layer)]
        layer += [model.Beam(0, 0, (0, 0), (0, 0))] * (4 - beams_per_layer)
        beams.append(layer)
    return model.Report(tag, layers, layout, beams_per_layer, beams)


def random_data(number):
    rng = random.Random(1100 + number)

    # Variance entries of every bit length up to 15, LOADING over one range of 4 bits per case
    lengths = [rng.randrange(16) for _ in range(8)]
    variance = tuple(rng.randrange((1 << n) >> 1, 1 << n) for n in lengths)
    low = 1 << (4 * (number - 1))
    loading = rng.randrange(max(low, 1), min(16 * low, 0x8000))
    layer_counts = RANDOM_DATA_LAYERS[4 * (number - 1):4 * number]
    case = Case("random_data_%d" % number,
                "Back-to-back reports of %s layers with random layouts, beam counts, beam indices, "
                "amplitude and phase codes and tags, under a random variance table and "
                "LOADING 0x%04x. Every precoder must leave with weights, bit-exact."
                % (", ".join(str(k) for k in layer_counts), loading),
                "datapath on random data, every layer count once over random_data_1 to random_data_4",
                config_writes(variance=variance, loading=loading))
    for layers in layer_counts:
        case.add(uniform_report(rng, rng.randrange(1 << 15), layers))
    return case


def random_data_1():
    return random_data(1)


def random_data_2():
    return random_data(2)


def random_data_3():
    return random_data(3)


def random_data_4():
    return random_data(4)


def floor_case(name, floor, title):
    case = Case(name, title,
                "A1 pivot floor and FLOOR status bit (design review R9), not run on A0",
                config_writes(variance=(0, 40, 40, 60, 80, 120, 200, 0), loading=0, floor=floor),
                revision="A1")
    rng = random.Random(7000 + floor)
    case.add(rank_one_report(random.Random(NEGATIVE_PIVOT_SEED), 0x700 + floor),
             "rank one: a negative Schur pivot, replaced by the floor")
    case.add(rank_one_report(random.Random(ZERO_PIVOT_SEED), 0x701 + floor),
             "rank one: a zero Schur pivot, replaced by the floor")
    case.add(random_report(rng, 0x702 + floor, 4, 1, 3), "full rank from the variances")
    return case


def pivot_floor_02():
    return floor_case("pivot_floor_02", 0x02,
                      "A1 with PIVOT_FLOOR = 0x02 and delta = 0: negative, zero and small "
                      "positive pivots take 0x02 as their upper byte instead of discarding.")


def pivot_floor_05():
    case = Case("pivot_floor_05",
                "A1 with PIVOT_FLOOR = 0x05 and delta = 0.25: ordinary reports in which the "
                "floor replaces a few small pivots (or none) and leaves the others.",
                "A1 pivot floor and FLOOR status bit (design review R9), not run on A0",
                config_writes(floor=0x05), revision="A1")
    rng = random.Random(7200)
    case.add(spread_report(rng, 0x7A0, 1), "port powers over 1000:1")
    case.add(random_report(rng, 0x7A1, 2, 0, 3), "ordinary report, 8x2")
    case.add(random_report(rng, 0x7A2, 4, 1, 4), "ordinary report, 4x4")
    case.add(random_report(rng, 0x7A3, 1, 2, 2), "ordinary report, 16x1")
    return case


def pivot_floor_7f():
    return floor_case("pivot_floor_7f", 0x7F,
                      "A1 with PIVOT_FLOOR = 0x7f and delta = 0: nearly every pivot is "
                      "replaced, while the output scale, whose mantissa is above 0x4000, "
                      "must never be.")


def floor_outcome(report, writes):
    """The report computed by A1 under the given register writes."""
    regs = model.Registers("A1")
    for addr, data in writes:
        regs.write(addr, data)
    return model.compute(report, regs.snapshot())


def pivot_floor_00():
    writes = config_writes(variance=(0, 40, 40, 60, 80, 120, 200, 0), loading=0, floor=0x00)
    case = Case("pivot_floor_00",
                "A1 with PIVOT_FLOOR = 0x00 and delta = 0: a negative pivot takes 0x00 as its "
                "upper byte, while a zero pivot is not below the floor and still discards.",
                "A1 floor of 0, negative and zero diagonals",
                writes, revision="A1")
    negative = rank_one_report(random.Random(NEGATIVE_PIVOT_SEED), 0x7B0)
    outcome = floor_outcome(negative, writes)
    if outcome.floored != {2} or not outcome.discard:
        raise SystemExit("pivot_floor_00: the negative pivot of column 2 is no longer replaced "
                         "before a zero pivot (%s)" % sorted(outcome.floored))
    case.add(negative, "rank one: the pivot -1 (0xffff) of column 2 becomes 0x00ff, the zero pivot "
             "of column 3 then discards", "discard")
    case.add(rank_one_report(random.Random(ZERO_PIVOT_SEED), 0x7B1),
             "rank one: a zero pivot in column 1, left by the floor and discarded", "discard")
    several = random_report(random.Random(7301), 0x7B2, 4, 1, 3)
    if len(floor_outcome(several, writes).floored) < 2:
        raise SystemExit("pivot_floor_00: the four-layer report has lost its negative pivots")
    case.add(several, "four layers: several negative pivots become 0x00xx and the factorization "
             "goes on")
    case.add(random_report(random.Random(7300), 0x7B3, 8, 1, 3),
             "eight layers, full rank from the variances, no pivot below the floor")
    return case


def weak_port_report(tag):
    """Sixteen layers in the 16x1 layout with a weak, uncorrelated polarization 0.

    On polarization 1 the four beams of a layer are 16 indices apart, so they add in phase on
    ports 16, 20, 24 and 28 and cancel on the others. Polarization 0 carries beam 0 alone at
    amplitude code 2, and the sixteen layers' beam 0 directions are orthogonal, so ports 0 to 15
    each get a diagonal of 16 x 0.177^2 + delta and no correlation among themselves.
    """
    layers = []
    for l in range(16):
        layer = [model.Beam(4 * l, 0, (2, 7), (0, 0))]
        layer += [model.Beam(4 * l + 16 * k, 0, (0, 7), (0, 0)) for k in (1, 2, 3)]
        layers.append(layer)
    return model.Report(tag, 16, 2, 4, layers)


# Recommended PIVOT_FLOOR, and the value that rewrites the weak ports' pivots
FLOOR_RECOMMENDED = 0x01
FLOOR_TOO_HIGH = 0x05


def pivot_floor_weak_port():
    writes = config_writes(variance=(0,) * 8, floor=FLOOR_RECOMMENDED)
    case = Case("pivot_floor_weak_port",
                "A1 with the recommended PIVOT_FLOOR = 0x01 and delta = 0.25: ports 0 to 15 are "
                "weak (diagonal 0.75) and uncorrelated, while ports 16, 20, 24 and 28 reach about "
                "256. The column exponent of the weak ports is then 5 and their pivots are "
                "0x0300, which a floor of 5 would replace. At 0x01 no pivot is replaced and the "
                "weights equal A0's.",
                "A1 floor threshold against the column exponent (design review A1-2)",
                writes, revision="A1")
    report = weak_port_report(0x7C0)
    outcome = floor_outcome(report, writes)
    unfloored = floor_outcome(report, config_writes(variance=(0,) * 8, floor=0x80))
    too_high = floor_outcome(report, config_writes(variance=(0,) * 8, floor=FLOOR_TOO_HIGH))
    if (outcome.e_a[0] != 5 or outcome.pivots[0] != 0x0300 or max(outcome.b_exp) != 9
            or outcome.floor_events or outcome.beats != unfloored.beats or 0 not in too_high.floored):
        raise SystemExit("pivot_floor_weak_port: eA_0 %d, pivot 0 0x%04x, largest b %d, %d "
                         "replacements at 0x%02x, column 0 replaced at 0x%02x: %s"
                         % (outcome.e_a[0], outcome.pivots[0] & 0xFFFF, max(outcome.b_exp),
                            outcome.floor_events, FLOOR_RECOMMENDED, FLOOR_TOO_HIGH,
                            0 in too_high.floored))
    case.add(report, "16 layers, weak ports 0 to 15 at pivot 0x0300 in column exponent 5, "
             "strong ports at about 256")
    return case


# Seed of random_report (one layer, 4x4, two beams) whose pivot of column 15 alone lies below
# a floor of 0x09 under the default configuration
ONE_EVENT_SEED = 3
ONE_EVENT_FLOOR = 0x09


def pivot_floor_one_event():
    writes = config_writes(floor=ONE_EVENT_FLOOR)
    case = Case("pivot_floor_one_event",
                "A1 with PIVOT_FLOOR = 0x09 and delta = 0.25: one report in which the floor "
                "replaces exactly one pivot, for the sweep of a STATUS.FLOOR clear across its "
                "event.",
                "A1 FLOOR set against a clear in the same cycle, one event per replaced pivot",
                writes, revision="A1")
    report = random_report(random.Random(ONE_EVENT_SEED), 0x7D0, 1, 1, 2)
    outcome = floor_outcome(report, writes)
    if outcome.floored != {15} or outcome.discard:
        raise SystemExit("pivot_floor_one_event: seed %d replaces columns %s"
                         % (ONE_EVENT_SEED, sorted(outcome.floored)))
    case.add(report, "one layer, the pivot of column 15 (upper byte 0x08) replaced")
    return case


# FLOOR WRITTEN DURING A FACTORIZATION
# One layer, 4x4, two beams under the default configuration. Its pivots have upper bytes of 8 to
# 69, so a floor of 0x7f replaces every one and 0x01 none, and a floor of 0x14 first replaces the
# pivot of column 3, the last of panel 0, and then column 5 after the panel's trailing update.
SWITCH_SEED = 0
SWITCH_FLOORS = {"pivot_floor_switch_down": (0x7F, 0x01, 0x7E0),
                 "pivot_floor_switch_up": (0x01, 0x7F, 0x7E1)}
CLEAR_FLOOR = 0x14


def switch_report(tag):
    return random_report(random.Random(SWITCH_SEED), tag, 1, 1, 2)


class SwitchCase(Case):
    """A case whose PIVOT_FLOOR is written while its subband is factored.

    switch_wgt.hex holds the expected weights for every switch pivot k = 0 to 32 (pivots 0 to
    k - 1 meet the old floor, k to 31 the new one), 8K beats each in the format of wgt.hex.
    switch_pivots.hex holds 32 lines for each k, one for each diagonal pivot in column order:
    the floor at the pivot's entry (2 digits), 1 if it was replaced (1 digit) and the pivot before
    the floor (4 digits). wgt.hex is the outcome without a write, k = 32.
    """

    def __init__(self, name, title, covers, writes, new_floor):
        super().__init__(name, title, covers, writes, revision="A1")
        self.new_floor = new_floor

    def write(self, directory):
        result, cycles = super().write(directory)
        if len(result.precoders) != 1:
            raise SystemExit("case %s must hold one report" % self.name)
        precoder = result.precoders[0]
        report = precoder.report
        outcomes = [model.compute(report, precoder.regs, floor_change=(k, self.new_floor))
                    for k in range(model.PORTS + 1)]
        if any(p.discard for p in outcomes):
            raise SystemExit("case %s: a switch pivot leaves a discard" % self.name)
        if len(set(p.beats[0] for p in outcomes)) != len(outcomes):
            raise SystemExit("case %s: two switch pivots give the same first weight beat" % self.name)
        old = precoder.regs.pivot_floor
        for k, p in enumerate(outcomes):
            for j, pivot in enumerate(p.pivots):
                if model.apply_floor(pivot, old)[1] == model.apply_floor(pivot, self.new_floor)[1]:
                    raise SystemExit("case %s: both floors decide alike on pivot %d of switch pivot %d"
                                     % (self.name, j, k))
        path = os.path.join(directory, self.name)
        tag16 = report.tag & 0x7FFF
        with open(os.path.join(path, "switch_wgt.hex"), "w") as f:
            for p in outcomes:
                for n, data in enumerate(p.beats):
                    f.write("%01x%04x%032x\n" % (int(n == len(p.beats) - 1), tag16, data))
            f.write("f" * 37 + "\n")
        with open(os.path.join(path, "switch_pivots.hex"), "w") as f:
            for p in outcomes:
                for j, (floor, pivot) in enumerate(zip(p.entry_floors, p.pivots)):
                    f.write("%02x%01x%04x\n" % (floor, int(j in p.floored), pivot & 0xFFFF))
            f.write("f" * 7 + "\n")
        with open(os.path.join(path, "case.txt"), "a") as f:
            f.write("\nswitch: PIVOT_FLOOR 0x%02x to 0x%02x, expected weights and pivots for every "
                    "switch pivot in switch_wgt.hex and switch_pivots.hex\n"
                    % (precoder.regs.pivot_floor, self.new_floor))
        return result, cycles


def switch_case(name, title):
    old, new, tag = SWITCH_FLOORS[name]
    case = SwitchCase(name, title,
                      "A1 PIVOT_FLOOR written while a subband is factored, each pivot against the "
                      "field at its entry",
                      config_writes(floor=old), new)
    case.add(switch_report(tag), "one layer, every pivot's upper byte between 0x01 and 0x7e")
    return case


def pivot_floor_switch_down():
    return switch_case("pivot_floor_switch_down",
                       "A1 with PIVOT_FLOOR = 0x7f, which replaces every pivot, written to 0x01, "
                       "which replaces none, while the subband is factored.")


def pivot_floor_switch_up():
    return switch_case("pivot_floor_switch_up",
                       "A1 with PIVOT_FLOOR = 0x01, which replaces no pivot, written to 0x7f, which "
                       "replaces every one, while the subband is factored.")


def pivot_floor_clear():
    writes = config_writes(floor=CLEAR_FLOOR)
    case = Case("pivot_floor_clear",
                "A1 with PIVOT_FLOOR = 0x14 and delta = 0.25: the floor first replaces the pivot of "
                "column 3 and then most pivots from column 5 on, for a STATUS.FLOOR clear swept "
                "across the first event while later pivots are replaced.",
                "A1 FLOOR set against a clear in the same cycle during a factorization with "
                "replaced pivots",
                writes, revision="A1")
    report = switch_report(0x7F0)
    floored = sorted(floor_outcome(report, writes).floored)
    if floored[:2] != [3, 5] or len(floored) < 16:
        raise SystemExit("pivot_floor_clear: the floor replaces columns %s" % floored)
    case.add(report, "one layer, pivots of columns 3 and 5 to 30 replaced")
    return case


CASES = [workload, power_spread, layer_counts, layer_counts_after_reset, layouts, malformed,
         pivot_discard, weak_layers, random_mixed, random_data_1, random_data_2, random_data_3,
         random_data_4, pivot_floor_02, pivot_floor_05, pivot_floor_7f, pivot_floor_00,
         pivot_floor_weak_port, pivot_floor_one_event, pivot_floor_switch_down,
         pivot_floor_switch_up, pivot_floor_clear]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=CASE_DIR, help="case directory (default tests/cases)")
    parser.add_argument("--only", action="append", help="write only this case")
    args = parser.parse_args(argv)
    total = 0
    for make in CASES:
        case = make()
        if args.only and case.name not in args.only:
            continue
        result, cycles = case.write(args.out)
        total += cycles
        print("%-24s %s, about %d cycles" % (case.name, model.status_line(result), cycles))
    print("about %d cycles in all" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
