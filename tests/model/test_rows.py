"""Row model tests against a float64 layer norm."""

import time
import unittest

import numpy as np

from support import progress
from model import fp, lnu_model, mask

# Allow every FP32 quantity 2**-14 relative to its scale. The statistics
# come from at most 256 Welford updates per accumulator and nine merges, so
# the worst-case error of the mean (against the largest |h|), of M2 and of
# the co-moment (against the sum of term magnitudes) is near 256 * 2**-24,
# which is 2**-16. A BF16 output is within 2**-8 of its FP32 value, so it is
# allowed 2**-8 of the reference plus twice the FP32 allowance.
FP32_TOLERANCE = 2.0 ** -14
BF16_TOLERANCE = 2.0 ** -8
EPSILON = 0x3727C5AC
SEED = 0x0123456789ABCDEF


def bf16_row(generator, width, mean, deviation):
    values = generator.normal(mean, deviation, width)
    return [fp.bf16_from_float(float(value)) for value in values]


def widen(row):
    return np.array([fp.bf16_to_float(value) for value in row])


def floats(bits):
    return np.array([fp.to_float(value) for value in bits])


def config(mode, width, rate, step=5, epsilon=EPSILON):
    return {"mode": mode, "width": width, "rate": rate, "seed": SEED, "step": step, "epsilon": epsilon}


def layer_norm_statistics(h, epsilon):
    mean = h.mean()
    var = ((h - mean) ** 2).mean()
    return mean, var, 1.0 / np.sqrt(var + epsilon)


def layer_norm_gradient(h, g, epsilon):
    """d/dh of sum(g * xhat(h)), the analytic layer-norm gradient."""
    mean, _, rstd = layer_norm_statistics(h, epsilon)
    xhat = (h - mean) * rstd
    return rstd * (g - g.mean() - xhat * (g * xhat).mean())


class ForwardRow(unittest.TestCase):

    def run_row(self, width, rate, seed, offset=3.0):
        generator = np.random.default_rng(seed)
        x = bf16_row(generator, width, 0.0, 1.0)
        r = bf16_row(generator, width, offset, 2.0)
        gamma = bf16_row(generator, width, 1.0, 0.25)
        beta = bf16_row(generator, width, 0.0, 0.5)
        started = time.time()
        result = lnu_model.forward_row(config(0, width, rate), 77, x, r, gamma, beta)
        progress("forward W=%d rate=%d: %.2f s" % (width, rate, time.time() - started))
        return x, r, gamma, beta, result

    def check_row(self, width, rate, seed):
        x, r, gamma, beta, result = self.run_row(width, rate, seed)

        # Mask and dropout-add, exact against numpy float32
        keep = mask.keep_row(SEED, 5, 77, width, rate)
        self.assertEqual(result["keep"], keep)
        scale = np.float32(fp.to_float(result["scale"]))
        x32 = widen(x).astype(np.float32)
        r32 = widen(r).astype(np.float32)
        h32 = np.where(keep, x32 * scale + r32, r32)
        self.assertEqual(result["h"], h32.view(np.uint32).tolist())
        self.assertEqual(result["res"], [fp.fp32_to_bf16(value) for value in result["h"]])

        # Statistics against float64
        h = h32.astype(np.float64)
        mean, var, rstd = layer_norm_statistics(h, fp.to_float(EPSILON))
        self.assertLessEqual(abs(fp.to_float(result["mean"]) - mean), FP32_TOLERANCE * np.abs(h).max())
        self.assertLessEqual(abs(fp.to_float(result["var"]) - var), FP32_TOLERANCE * var)
        self.assertLessEqual(abs(fp.to_float(result["rstd"]) - rstd), FP32_TOLERANCE * rstd)
        self.assertIsNone(result["grad_term"])

        # Normalized output
        g64 = widen(gamma)
        b64 = widen(beta)
        reference = (h - mean) * rstd * g64 + b64
        allowance = FP32_TOLERANCE * (np.abs(g64) * rstd * (np.abs(h).max() + np.abs(h - mean)) + np.abs(b64))
        error = np.abs(widen(result["norm"]) - reference)
        limit = BF16_TOLERANCE * np.abs(reference) + 2 * allowance
        progress("forward W=%d: worst norm error %.3g of its limit" % (width, (error / limit).max()))
        self.assertTrue(np.all(error <= limit))

    def test_narrow_row(self):
        self.check_row(64, 0, 1)

    def test_dropout_row(self):
        self.check_row(1024, 6554, 2)

    def test_widest_row(self):
        started = time.time()
        self.check_row(8192, 32768, 3)
        self.assertLess(time.time() - started, 20.0)

    def test_lane_partition(self):
        width = 512
        _, _, _, _, result = self.run_row(width, 6554, 4)
        derived = lnu_model.derive(width, 6554)
        for lane in range(8):
            accumulators, merged = lnu_model.welford_lane(result["h"][lane::8])
            self.assertEqual(result["lane_accumulators"][lane], accumulators)
            self.assertEqual(result["lane_stats"][lane], merged)
            self.assertEqual([state["count"] for state in accumulators], [width // 32] * 4)
            self.assertNotIn("gmean", merged)
        levels = lnu_model.reduce_lanes(result["lane_stats"], derived["merge_half"])
        self.assertEqual(levels[-1][0]["mean"], result["mean"])
        self.assertEqual(levels[-1][0]["m2"], result["m2"])
        self.assertEqual(levels[-1][0]["count"], width)

    def test_single_accumulator_by_hand(self):
        # Three elements 1, 2, 6 into one accumulator, step by step
        state = {"count": 0, "mean": 0, "m2": 0}
        for value in (1.0, 2.0, 6.0):
            lnu_model.welford_update(state, fp.from_float(value))
        self.assertEqual(fp.to_float(state["mean"]), 3.0)
        self.assertEqual(fp.to_float(state["m2"]), 14.0)

    def test_zero_row(self):
        # A row of zeros gives rstd = rsqrt(eps), so norm equals beta
        generator = np.random.default_rng(5)
        width = 64
        zeros = [0] * width
        gamma = bf16_row(generator, width, 1.0, 0.25)
        beta = bf16_row(generator, width, 0.0, 0.5)
        result = lnu_model.forward_row(config(0, width, 0), 1, zeros, zeros, gamma, beta)
        self.assertEqual(result["mean"], 0)
        self.assertEqual(result["var"], 0)
        self.assertEqual(result["rstd"], fp.rsqrt(EPSILON))
        self.assertEqual(result["norm"], beta)

        # With eps = 0 the root is infinite and 0 * inf gives NaN
        result = lnu_model.forward_row(config(0, width, 0, epsilon=0), 1, zeros, zeros, gamma, beta)
        self.assertEqual(result["rstd"], 0x7F800000)
        self.assertEqual(result["norm"], [0x7FC0] * width)

    def test_repeatable(self):
        first = self.run_row(256, 6554, 6)[4]
        second = self.run_row(256, 6554, 6)[4]
        self.assertEqual(first, second)

    def test_rejects_mismatch(self):
        row = [0] * 64
        with self.assertRaises(ValueError):
            lnu_model.forward_row(config(1, 64, 0), 0, row, row, row, row)
        with self.assertRaises(ValueError):
            lnu_model.forward_row(config(0, 128, 0), 0, row, row, row, row)


class BackwardRow(unittest.TestCase):

    def run_row(self, width, rate, seed, gr_deviation=0.5):
        generator = np.random.default_rng(seed)
        h = bf16_row(generator, width, 3.0, 2.0)
        dy = bf16_row(generator, width, 0.0, 1.0)
        gr = bf16_row(generator, width, 0.0, gr_deviation) if gr_deviation else [0] * width
        gamma = bf16_row(generator, width, 1.0, 0.25)
        started = time.time()
        result = lnu_model.backward_row(config(1, width, rate), 77, dy, gr, h, gamma)
        progress("backward W=%d rate=%d: %.2f s" % (width, rate, time.time() - started))
        return h, dy, gr, gamma, result

    def check_row(self, width, rate, seed):
        h_bits, dy, gr, gamma, result = self.run_row(width, rate, seed)
        h = widen(h_bits)
        g = widen(dy) * widen(gamma)
        epsilon = fp.to_float(EPSILON)

        # Exact products and the mask of the forward pass
        self.assertEqual(floats(result["g"]).tolist(), g.tolist())
        keep = mask.keep_row(SEED, 5, 77, width, rate)
        self.assertEqual(result["keep"], keep)

        # Statistics against float64
        mean, _, rstd = layer_norm_statistics(h, epsilon)
        xhat = (h - mean) * rstd
        gmean = g.mean()
        comoment = ((g - gmean) * (h - mean)).sum()
        term_scale = (np.abs(g - gmean) * np.abs(h - mean)).mean() * rstd * rstd
        grad_term = comoment / width * rstd
        self.assertLessEqual(abs(fp.to_float(result["gmean"]) - gmean), FP32_TOLERANCE * np.abs(g).max())
        self.assertLessEqual(abs(fp.to_float(result["grad_term"]) - grad_term), FP32_TOLERANCE * term_scale)

        # Residual gradient
        reference = layer_norm_gradient(h, g, epsilon) + widen(gr)
        allowance = FP32_TOLERANCE * (rstd * (np.abs(g) + np.abs(g).max() + np.abs(xhat) * term_scale)
                                      + np.abs(reference))
        error = np.abs(widen(result["res"]) - reference)
        limit = BF16_TOLERANCE * np.abs(reference) + 2 * allowance
        progress("backward W=%d: worst res error %.3g of its limit" % (width, (error / limit).max()))
        self.assertTrue(np.all(error <= limit))

        # Activation gradient, zero where dropped
        scale = 65536.0 / (65536 - rate)
        dx = widen(result["norm"])
        dropped = ~np.array(keep)
        self.assertTrue(np.all(np.array(result["norm"])[dropped] == 0))
        error = np.abs(dx - reference * scale)[~dropped]
        limit = (BF16_TOLERANCE * np.abs(reference * scale) + 2 * allowance * scale)[~dropped]
        self.assertTrue(np.all(error <= limit))

    def test_narrow_row(self):
        self.check_row(64, 0, 11)

    def test_dropout_row(self):
        self.check_row(2048, 6554, 12)

    def test_widest_row(self):
        started = time.time()
        self.check_row(8192, 16384, 13)
        self.assertLess(time.time() - started, 20.0)

    def test_lane_partition(self):
        width = 256
        h_bits, _, _, _, result = self.run_row(width, 0, 14)
        for lane in range(8):
            accumulators, merged = lnu_model.welford_lane(result["h"][lane::8], result["g"][lane::8])
            self.assertEqual(result["lane_accumulators"][lane], accumulators)
            self.assertEqual(result["lane_stats"][lane], merged)
            self.assertEqual(sorted(merged), ["comoment", "count", "gmean", "m2", "mean"])
        self.assertEqual(result["h"], [fp.bf16_to_fp32(value) for value in h_bits])

    def test_finite_difference(self):
        # Central differences of sum(dy * y) + sum(gr * h) with respect to h
        width = 64
        h_bits, dy, gr, gamma, result = self.run_row(width, 0, 15)
        h = widen(h_bits)
        dy64 = widen(dy)
        gamma64 = widen(gamma)
        gr64 = widen(gr)
        epsilon = fp.to_float(EPSILON)

        def loss(values):
            mean, _, rstd = layer_norm_statistics(values, epsilon)
            return (dy64 * gamma64 * (values - mean) * rstd).sum() + (gr64 * values).sum()

        step = 1e-6
        numeric = np.empty(width)
        for element in range(width):
            delta = np.zeros(width)
            delta[element] = step
            numeric[element] = (loss(h + delta) - loss(h - delta)) / (2 * step)

        analytic = layer_norm_gradient(h, dy64 * gamma64, epsilon) + gr64
        self.assertLess(np.abs(analytic - numeric).max(), 1e-6 * np.abs(analytic).max())

        # The model's residual gradient follows the same derivative
        error = np.abs(widen(result["res"]) - numeric)
        limit = BF16_TOLERANCE * np.abs(numeric) + 1e-3 * np.abs(numeric).max()
        progress("finite difference: worst model error %.3g of its limit" % (error / limit).max())
        self.assertTrue(np.all(error <= limit))

    def test_forward_backward_masks_agree(self):
        generator = np.random.default_rng(16)
        width = 128
        rows = [bf16_row(generator, width, 0.0, 1.0) for _ in range(4)]
        forward = lnu_model.forward_row(config(0, width, 32768), 9, *rows)
        backward = lnu_model.backward_row(config(1, width, 32768), 9, rows[0], rows[1], forward["res"], rows[2])
        self.assertEqual(forward["keep"], backward["keep"])
        dropped = [element for element in range(width) if not forward["keep"][element]]
        self.assertTrue(dropped)
        for element in dropped:
            self.assertEqual(backward["norm"][element], 0)

    def test_repeatable(self):
        first = self.run_row(256, 6554, 17)[4]
        second = self.run_row(256, 6554, 17)[4]
        self.assertEqual(first, second)


if __name__ == "__main__":
    unittest.main()
