import numpy as np

import bfwc_model as model


def amplitude(code):
    return 0.0 if code == 0 else 2.0 ** ((code - 7) / 2.0)


def beam_vector(beam, p, layout):
    v = np.zeros(model.PORTS, complex)
    for i in range(16 * p, 16 * p + 16):
        _, n1, n2 = model.port_position(i, layout)
        v[i] = np.exp(2j * np.pi * model.beam_phase(beam.m1, beam.m2, n1, n2, layout) / 64.0)
    return v


def channel(report):
    """H (K x 32) from the ideal amplitudes and phases of the beams."""
    h = np.zeros((report.layers, model.PORTS), complex)
    for l in range(report.layers):
        for b in range(report.beams_per_layer):
            beam = report.beams[l][b]
            for p in range(2):
                coefficient = amplitude(beam.amp[p]) * np.exp(2j * np.pi * beam.phase[p] / 8.0)
                h[l] += coefficient * beam_vector(beam, p, report.layout)
    return h


def error_covariance(report, regs):
    """E = sum of sigma^2 conj(b) b^T over the coefficients, as it adds to H^H H."""
    e = np.zeros((model.PORTS, model.PORTS), complex)
    for l in range(report.layers):
        for b in range(report.beams_per_layer):
            beam = report.beams[l][b]
            for p in range(2):
                variance = regs.variance[beam.amp[p]] * 2.0 ** -15
                v = beam_vector(beam, p, report.layout)
                e += variance * np.outer(v.conj(), v)
    return e


def covariance(report, regs):
    h = channel(report)
    delta = regs.loading * 2.0 ** -10
    return h.conj().T @ h + error_covariance(report, regs) + delta * np.eye(model.PORTS)


def mmse(report, regs):
    """Unit-norm W (32 x K) = (H^H H + E + delta I)^-1 H^H."""
    h = channel(report)
    w = np.linalg.solve(covariance(report, regs), h.conj().T)
    return w / np.linalg.norm(w)


def fixed_before_rounding(precoder):
    """Weights of the model before the output rounding, as 32 x K doubles."""
    g_m, e_g = precoder.g
    scale = g_m * 2.0 ** (precoder.e_w + e_g - 30)
    w = np.array([[complex(*v) for v in row] for row in precoder.w]).T
    return w * scale


def fixed_output(precoder):
    return np.array([[complex(*v) for v in row] for row in precoder.wout]).T * 2.0 ** -15


def relative_error(w, reference):
    return float(np.linalg.norm(w - reference) / np.linalg.norm(reference))


def decibels(x):
    return 20.0 * np.log10(max(x, 1e-30))
