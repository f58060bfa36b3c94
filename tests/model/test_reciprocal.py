"""Reciprocal and reciprocal-root tests."""

import unittest
from decimal import Decimal, localcontext
from fractions import Fraction

import numpy as np

from support import progress, ulp_distance
from model import fp, lnu_model

QNAN = 0x7FC00000
POS_INF = 0x7F800000
MAX_ULPS = 2


def exact_inverse_root(bits):
    value = fp.to_fraction(bits)
    with localcontext() as context:
        context.prec = 50
        return Fraction(1 / (Decimal(value.numerator) / Decimal(value.denominator)).sqrt())


def significand_sweep(seed, count):
    """Segment edges plus random significands, as 23-bit fractions."""
    edges = []
    for segment in range(16):
        start = segment << 19
        edges += [start, start + 1, start + (1 << 19) - 1]
    generator = np.random.default_rng(seed)
    return edges + generator.integers(0, 1 << 23, count).tolist()


class Reciprocal(unittest.TestCase):

    def test_sweep_within_two_ulps(self):
        generator = np.random.default_rng(41)
        worst = Fraction(0)
        fractions = significand_sweep(42, 20000)
        for fraction in fractions:
            exponent = int(generator.integers(1, 253))
            d = (exponent << 23) | fraction
            error = ulp_distance(fp.recip(d), 1 / fp.to_fraction(d))
            worst = max(worst, error)
            self.assertLessEqual(error, MAX_ULPS, hex(d))
        progress("recip: %d operands, worst error %.3f ulp" % (len(fractions), float(worst)))

    def test_powers_of_two_exact(self):
        for exponent in range(1, 254):
            expected = (254 - exponent) << 23
            self.assertEqual(fp.recip(exponent << 23), expected, exponent)

    def test_result_below_normal_range(self):
        self.assertEqual(fp.recip(0x7EC00000), 0)
        self.assertEqual(fp.recip(0x7F400000), 0)
        self.assertEqual(fp.recip(0x7E800000), 0x00800000)

    def test_rejects_other_inputs(self):
        for value in (0, 0x80000000, 0x00400000, 0xBF800000, POS_INF, QNAN):
            with self.assertRaises(ValueError):
                fp.recip(value)


class ReciprocalRoot(unittest.TestCase):

    def test_sweep_within_two_ulps(self):
        generator = np.random.default_rng(51)
        worst = Fraction(0)
        fractions = significand_sweep(52, 20000)
        for fraction in fractions:
            exponent = int(generator.integers(1, 255))
            v = (exponent << 23) | fraction
            error = ulp_distance(fp.rsqrt(v), exact_inverse_root(v))
            worst = max(worst, error)
            self.assertLessEqual(error, MAX_ULPS, hex(v))

            # Same significand in the other octave
            other = v + (1 << 23) if exponent < 254 else v - (1 << 23)
            error = ulp_distance(fp.rsqrt(other), exact_inverse_root(other))
            worst = max(worst, error)
            self.assertLessEqual(error, MAX_ULPS, hex(other))
        progress("rsqrt: %d operands, worst error %.3f ulp" % (2 * len(fractions), float(worst)))

    def test_even_powers_exact(self):
        for k in range(-63, 64):
            self.assertEqual(fp.rsqrt((127 + 2 * k) << 23), (127 - k) << 23, k)

    def test_special_values(self):
        self.assertEqual(fp.rsqrt(0), POS_INF)
        self.assertEqual(fp.rsqrt(0x80000000), POS_INF)
        self.assertEqual(fp.rsqrt(0x00000001), POS_INF)
        self.assertEqual(fp.rsqrt(0x807FFFFF), POS_INF)
        self.assertEqual(fp.rsqrt(POS_INF), 0)
        self.assertEqual(fp.rsqrt(0xFF800000), QNAN)
        self.assertEqual(fp.rsqrt(0xBF800000), QNAN)
        self.assertEqual(fp.rsqrt(0x80800000), QNAN)
        self.assertEqual(fp.rsqrt(0x7F800001), QNAN)
        self.assertEqual(fp.rsqrt(0xFFC00000), QNAN)

    def test_extremes(self):
        self.assertLessEqual(ulp_distance(fp.rsqrt(0x00800000), exact_inverse_root(0x00800000)), MAX_ULPS)
        self.assertLessEqual(ulp_distance(fp.rsqrt(0x7F7FFFFF), exact_inverse_root(0x7F7FFFFF)), MAX_ULPS)


class RowConfiguration(unittest.TestCase):

    def test_inverse_width(self):
        for width in range(64, 8193, 64):
            inv_width = lnu_model.derive(width, 0)["inv_width"]
            self.assertLessEqual(ulp_distance(inv_width, Fraction(1, width)), MAX_ULPS, width)
            if width & (width - 1) == 0:
                self.assertEqual(fp.to_fraction(inv_width), Fraction(1, width))
        progress("inv_width: 128 widths")

    def test_scale(self):
        self.assertEqual(lnu_model.derive(64, 0)["scale"], 0x3F800000)
        self.assertEqual(lnu_model.derive(64, 32768)["scale"], 0x40000000)
        self.assertEqual(lnu_model.derive(64, 65535)["scale"], 0x47800000)
        rates = list(range(0, 65536, 37)) + [65535]
        for rate in rates:
            scale = lnu_model.derive(64, rate)["scale"]
            self.assertLessEqual(ulp_distance(scale, Fraction(65536, 65536 - rate)), MAX_ULPS, rate)
        progress("scale: %d rates" % len(rates))

    def test_merge_constants(self):
        derived = lnu_model.derive(8192, 0)
        self.assertEqual(derived["half_count"], fp.int_to_fp32(128))
        self.assertEqual(derived["count"], fp.int_to_fp32(256))
        self.assertEqual(derived["merge_half"], [fp.int_to_fp32(n) for n in (512, 1024, 2048)])
        derived = lnu_model.derive(64, 0)
        self.assertEqual(derived["half_count"], 0x3F800000)
        self.assertEqual(derived["merge_half"], [fp.int_to_fp32(n) for n in (4, 8, 16)])

    def test_rejects_bad_width(self):
        for width in (0, 32, 96, 8256):
            with self.assertRaises(ValueError):
                lnu_model.derive(width, 0)


if __name__ == "__main__":
    unittest.main()
