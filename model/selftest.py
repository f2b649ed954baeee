import contextlib
import io
import math
import os
import random
import tempfile

import numpy as np

import bfwc_model as model
import gen_cases
import reference

CASE_DIR = gen_cases.CASE_DIR


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print("FAIL %s %s" % (name, detail))


def registers(variance=gen_cases.VARIANCE_TABLE, loading=gen_cases.DELTA_QUARTER):
    regs = model.Registers()
    for addr, data in gen_cases.config_writes(variance, loading):
        regs.write(addr, data)
    return regs


# ARITHMETIC
def check_arithmetic(checks):
    checks.expect(model.rnd16((3 << 15) + (1 << 14)) == 4, "rnd16 rounds half up")
    checks.expect(model.rnd16(-(3 << 15) - (1 << 14)) == -3, "rnd16 rounds half up when negative")
    checks.expect(model.rnd16((3 << 15) + (1 << 14) - 1) == 3, "rnd16 rounds below half down")
    checks.expect(model.rnd16(-(3 << 15) - (1 << 14) - 1) == -4, "rnd16 rounds negative below half")
    checks.expect(model.rnd16(1 << 38) == 32767, "rnd16 clamps high")
    checks.expect(model.rnd16(-(1 << 38)) == -32768, "rnd16 clamps low")
    checks.expect(model.align(-5, -1) == -3, "align floors")
    checks.expect(model.align(-1, -63) == -1, "align keeps the sign on long shifts")
    checks.expect(model.align(1 << 32, 10) == (1 << 39) - 1, "align saturates")
    checks.expect(model.align(3, 100) == (1 << 39) - 1, "align clamps the shift")
    table = [math.floor(2.0 ** 14 / math.sqrt((i + 0.5) / 256.0) + 0.5) for i in range(64, 256)]
    checks.expect(list(model.SEED[64:]) == table, "seed table")
    checks.expect(model.TWIDDLE[0] == (32767, 0) and model.TWIDDLE[8] == (23170, 23170)
                  and model.TWIDDLE[16] == (0, 32767), "twiddle table")

    worst = 0.0
    for d in list(range(1, 300)) + list(range(300, 32768, 97)) + [32767]:
        for e in (-20, -3, 0, 1, 2, 7, 12):
            r_m, e_r = model.rsqrt(d, e)
            value = d * 2.0 ** (e - 15)
            got = r_m * 2.0 ** (e_r - 15)
            worst = max(worst, abs(got * math.sqrt(value) - 1.0))
    checks.expect(worst < 2.0 ** -13, "rsqrt within 2^-13", "worst %.3g" % worst)
    # Every normalized input: the solve frames rely on r_m >= 16384
    mantissas = [model.rsqrt(x, 1)[0] for x in range(16384, 32768)]
    checks.expect(min(mantissas) >= 16384 and max(mantissas) <= 32767,
                  "rsqrt mantissa within 16384..32767")
    checks.expect(model.rsqrt(0, 3) == (0, 0) and model.rsqrt(-7, 3) == (0, 0),
                  "rsqrt of a pivot that is not positive")

    checks.expect(model.apply_floor(0x0123, 0x02) == (0x0223, True), "floor small pivot")
    checks.expect(model.apply_floor(-1, 0x02) == (0x02FF, True), "floor negative pivot")
    checks.expect(model.apply_floor(0x0234, 0x02) == (0x0234, False), "floor leaves upper byte 2")
    checks.expect(model.apply_floor(-1, 0x80) == (-1, False), "floor compare is signed")


# CHANNEL AND ERROR COVARIANCE
def check_rebuild(checks, rng):
    regs = registers()
    worst_h = 0.0
    worst_e = 0.0
    for n in range(12):
        layout = n % 3
        report = gen_cases.random_report(rng, n, 1 + n, layout, 2 + n % 3)
        h = np.array(model.rebuild_channel(report), dtype=float)
        h = (h[..., 0] + 1j * h[..., 1]) * 2.0 ** (model.E_H - 15)
        worst_h = max(worst_h, float(np.abs(h - reference.channel(report)).max()))

        sums = model.variance_sums(report, regs)
        e_diff = model.difference_exponents(sums)
        terms = model.difference_terms(report, regs, e_diff)
        index = {d: t for t, d in enumerate(model.canonical_differences(layout))}
        exact = reference.error_covariance(report, regs)
        for c in range(model.PORTS):
            for i in range(c, model.PORTS):
                if (i >> 4) != (c >> 4):
                    continue
                term, canonical = model.error_term(terms, index, layout, i, c)
                value = complex(term[0], term[1]) * 2.0 ** (e_diff[i >> 4] - 15)
                value = value.conjugate() if canonical else value
                scale = 2.0 ** (e_diff[i >> 4] - 15)
                worst_e = max(worst_e, abs(value - exact[i, c]) / scale)
    # H: a rounding of 2^-14 per part and the amplitude table's 4e-5 per beam
    checks.expect(worst_h < 4 * 2.0 ** -13, "channel rebuild against double", "%.3g" % worst_h)
    checks.expect(worst_e < 1.5, "error covariance within 1.5 LSB of T", "%.3g LSB" % worst_e)


# HAND-COMPUTED CASES
def check_hand_cases(checks):
    regs = registers(variance=(0,) * 8)
    idle = model.Beam(0, 0, (0, 0), (0, 0))

    # One beam broadside on polarization 0: h = 1 on ports 0..15, so the
    # normalized weights are 1/4 there and 0 elsewhere.
    report = model.Report(1, 1, 1, 2, [[model.Beam(0, 0, (7, 0), (0, 0)), idle, idle, idle]])
    precoder = model.compute(report, regs)
    expected = [(8192, 0)] * 16 + [(0, 0)] * 16
    error = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(precoder.wout[0], expected))
    # w is held in frame eW = 1 at about 1008, so +-2 of its LSB become +-16 here
    checks.expect(error <= 24, "broadside beam gives 1/4 on every port", "error %d LSB" % error)
    a00 = precoder.gram[0][0][0] * 2.0 ** (precoder.e_a[0] - 15)
    checks.expect(abs(a00 - 1.25) < 2.0 ** -12, "A_00 = 1 + delta", "%.6f" % a00)

    # Two orthogonal beams (m1 = 0 and 4 in the 4x4 layout), amplitudes 1 and
    # 0.5, on polarization 1 only: w = conj(h) / ||h|| with ||h||^2 = 16 * 1.25.
    report = model.Report(2, 1, 1, 2, [[model.Beam(0, 0, (0, 7), (0, 0)),
                                        model.Beam(4, 0, (0, 5), (0, 2)), idle, idle]])
    precoder = model.compute(report, regs)
    h = reference.channel(report)[0]
    expected = h.conj() / math.sqrt(20.0)
    got = reference.fixed_output(precoder)[:, 0]
    error = reference.decibels(float(np.linalg.norm(got - expected)))
    checks.expect(error < -45.0, "orthogonal beams give conj(h) / ||h||", "%.1f dB" % error)

    # The same against numpy with a nonzero variance table and several layouts
    regs = registers()
    for layout, beams in ((0, [model.Beam(3, 5, (7, 4), (0, 6)), model.Beam(11, 1, (3, 6), (5, 1))]),
                          (1, [model.Beam(2, 9, (6, 6), (0, 3)), model.Beam(6, 13, (4, 2), (7, 2))]),
                          (2, [model.Beam(17, 0, (7, 1), (0, 0)), model.Beam(49, 3, (2, 7), (4, 4))])):
        report = model.Report(3, 1, layout, 2, [beams + [idle, idle]])
        precoder = model.compute(report, regs)
        error = reference.decibels(reference.relative_error(reference.fixed_output(precoder),
                                                            reference.mmse(report, regs)))
        checks.expect(error < -45.0, "K = 1, L = 2 against numpy, layout %d" % layout,
                      "%.1f dB" % error)


# CHOLESKY AND ACCURACY
def check_accuracy(checks, rng):
    regs = registers()
    errors = []
    factor_errors = []
    for n in range(30):
        layers = (1, 2, 4, 8, 16)[n % 5]
        report = gen_cases.random_report(rng, n, layers, rng.randrange(3), rng.randrange(2, 5))
        precoder = model.compute(report, regs)
        if precoder.discard:
            checks.expect(False, "random report discarded", precoder.discard_reason)
            continue
        errors.append(reference.relative_error(reference.fixed_output(precoder),
                                               reference.mmse(report, regs)))
        factor = np.zeros((model.PORTS, model.PORTS), complex)
        for c in range(model.PORTS):
            factor[c, c] = 1.0 / (precoder.r[c] * 2.0 ** (precoder.e_r[c] - 15))
            for i in range(c + 1, model.PORTS):
                factor[i, c] = complex(*precoder.cholesky[i][c]) * 2.0 ** (precoder.e_l[c] - 15)
        exact = reference.covariance(report, regs)
        product = factor @ factor.conj().T
        factor_errors.append(float(np.linalg.norm(product - exact) / np.linalg.norm(exact)))
    median = reference.decibels(float(np.median(errors)))
    worst = reference.decibels(max(errors))
    checks.expect(median < -40.0, "median error against double below -40 dB", "%.1f dB" % median)
    checks.expect(worst < -35.0, "worst error against double below -35 dB", "%.1f dB" % worst)
    worst_factor = reference.decibels(max(factor_errors))
    checks.expect(worst_factor < -60.0, "L L^H against A below -60 dB", "%.1f dB" % worst_factor)


# FRAMING
def check_framing(checks, rng):
    good = gen_cases.random_report(rng, 1, 2, 1, 2)
    beats = good.beats()
    events = model.parse_stream(beats)
    checks.expect(len(events) == 1 and not events[0][1].rejected, "good report accepted")

    short = [(n == 2, d) for n, (_, d) in enumerate(beats[:3])]
    events = model.parse_stream(short + beats)
    checks.expect([e[1].rejected for e in events] == [True, False], "short report rejected")

    long = [(False, d) for _, d in beats] + [(True, 0)]
    events = model.parse_stream(long + beats)
    checks.expect([e[1].rejected for e in events] == [True, False], "long report rejected")

    bad = [(last, d ^ (1 << 48)) for last, d in beats]
    events = model.parse_stream(bad + beats)
    checks.expect([e[0] for e in events] == ["dropped", "report"], "wrong marker dropped")

    events = model.parse_stream(beats + beats[:2])
    checks.expect([e[0] for e in events] == ["report", "unfinished"],
                  "a report without csi_last leaves nothing yet")

    result = model.run(short + bad + beats, registers())
    out = result.wgt_beats()
    checks.expect(len(out) == 8 + 16 and all(d == 0 for _, _, d in out[:8])
                  and out[0][1] >> 15 == 1 and out[7][0] and not out[6][0],
                  "discard precoder is 8 zero beats with the discard flag")


# REVISIONS AND THE PIVOT FLOOR
def check_revisions(checks):
    checks.expect(model.Registers("A1").pivot_floor == 0x80, "A1 PIVOT_FLOOR resets to 0x80",
                  "0x%02x" % model.Registers("A1").pivot_floor)
    checks.expect(model.Registers("A0").pivot_floor == 0x00, "A0 PIVOT_FLOOR resets to 0")
    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "config.hex")
        model.write_config(path, gen_cases.config_writes())
        regs = model.read_config(path, "A1")
    checks.expect(regs.pivot_floor == 0x80, "A1 configuration without a floor write keeps 0x80",
                  "0x%02x" % regs.pivot_floor)
    checks.expect(not any(model.apply_floor(d, 0x80)[1] for d in range(-32768, 32768)),
                  "a floor of 0x80 replaces no pivot")

    # A floor written at pivot k: k = 32 is the old floor throughout, k = 0 the new one
    report = gen_cases.switch_report(0x7E0)
    old = model.Registers("A1")
    for addr, data in gen_cases.config_writes(floor=0x7F):
        old.write(addr, data)
    new = old.snapshot()
    new.pivot_floor = 0x01
    checks.expect(model.compute(report, old, floor_change=(32, 0x01)).beats
                  == model.compute(report, old).beats, "floor written after the last pivot")
    checks.expect(model.compute(report, old, floor_change=(0, 0x01)).beats
                  == model.compute(report, new).beats, "floor written before the first pivot")
    middle = model.compute(report, old, floor_change=(12, 0x01))
    checks.expect(middle.entry_floors == [0x7F] * 12 + [0x01] * 20 and middle.floored == set(range(12)),
                  "floor written at pivot 12", str(sorted(middle.floored)))


# CASES
def check_cases(checks):
    names = sorted(os.listdir(CASE_DIR)) if os.path.isdir(CASE_DIR) else []
    names = [n for n in names if os.path.isfile(os.path.join(CASE_DIR, n, "wgt.hex"))]
    checks.expect(len(names) > 0, "case files present", CASE_DIR)
    for name in names:
        path = os.path.join(CASE_DIR, name)
        _, difference = model.run_case(path)
        checks.expect(not difference, "case %s matches the model" % name, difference)

    # The comparison itself must notice a single wrong bit.
    if names:
        path = os.path.join(CASE_DIR, names[0])
        with open(os.path.join(path, "wgt.hex")) as f:
            lines = f.readlines()
        digit = int(lines[0][-2], 16) ^ 1
        lines[0] = lines[0][:-2] + "%x" % digit + "\n"
        with tempfile.TemporaryDirectory() as scratch:
            corrupted = os.path.join(scratch, "wgt.hex")
            with open(corrupted, "w") as f:
                f.writelines(lines)
            _, difference = model.run_case(path, corrupted)
        checks.expect(difference.startswith("beat 0:"), "a flipped bit in wgt.hex is reported")

    # Files of the cases with a floor written during the factorization, against a fresh copy
    for name in names:
        path = os.path.join(CASE_DIR, name)
        if not os.path.isfile(os.path.join(path, "switch_wgt.hex")):
            continue
        with tempfile.TemporaryDirectory() as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                gen_cases.main(["--out", scratch, "--only", name])
            for file in ("switch_wgt.hex", "switch_pivots.hex"):
                with open(os.path.join(path, file)) as f, open(os.path.join(scratch, name, file)) as g:
                    checks.expect(f.read() == g.read(), "case %s %s matches the model" % (name, file))


def main():
    checks = Checks()
    rng = random.Random(31)
    check_arithmetic(checks)
    check_rebuild(checks, rng)
    check_hand_cases(checks)
    check_accuracy(checks, rng)
    check_framing(checks, rng)
    check_revisions(checks)
    check_cases(checks)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0
