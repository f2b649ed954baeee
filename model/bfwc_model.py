#!/usr/bin/env python3
import argparse
import math
import os
import sys

# NUMBER FORMAT
ACC_MIN = -(1 << 39)
ACC_MAX = (1 << 39) - 1
ONE = (0x4000, 0)
E_ONE = 1
E_H = 2
E_DELTA = 5
E_DIAG = 10
E_Y = 0
PORTS = 32
MAX_LAYERS = 16

# REPORT FORMAT
MARKER = 0xBF5C
LAYOUTS = {0: (8, 2), 1: (4, 4), 2: (16, 1)}
LAYOUT_NAMES = {0: "8x2", 1: "4x4", 2: "16x1"}
AMP = (0, 4096, 5793, 8192, 11585, 16384, 23170, 32767)

# REGISTER ADDRESSES
ADDR_CONTROL = 0x0001
ADDR_LOADING = 0x0003
ADDR_PIVOT_FLOOR = 0x0004
ADDR_VARIANCE = 0x0008
LOADING_RESET = 0x0100

# REVISIONS
# A1's floor field resets to -128, below every signed upper byte, so the floor is off until written.
REVISIONS = ("A0", "A1")
FLOOR_RESET = {"A0": 0x00, "A1": 0x80}


def _twiddle(k):
    angle = 2.0 * math.pi * k / 64.0
    return (math.floor(32767.0 * math.cos(angle) + 0.5),
            math.floor(32767.0 * math.sin(angle) + 0.5))


TWIDDLE = tuple(_twiddle(k) for k in range(64))

# Seed of 2^14 / sqrt((i + 0.5) / 256) rounded half up, computed in integers
# as floor((2x + 1) / 2) with 2x = sqrt(2^39 / (2i + 1)), never a tie.
SEED = tuple((math.isqrt((1 << 39) // (2 * i + 1)) + 1) >> 1 if i >= 64 else 0
             for i in range(256))


# LANE ARITHMETIC
def sat40(x):
    if x < ACC_MIN:
        return ACC_MIN
    if x > ACC_MAX:
        return ACC_MAX
    return x


def align(p, shift):
    shift = max(-64, min(63, shift))
    if shift >= 0:
        return sat40(p << shift)
    return p >> -shift


def clamp16(x):
    return max(-32768, min(32767, x))


def rnd16(acc):
    return clamp16((acc + (1 << 14)) >> 15)


class Accumulator:
    """40-bit complex accumulator in a frame of exponent e."""

    __slots__ = ("re", "im", "e")

    def __init__(self, e):
        self.re = 0
        self.im = 0
        self.e = e

    def mac(self, a, ea, b, eb, conj_a=False, conj_b=False, subtract=False):
        ar, ai = a
        br, bi = b
        if conj_a:
            ai = -ai
        if conj_b:
            bi = -bi
        shift = ea + eb - self.e
        pr = align(ar * br - ai * bi, shift)
        pi = align(ar * bi + ai * br, shift)
        if subtract:
            self.re = sat40(self.re - pr)
            self.im = sat40(self.im - pi)
        else:
            self.re = sat40(self.re + pr)
            self.im = sat40(self.im + pi)

    def load(self, v, ev, conj=False):
        self.mac(v, ev, ONE, E_ONE, conj_a=conj)

    def result(self):
        return (rnd16(self.re), rnd16(self.im))


def bitlen(x):
    return x.bit_length() if x > 0 else 0


# PIVOT RECIPROCAL SQUARE ROOT
def rsqrt(d, e):
    """Return (r_m, e_r) with r_m * 2^(e_r - 15) close to 1 / sqrt(d * 2^(e - 15))."""
    if d <= 0:
        return (0, 0)
    n = 14 - (d.bit_length() - 1)
    x15 = d << n
    e_norm = e - n
    if e_norm % 2 == 0:
        x = x15 << 1
        e_even = e_norm
    else:
        x = x15
        e_even = e_norm + 1
    y0 = SEED[x >> 8]
    square = y0 * y0
    u = (x * square) >> 28
    v = 3 * (1 << 16) - u
    y1 = (y0 * v) >> 17
    return (min(y1, 32767), 1 - e_even // 2)


def apply_floor(d, floor):
    """A1 pivot floor on the 16-bit diagonal mantissa; returns (d, replaced)."""
    upper = (d >> 8) & 0xFF
    upper = upper - 256 if upper >= 128 else upper
    field = floor & 0xFF
    field_signed = field - 256 if field >= 128 else field
    if upper < field_signed:
        low = d & 0xFF
        word = (field << 8) | low
        return (word - 65536 if word >= 32768 else word, True)
    return (d, False)


# LAYOUT HELPERS
def port_position(i, layout):
    n1_count, n2_count = LAYOUTS[layout]
    p = i >> 4
    k = i & 15
    return p, k // n2_count, k % n2_count


def canonical_differences(layout):
    n1_count, n2_count = LAYOUTS[layout]
    terms = [(0, d2) for d2 in range(n2_count)]
    for d1 in range(1, n1_count):
        for d2 in range(-(n2_count - 1), n2_count):
            terms.append((d1, d2))
    return terms


def beam_phase(m1, m2, d1, d2, layout):
    n1_count, n2_count = LAYOUTS[layout]
    return (m1 * d1 * (16 // n1_count) + m2 * d2 * (16 // n2_count)) % 64


def word32(c):
    return ((c[1] & 0xFFFF) << 16) | (c[0] & 0xFFFF)


# REPORTS
class Beam:
    __slots__ = ("m1", "m2", "amp", "phase", "reserved")

    def __init__(self, m1, m2, amp, phase, reserved=0):
        self.m1 = m1
        self.m2 = m2
        self.amp = tuple(amp)        # amplitude code per polarization
        self.phase = tuple(phase)    # phase code per polarization
        self.reserved = reserved

    def field(self):
        return ((self.m1 & 0x3F) << 26 | (self.m2 & 0xF) << 22
                | (self.amp[0] & 7) << 19 | (self.phase[0] & 7) << 16
                | (self.amp[1] & 7) << 13 | (self.phase[1] & 7) << 10
                | (self.reserved & 0x3FF))

    @classmethod
    def from_field(cls, f):
        return cls((f >> 26) & 0x3F, (f >> 22) & 0xF,
                   ((f >> 19) & 7, (f >> 13) & 7),
                   ((f >> 16) & 7, (f >> 10) & 7), f & 0x3FF)


class Report:
    """A CSI report as the parser sees it."""

    def __init__(self, tag, layers, layout, beams_per_layer, beams,
                 reserved=0, marker=MARKER):
        self.tag = tag
        self.layers = layers
        self.layout = layout
        self.beams_per_layer = beams_per_layer
        self.beams = beams            # beams[l][b], four per layer
        self.reserved = reserved
        self.marker = marker
        self.rejected = False
        self.reason = ""

    def header(self):
        return ((self.marker & 0xFFFF) << 48 | (self.tag & 0x7FFF) << 33
                | (self.layers & 0x1F) << 28 | (self.layout & 3) << 26
                | (self.beams_per_layer & 7) << 23 | (self.reserved & 0x7FFFFF))

    def beats(self):
        """Beats (last, data) of a well framed report."""
        data = [self.header()]
        for layer in self.beams:
            fields = [b.field() for b in layer]
            data.append(fields[1] << 32 | fields[0])
            data.append(fields[3] << 32 | fields[2])
        return [(n == len(data) - 1, d) for n, d in enumerate(data)]


def header_fields(data):
    return {
        "marker": (data >> 48) & 0xFFFF,
        "tag": (data >> 33) & 0x7FFF,
        "layers": (data >> 28) & 0x1F,
        "layout": (data >> 26) & 3,
        "beams_per_layer": (data >> 23) & 7,
        "reserved": data & 0x7FFFFF,
    }


def header_problem(f):
    if not 1 <= f["layers"] <= MAX_LAYERS:
        return "K out of range (%d)" % f["layers"]
    if f["layout"] not in LAYOUTS:
        return "layout out of range (%d)" % f["layout"]
    if not 2 <= f["beams_per_layer"] <= 4:
        return "L out of range (%d)" % f["beams_per_layer"]
    if f["reserved"]:
        return "reserved header bits set"
    return ""


def beam_problem(report):
    n1_count, n2_count = LAYOUTS[report.layout]
    for l, layer in enumerate(report.beams):
        for b in range(report.beams_per_layer):
            beam = layer[b]
            if beam.m1 >= 4 * n1_count:
                return "m1 out of range (layer %d beam %d)" % (l, b)
            if beam.m2 >= 4 * n2_count:
                return "m2 out of range (layer %d beam %d)" % (l, b)
            if beam.reserved:
                return "reserved beam bits set (layer %d beam %d)" % (l, b)
    return ""


def parse_stream(beats):
    """Frame a CSI beat stream on csi_last.

    Returns ('report', Report), ('dropped', header) and, for beats after the
    last csi_last, ('unfinished', beat count) in stream order. Rejected
    reports carry rejected = True and leave a discard precoder.
    """
    events = []
    frame = []
    for last, data in beats:
        frame.append(data)
        if last:
            events.append(frame_event(frame))
            frame = []
    if frame:
        events.append(("unfinished", len(frame)))
    return events


def frame_event(frame):
    fields = header_fields(frame[0])
    if fields["marker"] != MARKER:
        return ("dropped", frame[0])

    report = Report(fields["tag"], fields["layers"], fields["layout"],
                    fields["beams_per_layer"], [], fields["reserved"])
    problem = header_problem(fields)
    body = frame[1:]
    expected = 2 * report.layers
    if not problem and len(body) < expected:
        problem = "short report (%d of %d layer beats)" % (len(body), expected)
    if not problem and len(body) > expected:
        problem = "long report (%d layer beats, %d expected)" % (len(body), expected)
    if not problem:
        for l in range(report.layers):
            low = body[2 * l]
            high = body[2 * l + 1]
            beam_fields = [low & 0xFFFFFFFF, low >> 32, high & 0xFFFFFFFF, high >> 32]
            report.beams.append([Beam.from_field(f) for f in beam_fields])
        problem = beam_problem(report)
    if problem:
        report.rejected = True
        report.reason = problem
    return ("report", report)


# REGISTERS
class Registers:
    def __init__(self, revision="A0"):
        self.revision = revision
        self.enable = 0
        self.loading = LOADING_RESET
        self.pivot_floor = FLOOR_RESET[revision]
        self.variance = [0] * 8

    def write(self, addr, data):
        if addr == ADDR_CONTROL:
            self.enable = data & 1
        elif addr == ADDR_LOADING:
            self.loading = data & 0x7FFF
        elif addr == ADDR_PIVOT_FLOOR:
            self.pivot_floor = data & 0xFF
        elif ADDR_VARIANCE <= addr < ADDR_VARIANCE + 8:
            self.variance[addr - ADDR_VARIANCE] = data & 0x7FFF

    def snapshot(self):
        copy = Registers(self.revision)
        copy.enable = self.enable
        copy.loading = self.loading
        copy.pivot_floor = self.pivot_floor
        copy.variance = list(self.variance)
        return copy


# PRECODER COMPUTATION
class Precoder:
    """Result and intermediates of one subband."""

    def __init__(self, report, regs):
        self.report = report
        self.regs = regs
        self.discard = report.rejected
        self.discard_reason = report.reason
        self.floor_events = 0
        self.floored = set()
        self.entry_floors = []
        self.pivots = []
        self.beats = []


def rebuild_channel(report):
    """H[l][i] mantissas (exponent E_H) from the beams."""
    layout = report.layout
    h = []
    for l in range(report.layers):
        row = []
        for i in range(PORTS):
            p, n1, n2 = port_position(i, layout)
            sum_re = 0
            sum_im = 0
            for b in range(report.beams_per_layer):
                beam = report.beams[l][b]
                phi = beam_phase(beam.m1, beam.m2, n1, n2, layout)
                psi = (phi + 8 * beam.phase[p]) % 64
                amp = AMP[beam.amp[p]]
                sum_re += amp * TWIDDLE[psi][0]
                sum_im += amp * TWIDDLE[psi][1]
            row.append((clamp16((sum_re + (1 << 16)) >> 17),
                        clamp16((sum_im + (1 << 16)) >> 17)))
        h.append(row)
    return h


def descriptors(report, regs):
    """Error descriptor words by index q = 64 p + 4 l + b."""
    table = {}
    for p in range(2):
        for l in range(report.layers):
            for b in range(report.beams_per_layer):
                beam = report.beams[l][b]
                var = regs.variance[beam.amp[p]]
                table[64 * p + 4 * l + b] = (beam.m2 & 0xF) << 21 | (beam.m1 & 0x3F) << 15 | var
    return table


def variance_sums(report, regs):
    """Sum of the descriptors' variances of each polarization."""
    return [sum(regs.variance[report.beams[l][b].amp[p]]
                for l in range(report.layers) for b in range(report.beams_per_layer))
            for p in range(2)]


def difference_exponents(sums):
    """eT_p bounds every |T_p(t)| by T_p(0,0) = S_p * 2^-15 < 2^(bitlen(S_p) - 15)."""
    return [bitlen(total) - 15 for total in sums]


def difference_terms(report, regs, e_t):
    """T[p][t] mantissas (exponent e_t[p]) for the canonical differences."""
    terms = canonical_differences(report.layout)
    result = []
    for p in range(2):
        row = []
        for d1, d2 in terms:
            acc = Accumulator(e_t[p])
            for l in range(report.layers):
                for b in range(report.beams_per_layer):
                    beam = report.beams[l][b]
                    var = regs.variance[beam.amp[p]]
                    k = beam_phase(beam.m1, beam.m2, d1, d2, report.layout)
                    acc.mac(TWIDDLE[k], 0, (var, 0), 0)
            row.append(acc.result())
        result.append(row)
    return result


def error_term(t_terms, term_index, layout, i, c):
    """E_ic for ports i >= c of one polarization, with the conjugation needed by the Gram.

    The Gram pass sums conj(H_li) H_lc, so a coefficient error on beam b adds
    sigma^2 conj(b_i) b_c, whose phase is minus the difference phase of T.
    """
    p, n1i, n2i = port_position(i, layout)
    _, n1c, n2c = port_position(c, layout)
    d = (n1i - n1c, n2i - n2c)
    if d in term_index:
        return t_terms[p][term_index[d]], True
    return t_terms[p][term_index[(-d[0], -d[1])]], False


def compute(report, regs, floor_enable=None, floor_change=None):
    """Run one accepted report through the lanes; returns a Precoder.

    The pivot floor acts in revision A1. floor_enable overrides the revision of regs.
    floor_change = (k, value) writes PIVOT_FLOOR between diagonal pivots k - 1 and k, so that
    pivots 0 to k - 1 meet the snapshot's field and pivots k on meet value.
    """
    if floor_enable is None:
        floor_enable = regs.revision == "A1"
    precoder = Precoder(report, regs)
    if report.rejected:
        precoder.beats = [0] * 8
        return precoder

    layers = report.layers
    layout = report.layout
    delta = regs.loading
    delta_c = (delta, 0)

    h = rebuild_channel(report)
    precoder.h = h
    precoder.descriptors = descriptors(report, regs)

    # DIFFERENCE TERMS
    precoder.variance_sums = variance_sums(report, regs)
    e_difference = difference_exponents(precoder.variance_sums)
    precoder.e_difference = e_difference
    t_terms = difference_terms(report, regs, e_difference)
    precoder.t_terms = t_terms
    term_list = canonical_differences(layout)
    term_index = {d: n for n, d in enumerate(term_list)}
    t_zero = term_index[(0, 0)]

    # DIAGONAL PASS
    b_exp = []
    diag_acc = []
    for i in range(PORTS):
        p = i >> 4
        acc = Accumulator(E_DIAG)
        acc.load(delta_c, E_DELTA)
        acc.load(t_terms[p][t_zero], e_difference[p])
        for l in range(layers):
            acc.mac(h[l][i], E_H, h[l][i], E_H, conj_a=True)
        diag_acc.append(acc.re)
        b_exp.append(bitlen(acc.re) + E_DIAG - 30 if acc.re > 0 else -20)
    e_a = []
    e_l = []
    for c in range(PORTS):
        b_max = max(b_exp[c:])
        e_a.append((b_max + b_exp[c] + 1) >> 1)
        e_l.append((b_max + 1) >> 1)
    precoder.diag_acc = diag_acc
    precoder.b_exp = b_exp
    precoder.e_a = e_a
    precoder.e_l = e_l

    # GRAM PASS
    a = [[None] * PORTS for _ in range(PORTS)]
    for c in range(PORTS):
        for i in range(c, PORTS):
            acc = Accumulator(e_a[c])
            if i == c:
                acc.load(delta_c, E_DELTA)
            if (i >> 4) == (c >> 4):
                term, canonical = error_term(t_terms, term_index, layout, i, c)
                acc.load(term, e_difference[i >> 4], conj=canonical)
            for l in range(layers):
                acc.mac(h[l][i], E_H, h[l][c], E_H, conj_a=True)
            a[i][c] = acc.result()
    precoder.gram = [row[:] for row in a]

    # CHOLESKY
    r = [None] * PORTS
    e_r = [None] * PORTS
    for c0 in range(0, PORTS, 4):
        for j in range(c0, c0 + 4):
            if j > c0:
                for i in range(j, PORTS):
                    acc = Accumulator(e_a[j])
                    acc.load(a[i][j], e_a[j])
                    for k in range(c0, j):
                        acc.mac(a[i][k], e_l[k], a[j][k], e_l[k], conj_b=True, subtract=True)
                    a[i][j] = acc.result()
            d = a[j][j][0]
            precoder.pivots.append(d)
            floor = regs.pivot_floor
            if floor_change is not None and j >= floor_change[0]:
                floor = floor_change[1] & 0xFF
            precoder.entry_floors.append(floor)
            if floor_enable:
                d, replaced = apply_floor(d, floor)
                if replaced:
                    precoder.floor_events += 1
                    precoder.floored.add(j)
            if d <= 0:
                precoder.discard = True
                precoder.discard_reason = "pivot %d not positive (%d)" % (j, d)
                precoder.pivot_column = j
                precoder.cholesky = a
                precoder.r = r
                precoder.e_r = e_r
                precoder.beats = [0] * 8
                return precoder
            r[j], e_r[j] = rsqrt(d, e_a[j])
            a[j][j] = (r[j], 0)
            for i in range(j + 1, PORTS):
                acc = Accumulator(e_l[j])
                acc.mac(a[i][j], e_a[j], (r[j], 0), e_r[j])
                a[i][j] = acc.result()
        if c0 + 4 < PORTS:
            for k in range(c0 + 4, PORTS):
                for i in range(k, PORTS):
                    acc = Accumulator(e_a[k])
                    acc.load(a[i][k], e_a[k])
                    for j in range(c0, c0 + 4):
                        acc.mac(a[i][j], e_l[j], a[k][j], e_l[j], conj_b=True, subtract=True)
                    a[i][k] = acc.result()
    precoder.cholesky = a
    precoder.r = r
    precoder.e_r = e_r

    # SOLVES
    # t_i = L_ii y_i and u_i = L_ii w_i take their frame from the pivot, because
    # L_ii <= 2^(1 - e_r(i)) is far tighter than eL_i for the late columns.
    e_w = (12 - bitlen(delta)) >> 1
    precoder.e_w = e_w
    e_t = [1 - e_r[i] for i in range(PORTS)]
    precoder.e_t = e_t
    y_all = []
    w_all = []
    for l in range(layers):
        y = [None] * PORTS
        for i in range(PORTS):
            acc = Accumulator(e_t[i])
            acc.load(h[l][i], E_H, conj=True)
            for k in range(i):
                acc.mac(a[i][k], e_l[k], y[k], E_Y, subtract=True)
            t = acc.result()
            acc = Accumulator(E_Y)
            acc.mac(t, e_t[i], (r[i], 0), e_r[i])
            y[i] = acc.result()
        w = [None] * PORTS
        for i in range(PORTS - 1, -1, -1):
            acc = Accumulator(e_t[i] + e_w)
            acc.load(y[i], E_Y)
            for k in range(i + 1, PORTS):
                acc.mac(a[k][i], e_l[i], w[k], e_w, conj_a=True, subtract=True)
            u = acc.result()
            acc = Accumulator(e_w)
            acc.mac(u, e_t[i] + e_w, (r[i], 0), e_r[i])
            w[i] = acc.result()
        y_all.append(y)
        w_all.append(w)
    precoder.y = y_all
    precoder.w = w_all

    # OUTPUT POWER AND SCALE
    # The power is normalized on its leading one before the reciprocal square
    # root, because a fixed frame leaves ordinary powers only a few bits.
    e_frame = 2 * e_w + 2
    power_acc = 0
    for l in range(layers):
        for i in range(PORTS):
            wr, wi = w_all[l][i]
            power_acc += align(wr * wr + wi * wi, 2 * e_w - e_frame)
    length = bitlen(power_acc)
    e_p = length + e_frame - 30
    power = rnd16(align(power_acc, 30 - length))
    g_m, e_g = rsqrt(power, e_p)
    precoder.e_p = e_p
    precoder.power_acc = power_acc
    precoder.power = power
    precoder.g = (g_m, e_g)

    # OUTPUT ROUNDING
    wout = []
    for l in range(layers):
        row = []
        for i in range(PORTS):
            wr, wi = w_all[l][i]
            shift = e_w + e_g
            row.append((rnd16(align(wr * g_m, shift)), rnd16(align(wi * g_m, shift))))
        wout.append(row)
    precoder.wout = wout
    precoder.beats = pack(wout)
    return precoder


def pack(wout):
    beats = []
    for row in wout:
        for q in range(8):
            data = 0
            for m in range(4):
                data |= word32(row[4 * q + m]) << (32 * m)
            beats.append(data)
    return beats


# RUN A STREAM
class Result:
    def __init__(self):
        self.precoders = []
        self.dropped = 0
        self.unfinished = 0
        self.status = {"rejected": 0, "dropped": 0, "discarded": 0, "floor": 0}

    def wgt_beats(self):
        """(last, tag16, data) for every expected output beat."""
        beats = []
        for precoder in self.precoders:
            tag16 = (int(precoder.discard) << 15) | (precoder.report.tag & 0x7FFF)
            for n, data in enumerate(precoder.beats):
                beats.append((n == len(precoder.beats) - 1, tag16, data))
        return beats


def run(beats, regs, floor_enable=None):
    result = Result()
    if not regs.enable:
        raise ValueError("CONTROL.ENABLE is 0: no report would be accepted")
    for kind, item in parse_stream(beats):
        if kind == "dropped":
            result.dropped += 1
            result.status["dropped"] = 1
            continue
        if kind == "unfinished":
            result.unfinished = item
            continue
        precoder = compute(item, regs.snapshot(), floor_enable)
        if item.rejected:
            result.status["rejected"] = 1
        elif precoder.discard:
            result.status["discarded"] = 1
        if precoder.floor_events:
            result.status["floor"] = 1
        result.precoders.append(precoder)
    return result


# HEX FILES
def read_hex(path, digits):
    values = []
    end = "f" * digits
    with open(path) as f:
        for line in f:
            text = line.strip().lower()
            if not text:
                continue
            if text == end:
                break
            if len(text) != digits:
                raise ValueError("%s: line '%s' is not %d digits" % (path, text, digits))
            values.append(int(text, 16))
    return values


def read_config(path, revision="A0"):
    regs = Registers(revision)
    for value in read_hex(path, 13):
        regs.write((value >> 32) & 0xFFFF, value & 0xFFFFFFFF)
    return regs


def read_csi(path):
    return [(bool((v >> 64) & 1), v & ((1 << 64) - 1)) for v in read_hex(path, 17)]


def write_config(path, writes):
    with open(path, "w") as f:
        for addr, data in writes:
            f.write("0%04x%08x\n" % (addr, data))
        f.write("f" * 13 + "\n")


def write_csi(path, beats):
    with open(path, "w") as f:
        for last, data in beats:
            f.write("%01x%016x\n" % (int(last), data))
        f.write("f" * 17 + "\n")


def write_wgt(path, result):
    with open(path, "w") as f:
        for last, tag16, data in result.wgt_beats():
            f.write("%01x%04x%032x\n" % (int(last), tag16, data))
        f.write("f" * 37 + "\n")


# DUMP
def complex_text(v):
    return "%08x %6d %6d" % (word32(v), v[0], v[1])


def dump(result, f):
    for n, precoder in enumerate(result.precoders):
        report = precoder.report
        f.write("=== PRECODER %d tag 0x%04x K %d layout %s L %d\n"
                % (n, report.tag, report.layers, LAYOUT_NAMES.get(report.layout, str(report.layout)),
                   report.beams_per_layer))
        if report.rejected:
            f.write("rejected: %s\n" % report.reason)
            f.write("discard 1\n\n")
            continue
        regs = precoder.regs
        f.write("delta %d variance %s\n" % (regs.loading, " ".join(str(v) for v in regs.variance)))

        f.write("--- H (l i word re im), exponent %d\n" % E_H)
        for l, row in enumerate(precoder.h):
            for i, v in enumerate(row):
                f.write("H %2d %2d %s\n" % (l, i, complex_text(v)))

        f.write("--- descriptors (q word)\n")
        for q in sorted(precoder.descriptors):
            f.write("D %3d %08x\n" % (q, precoder.descriptors[q]))

        f.write("--- T (p t d1 d2 word re im), exponent eT_p\n")
        for p in range(2):
            f.write("S %d %d eT %d\n" % (p, precoder.variance_sums[p], precoder.e_difference[p]))
        for p in range(2):
            for t, (d1, d2) in enumerate(canonical_differences(report.layout)):
                f.write("T %d %2d %2d %3d %s\n" % (p, t, d1, d2, complex_text(precoder.t_terms[p][t])))

        f.write("--- diagonal pass (i acc_re b eA eL)\n")
        for i in range(PORTS):
            f.write("B %2d %12d %4d %4d %4d\n"
                    % (i, precoder.diag_acc[i], precoder.b_exp[i], precoder.e_a[i], precoder.e_l[i]))

        f.write("--- A after Gram (i c word re im), column exponent eA_c\n")
        for c in range(PORTS):
            for i in range(c, PORTS):
                f.write("A %2d %2d %s\n" % (i, c, complex_text(precoder.gram[i][c])))

        last_column = getattr(precoder, "pivot_column", PORTS)
        f.write("--- L after Cholesky (i c word re im), exponent eL_c; diagonal holds r\n")
        for c in range(min(last_column, PORTS)):
            for i in range(c, PORTS):
                f.write("L %2d %2d %s\n" % (i, c, complex_text(precoder.cholesky[i][c])))
        f.write("--- pivots (j r_m e_r), solve frames e_t = 1 - e_r\n")
        for j in range(min(last_column, PORTS)):
            f.write("R %2d %6d %4d%s\n" % (j, precoder.r[j], precoder.e_r[j],
                                          " floored" if j in precoder.floored else ""))
        if precoder.floor_events:
            f.write("floor replacements %d\n" % precoder.floor_events)
        if precoder.discard:
            f.write("--- column %d at its pivot (i c word re im), exponent eA_c\n" % last_column)
            for i in range(last_column, PORTS):
                f.write("A %2d %2d %s\n" % (i, last_column, complex_text(precoder.cholesky[i][last_column])))
            f.write("discarded: %s\n" % precoder.discard_reason)
            f.write("discard 1\n\n")
            continue

        f.write("--- Y (l i word re im), exponent %d\n" % E_Y)
        for l, row in enumerate(precoder.y):
            for i, v in enumerate(row):
                f.write("Y %2d %2d %s\n" % (l, i, complex_text(v)))
        f.write("--- W (l i word re im), exponent eW = %d\n" % precoder.e_w)
        for l, row in enumerate(precoder.w):
            for i, v in enumerate(row):
                f.write("W %2d %2d %s\n" % (l, i, complex_text(v)))
        f.write("P acc %d mantissa %d exponent %d\n" % (precoder.power_acc, precoder.power, precoder.e_p))
        f.write("G mantissa %d exponent %d\n" % precoder.g)
        f.write("--- output (l i word re im), exponent 0\n")
        for l, row in enumerate(precoder.wout):
            for i, v in enumerate(row):
                f.write("O %2d %2d %s\n" % (l, i, complex_text(v)))
        f.write("discard 0\n\n")


def compare(result, path):
    """Empty string if the result matches the wgt.hex file, else the first difference."""
    expected = read_hex(path, 37)
    got = [(int(last) << 144) | (tag << 128) | data for last, tag, data in result.wgt_beats()]
    for n, (e, g) in enumerate(zip(expected, got)):
        if e != g:
            return "beat %d: expected %037x got %037x" % (n, e, g)
    if len(expected) != len(got):
        return "%d beats expected, %d computed" % (len(expected), len(got))
    return ""


def case_revision(directory):
    """Revision named by the case's case.txt, A0 when it names none."""
    try:
        with open(os.path.join(directory, "case.txt")) as f:
            for line in f:
                if line.startswith("revision:") and line.split(":", 1)[1].strip() in REVISIONS:
                    return line.split(":", 1)[1].strip()
    except OSError:
        pass
    return "A0"


def run_case(directory, wgt=None):
    """Run a case directory; returns (result, difference against wgt or its own wgt.hex)."""
    regs = read_config(os.path.join(directory, "config.hex"), case_revision(directory))
    result = run(read_csi(os.path.join(directory, "csi.hex")), regs)
    return result, compare(result, wgt or os.path.join(directory, "wgt.hex"))


def status_line(result):
    s = result.status
    return ("precoders %d discarded %d dropped_reports %d status rejected %d dropped %d "
            "discarded %d floor %d"
            % (len(result.precoders), sum(1 for p in result.precoders if p.discard),
               result.dropped, s["rejected"], s["dropped"], s["discarded"], s["floor"]))


def main(argv=None):
    parser = argparse.ArgumentParser(description="BFWC bit-exact model")
    parser.add_argument("--config", help="config.hex (register writes)")
    parser.add_argument("--csi", help="csi.hex (report beats)")
    parser.add_argument("--wgt", help="write the expected weight beats here")
    parser.add_argument("--check", help="compare against this wgt.hex, exit 1 on a difference")
    parser.add_argument("--dump", help="write intermediates of every precoder here")
    parser.add_argument("--case", help="case directory (sets --config, --csi and --check)")
    parser.add_argument("--revision", choices=REVISIONS,
                        help="A0, or A1 with the pivot floor, its reset value and the FLOOR status bit "
                             "(default A0, or the case's own)")
    parser.add_argument("--floor", action="store_true", help="same as --revision A1")
    parser.add_argument("--selftest", action="store_true",
                        help="run the model's own checks against double precision")
    args = parser.parse_args(argv)

    if args.selftest:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import selftest
        return selftest.main()

    if args.case:
        args.config = args.config or os.path.join(args.case, "config.hex")
        args.csi = args.csi or os.path.join(args.case, "csi.hex")
        args.check = args.check or os.path.join(args.case, "wgt.hex")
        args.revision = args.revision or case_revision(args.case)
    if args.floor:
        args.revision = "A1"
    if not args.config or not args.csi:
        parser.error("--config and --csi (or --case) are needed")

    regs = read_config(args.config, args.revision or "A0")
    result = run(read_csi(args.csi), regs)
    print(status_line(result))
    if args.wgt:
        write_wgt(args.wgt, result)
    if args.dump:
        with open(args.dump, "w") as f:
            dump(result, f)
    if args.check:
        difference = compare(result, args.check)
        if difference:
            print("FAIL " + difference)
            return 1
        print("PASS %d beats match %s" % (len(result.wgt_beats()), args.check))
    return 0


if __name__ == "__main__":
    sys.exit(main())
