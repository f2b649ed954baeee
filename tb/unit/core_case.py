#!/usr/bin/env python3
"""Writes bank preloads and expected intermediates of the core unit testbench from the model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bfwc_model as model  # noqa: E402
import gen_cases  # noqa: E402

# EXPECTED WORD LAYOUT
T_BASE = 0
A_BASE = 64
L_BASE = A_BASE + 1024
W_BASE = L_BASE + 1024
EXP_BASE = W_BASE + 512
MISC_BASE = EXP_BASE + 32
EXPECT_WORDS = MISC_BASE + 16


def byte(x):
    return x & 0xFF


def fill_info(pre):
    report = pre.report
    e_t = getattr(pre, "e_difference", (0, 0))
    return ((int(report.rejected) << 54) | ((report.tag & 0x7FFF) << 39) | ((report.layers & 0x1F) << 34)
            | ((report.layout & 3) << 32) | ((report.beams_per_layer & 7) << 29) | ((pre.regs.loading & 0x7FFF) << 14)
            | ((e_t[0] & 0x7F) << 7) | (e_t[1] & 0x7F))


def bank_writes(pre):
    """(relative bank, address, word) of the channel and descriptors of buffer 0."""
    writes = []
    for l, row in enumerate(pre.h):
        for i, v in enumerate(row):
            writes.append((8 + (i & 1), 16 * l + (i >> 1), model.word32(v)))
    for q, word in sorted(pre.descriptors.items()):
        writes.append((q % 4, 144 + (q >> 2), word))
    return writes


def expected(pre):
    words = [0] * EXPECT_WORDS
    for p in range(2):
        for t, v in enumerate(pre.t_terms[p]):
            words[T_BASE + 25 * p + t] = model.word32(v)
    for i in range(32):
        for c in range(i + 1):
            words[A_BASE + 32 * i + c] = model.word32(pre.gram[i][c])
    last_column = getattr(pre, "pivot_column", 32)
    for i in range(32):
        for c in range(min(i + 1, last_column)):
            words[L_BASE + 32 * i + c] = model.word32(pre.cholesky[i][c])
    if not pre.discard:
        for l, row in enumerate(pre.w):
            for i, v in enumerate(row):
                words[W_BASE + 32 * l + i] = model.word32(v)
    for i in range(32):
        e_r = pre.e_r[i] if pre.e_r[i] is not None else 0
        words[EXP_BASE + i] = (byte(pre.e_a[i]) << 24) | (byte(pre.e_l[i]) << 16) | (byte(e_r) << 8) | byte(pre.b_exp[i])
    words[MISC_BASE + 0] = (byte(pre.e_difference[0]) << 8) | byte(pre.e_difference[1])
    words[MISC_BASE + 1] = int(pre.discard)
    if not pre.discard:
        words[MISC_BASE + 2] = byte(pre.e_w)
        words[MISC_BASE + 3] = pre.g[0] & 0xFFFF
        words[MISC_BASE + 4] = byte(pre.g[1])
        words[MISC_BASE + 5] = pre.power_acc & 0xFFFFFFFF
        words[MISC_BASE + 6] = pre.power_acc >> 32
    words[MISC_BASE + 7] = getattr(pre, "pivot_column", 32)
    return words


def write_hex(path, values, digits):
    with open(path, "w") as f:
        for v in values:
            f.write("%0*x\n" % (digits, v))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--case", help="a tests/cases folder (config.hex and csi.hex)")
    parser.add_argument("--random", type=int, nargs=4, metavar=("SEED", "K", "LAYOUT", "L"),
                        action="append", help="a random report; may be repeated")
    parser.add_argument("--loading", type=lambda x: int(x, 0), default=gen_cases.DELTA_QUARTER)
    args = parser.parse_args()

    precoders = []
    if args.case:
        regs = model.read_config(os.path.join(args.case, "config.hex"))
        result = model.run(model.read_csi(os.path.join(args.case, "csi.hex")), regs)
        precoders = result.precoders
    for seed, layers, layout, beams in args.random or []:
        regs = model.Registers()
        for addr, data in gen_cases.config_writes(loading=args.loading):
            regs.write(addr, data)
        rng = random.Random(seed)
        report = gen_cases.random_report(rng, 0x200 + seed, layers, layout, beams)
        precoders.append(model.compute(report, regs.snapshot()))

    os.makedirs(args.out, exist_ok=True)
    infos = []
    counts = []
    for n, pre in enumerate(precoders):
        infos.append(fill_info(pre))
        writes = [] if pre.report.rejected else bank_writes(pre)
        counts.append(len(writes))
        write_hex(os.path.join(args.out, "writes_%d.hex" % n),
                  [(b << 40) | (a << 32) | d for b, a, d in writes] or [0], 11)
        if not pre.report.rejected:
            write_hex(os.path.join(args.out, "expect_%d.hex" % n), expected(pre), 8)
    write_hex(os.path.join(args.out, "info.hex"), infos, 14)
    write_hex(os.path.join(args.out, "counts.hex"), [len(precoders)] + counts, 8)
    print("%d subbands in %s" % (len(precoders), args.out))


if __name__ == "__main__":
    main()
