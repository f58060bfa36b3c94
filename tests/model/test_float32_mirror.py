"""Bit-exact cross-check of the row model against numpy float32.

The row equations are written again here in vectorized numpy float32. For
data well inside the normal range numpy rounds exactly like the unit, so
every output, statistic and lane state must match bit for bit. This catches
a change of operation order that the float64 tolerances cannot see.
"""

import unittest

import numpy as np

from support import progress
from model import fp, lnu_model, tables

F32 = np.float32
EPSILON = 0x3727C5AC
SEED = 0xFEDCBA9876543210


def bits(values):
    return np.asarray(values, dtype=F32).view(np.uint32).tolist()


def from_bits(values):
    return np.asarray(values, dtype=np.uint32).view(F32)


def widen(row):
    return (np.asarray(row, dtype=np.uint32) << np.uint32(16)).view(F32)


def narrow(values):
    pattern = np.asarray(values, dtype=F32).view(np.uint32)
    upper = pattern >> np.uint32(16)
    lower = pattern & np.uint32(0xFFFF)
    round_up = (lower > 0x8000) | ((lower == 0x8000) & (upper & np.uint32(1) == 1))
    return (upper + round_up.astype(np.uint32)).tolist()


# Reciprocal and root in float32

def recip32(d):
    pattern = d
    q = ((pattern >> 23) & 0xFF) - 127
    m = from_bits([(127 << 23) | (pattern & 0x7FFFFF)])[0]
    segment = (pattern >> 19) & 0xF
    f = m - from_bits([(127 << 23) | (segment << 19)])[0]
    y = from_bits([tables.C_R[segment]])[0] + from_bits([tables.B_R[segment]])[0] * f
    for _ in range(2):
        y = y * (F32(2.0) - m * y)
    return F32(np.ldexp(y, -q))


def rsqrt32(v):
    pattern = int(np.asarray(v, dtype=F32).view(np.uint32))
    exponent = ((pattern >> 23) & 0xFF) - 127
    q = exponent // 2
    octave = exponent - 2 * q
    m = from_bits([((127 + octave) << 23) | (pattern & 0x7FFFFF)])[0]
    segment = 16 * octave + ((pattern >> 19) & 0xF)
    f = m - from_bits([((127 + octave) << 23) | (((pattern >> 19) & 0xF) << 19)])[0]
    y = from_bits([tables.C_S[segment]])[0] + from_bits([tables.B_S[segment]])[0] * f
    half_m = m * F32(0.5)
    for _ in range(2):
        y = y * (F32(1.5) - half_m * (y * y))
    return F32(np.ldexp(y, -q))


# Statistics in float32

def lane_states(h, g):
    """Welford over 8 lanes x 4 accumulators; arrays shaped (8, 4)."""
    width = h.size
    per_accumulator = h.reshape(width // 32, 4, 8).transpose(2, 1, 0)
    mean = np.zeros((8, 4), F32)
    m2 = np.zeros((8, 4), F32)
    gmean = np.zeros((8, 4), F32)
    comoment = np.zeros((8, 4), F32)
    gradient = None if g is None else g.reshape(width // 32, 4, 8).transpose(2, 1, 0)
    for step in range(width // 32):
        n = step + 1
        keep = from_bits([tables.KEEP[n]])[0]
        inverse = from_bits([tables.INV[n]])[0]
        value = per_accumulator[:, :, step]
        new_mean = mean * keep + value * inverse
        m2 = m2 + (value - mean) * (value - new_mean)
        if gradient is not None:
            g_value = gradient[:, :, step]
            comoment = comoment + (g_value - gmean) * (value - new_mean)
            gmean = gmean * keep + g_value * inverse
        mean = new_mean
    return mean, m2, gmean, comoment


def merge32(a, b, half):
    mean_a, m2_a, gmean_a, comoment_a = a
    mean_b, m2_b, gmean_b, comoment_b = b
    dm = mean_b - mean_a
    dg = gmean_b - gmean_a
    return ((mean_a + mean_b) * F32(0.5),
            (m2_a + m2_b) + (dm * dm) * half,
            (gmean_a + gmean_b) * F32(0.5),
            (comoment_a + comoment_b) + (dg * dm) * half)


def row_statistics(h, g):
    width = h.size
    states = lane_states(h, g)

    # Lane merges
    pair = [tuple(array[:, index] for array in states) for index in range(4)]
    low = merge32(pair[0], pair[1], F32(width // 64))
    high = merge32(pair[2], pair[3], F32(width // 64))
    lanes = merge32(low, high, F32(width // 32))

    # Top merges
    level = lanes
    for half in (width // 16, width // 8, width // 4):
        level = merge32(tuple(array[0::2] for array in level), tuple(array[1::2] for array in level), F32(half))
    return states, lanes, tuple(array[0] for array in level)


class Float32Mirror(unittest.TestCase):

    def make_rows(self, seed, width):
        generator = np.random.default_rng(seed)
        rows = [generator.normal(mean, deviation, width) for mean, deviation in
                ((0.0, 1.0), (2.0, 3.0), (1.0, 0.25), (0.0, 0.5))]
        return [[fp.bf16_from_float(float(value)) for value in row] for row in rows]

    def test_forward_rows(self):
        for seed, width, rate in ((1, 64, 0), (2, 1024, 6554), (3, 8192, 40000)):
            x, r, gamma, beta = self.make_rows(seed, width)
            config = {"mode": 0, "width": width, "rate": rate, "seed": SEED, "step": 9, "epsilon": EPSILON}
            result = lnu_model.forward_row(config, 1234, x, r, gamma, beta)

            # Row configuration
            inv_width = recip32(fp.int_to_fp32(width))
            scale = F32(np.ldexp(recip32(fp.int_to_fp32(65536 - rate)), 16))
            self.assertEqual(bits([inv_width, scale]), [result["inv_width"], result["scale"]])

            # Pass 1
            keep = np.array(result["keep"])
            h = np.where(keep, widen(x) * scale + widen(r), widen(r))
            self.assertEqual(bits(h), result["h"])
            states, lanes, row = row_statistics(h, None)
            self.assertEqual(bits(lanes[0]), [stats["mean"] for stats in result["lane_stats"]])
            self.assertEqual(bits(lanes[1]), [stats["m2"] for stats in result["lane_stats"]])
            self.assertEqual(bits(states[0][3]), [state["mean"] for state in result["lane_accumulators"][3]])

            # Row constants and pass 2
            var = row[1] * inv_width
            rstd = rsqrt32(var + from_bits([EPSILON])[0])
            self.assertEqual(bits([row[0], row[1], var, rstd]),
                             [result["mean"], result["m2"], result["var"], result["rstd"]])
            y = ((h - row[0]) * rstd) * widen(gamma) + widen(beta)
            self.assertEqual(bits(y), result["y"])
            self.assertEqual(narrow(y), result["norm"])
            self.assertEqual(narrow(h), result["res"])
            progress("forward W=%d rate=%d: bit exact" % (width, rate))

    def test_backward_rows(self):
        for seed, width, rate in ((4, 64, 0), (5, 2048, 6554), (6, 8192, 60000)):
            dy, gr, h_row, gamma = self.make_rows(seed, width)
            config = {"mode": 1, "width": width, "rate": rate, "seed": SEED, "step": 9, "epsilon": EPSILON}
            result = lnu_model.backward_row(config, 4321, dy, gr, h_row, gamma)

            # Pass 1
            inv_width = recip32(fp.int_to_fp32(width))
            scale = F32(np.ldexp(recip32(fp.int_to_fp32(65536 - rate)), 16))
            h = widen(h_row)
            g = widen(dy) * widen(gamma)
            states, lanes, row = row_statistics(h, g)
            self.assertEqual(bits(lanes[2]), [stats["gmean"] for stats in result["lane_stats"]])
            self.assertEqual(bits(lanes[3]), [stats["comoment"] for stats in result["lane_stats"]])
            self.assertEqual(bits(states[3][5]), [state["comoment"] for state in result["lane_accumulators"][5]])

            # Row constants
            mean, m2, gmean, comoment = row
            var = m2 * inv_width
            rstd = rsqrt32(var + from_bits([EPSILON])[0])
            grad_term = (comoment * inv_width) * rstd
            self.assertEqual(bits([mean, m2, gmean, comoment, rstd, grad_term]),
                             [result["mean"], result["m2"], result["gmean"], result["comoment"],
                              result["rstd"], result["grad_term"]])

            # Pass 2
            xhat = (h - mean) * rstd
            w = (g - gmean) - xhat * grad_term
            dh = rstd * w + widen(gr)
            dx = np.where(np.array(result["keep"]), dh * scale, F32(0.0))
            self.assertEqual(bits(dh), result["dh"])
            self.assertEqual(bits(dx), result["dx"])
            self.assertEqual(narrow(dh), result["res"])
            self.assertEqual(narrow(dx), result["norm"])
            progress("backward W=%d rate=%d: bit exact" % (width, rate))


if __name__ == "__main__":
    unittest.main()
