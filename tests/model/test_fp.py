"""FP32 and BF16 primitive tests."""

import unittest
from fractions import Fraction

import numpy as np

from support import nearest_fp32, progress
from model import fp

QNAN = 0x7FC00000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def random_operands(generator, count, low_exponent, high_exponent):
    exponent = generator.integers(low_exponent, high_exponent + 1, count, dtype=np.uint32)
    fraction = generator.integers(0, 1 << 23, count, dtype=np.uint32)
    sign = generator.integers(0, 2, count, dtype=np.uint32)
    return (sign << 31) | (exponent << 23) | fraction


def exact_sum(a, b):
    return fp.to_fraction(a) + fp.to_fraction(b)


class NumpyAgreement(unittest.TestCase):
    """Round to nearest even must match numpy float32 where nothing is denormal."""

    COUNT = 100000

    def compare(self, name, operation, reference, a, b):
        mismatches = 0
        for left, right, expected in zip(a.tolist(), b.tolist(), reference.tolist()):
            exponent = (expected >> 23) & 0xFF
            if exponent == 0 and expected & 0x7FFFFFFF:
                continue
            if operation(left, right) != expected:
                mismatches += 1
                if mismatches < 5:
                    progress("%s mismatch 0x%08X 0x%08X: got 0x%08X, numpy 0x%08X"
                             % (name, left, right, operation(left, right), expected))
        progress("%s: %d operand pairs, %d mismatches" % (name, len(a), mismatches))
        self.assertEqual(mismatches, 0)

    def test_fadd_wide_exponents(self):
        generator = np.random.default_rng(11)
        a = random_operands(generator, self.COUNT, 40, 210)
        b = random_operands(generator, self.COUNT, 40, 210)
        reference = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
        self.compare("fadd", fp.fadd, reference, a, b)

    def test_fadd_cancellation(self):
        # Keep exponents within two so that most sums cancel leading bits
        generator = np.random.default_rng(12)
        a = random_operands(generator, self.COUNT, 100, 140)
        shift = generator.integers(-2, 3, self.COUNT).astype(np.int64)
        b_exponent = (((a >> 23) & 0xFF).astype(np.int64) + shift).astype(np.uint32)
        b_low = generator.integers(0, 1 << 23, self.COUNT, dtype=np.uint32)
        b_low = np.where(generator.random(self.COUNT) < 0.5, (a & 0x7FFFFF) ^ (b_low & 0xFF), b_low)
        b = ((~a) & 0x80000000) | (b_exponent << 23) | b_low
        reference = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)
        self.compare("fadd cancellation", fp.fadd, reference, a, b)

    def test_fsub(self):
        generator = np.random.default_rng(13)
        a = random_operands(generator, self.COUNT // 2, 90, 160)
        b = random_operands(generator, self.COUNT // 2, 90, 160)
        reference = (a.view(np.float32) - b.view(np.float32)).view(np.uint32)
        self.compare("fsub", fp.fsub, reference, a, b)

    def test_fmul(self):
        generator = np.random.default_rng(14)
        a = random_operands(generator, self.COUNT, 70, 180)
        b = random_operands(generator, self.COUNT, 70, 180)
        reference = (a.view(np.float32) * b.view(np.float32)).view(np.uint32)
        self.compare("fmul", fp.fmul, reference, a, b)

    def test_int_to_fp32(self):
        generator = np.random.default_rng(15)
        values = list(range(0, 4096)) + generator.integers(0, 1 << 24, 20000).tolist() + [(1 << 24) - 1]
        for n in values:
            self.assertEqual(fp.int_to_fp32(n), int(np.float32(n).view(np.uint32)), n)
        progress("int_to_fp32: %d integers exact" % len(values))
        with self.assertRaises(ValueError):
            fp.int_to_fp32(1 << 24)


class ExactRounding(unittest.TestCase):
    """Full exponent range against an independent exact rounding."""

    def test_fadd_fmul_full_range(self):
        generator = np.random.default_rng(21)
        count = 30000
        a = random_operands(generator, count, 1, 254).tolist()
        b = random_operands(generator, count, 1, 254).tolist()
        checked = 0
        for left, right in zip(a, b):
            self.assertEqual(fp.fmul(left, right), nearest_fp32(fp.to_fraction(left) * fp.to_fraction(right)))
            total = exact_sum(left, right)
            if total != 0:
                self.assertEqual(fp.fadd(left, right), nearest_fp32(total))
            checked += 1
        progress("fadd, fmul: %d pairs over the full exponent range" % checked)

    def test_fmul_near_underflow(self):
        # Exponent fields that put products around 2**-126
        generator = np.random.default_rng(22)
        count = 30000
        a = random_operands(generator, count, 50, 77).tolist()
        b = random_operands(generator, count, 50, 77).tolist()
        zeros = 0
        for left, right in zip(a, b):
            result = fp.fmul(left, right)
            self.assertEqual(result, nearest_fp32(fp.to_fraction(left) * fp.to_fraction(right)))
            zeros += (result & 0x7FFFFFFF) == 0
        progress("fmul near underflow: %d pairs, %d flushed to zero" % (count, zeros))
        self.assertGreater(zeros, 0)


class SpecialCases(unittest.TestCase):

    def test_zero_signs(self):
        self.assertEqual(fp.fadd(0, 0), 0)
        self.assertEqual(fp.fadd(0, NEG_ZERO), 0)
        self.assertEqual(fp.fadd(NEG_ZERO, 0), 0)
        self.assertEqual(fp.fadd(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp.fsub(NEG_ZERO, 0), NEG_ZERO)
        self.assertEqual(fp.fsub(0, 0), 0)
        self.assertEqual(fp.fadd(ONE, ONE | NEG_ZERO), 0)
        self.assertEqual(fp.fadd(ONE | NEG_ZERO, ONE), 0)
        self.assertEqual(fp.fsub(0x40490FDB, 0x40490FDB), 0)
        self.assertEqual(fp.fadd(NEG_ZERO, 0xC0400000), 0xC0400000)
        self.assertEqual(fp.fmul(NEG_ZERO, 0x40400000), NEG_ZERO)
        self.assertEqual(fp.fmul(NEG_ZERO, NEG_ZERO), 0)
        self.assertEqual(fp.fmul(0, 0xC0400000), NEG_ZERO)

    def test_denormals_read_as_zero(self):
        denormal = 0x00400000
        self.assertEqual(fp.fadd(denormal, ONE), ONE)
        self.assertEqual(fp.fadd(denormal, denormal), 0)
        self.assertEqual(fp.fadd(denormal | NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp.fadd(denormal | NEG_ZERO, denormal | NEG_ZERO), NEG_ZERO)
        self.assertEqual(fp.fadd(denormal, denormal | NEG_ZERO), 0)
        self.assertEqual(fp.fmul(denormal, 0x7F000000), 0)
        self.assertEqual(fp.fmul(0xC0000000, denormal), NEG_ZERO)
        self.assertEqual(fp.fmul(denormal, POS_INF), QNAN)

    def test_infinities_and_nan(self):
        self.assertEqual(fp.fadd(POS_INF, NEG_INF), QNAN)
        self.assertEqual(fp.fsub(POS_INF, POS_INF), QNAN)
        self.assertEqual(fp.fadd(POS_INF, POS_INF), POS_INF)
        self.assertEqual(fp.fadd(NEG_INF, MAX), NEG_INF)
        self.assertEqual(fp.fadd(ONE, NEG_INF), NEG_INF)
        self.assertEqual(fp.fsub(ONE, NEG_INF), POS_INF)
        self.assertEqual(fp.fmul(0, POS_INF), QNAN)
        self.assertEqual(fp.fmul(NEG_INF, NEG_ZERO), QNAN)
        self.assertEqual(fp.fmul(NEG_INF, 0x3F000000), NEG_INF)
        self.assertEqual(fp.fmul(NEG_INF, NEG_INF), POS_INF)
        for nan in (0x7F800001, 0xFFC00000, 0x7FFFFFFF, QNAN):
            self.assertEqual(fp.fadd(nan, ONE), QNAN)
            self.assertEqual(fp.fadd(POS_INF, nan), QNAN)
            self.assertEqual(fp.fmul(0, nan), QNAN)
            self.assertEqual(fp.fmul(nan, POS_INF), QNAN)

    def test_overflow(self):
        self.assertEqual(fp.fmul(MAX, 0x40000000), POS_INF)
        self.assertEqual(fp.fmul(MAX, 0xC0000000), NEG_INF)
        self.assertEqual(fp.fadd(MAX, MAX), POS_INF)
        self.assertEqual(fp.fsub(MAX | NEG_ZERO, MAX), NEG_INF)

        # Half an ulp above MAX is a tie, and the odd significand rounds up
        half_ulp = 0x73000000
        self.assertEqual(fp.fadd(MAX, half_ulp), POS_INF)
        self.assertEqual(fp.fadd(MAX, 0x72FFFFFF), MAX)
        self.assertEqual(fp.fadd(MAX | NEG_ZERO, half_ulp | NEG_ZERO), NEG_INF)

    def test_underflow_after_rounding(self):
        # (1 + 2**-23)(2 - 2**-22) * 2**-127 rounds up to exactly 2**-126
        self.assertEqual(fp.fmul(0x1F800001, 0x207FFFFE), MIN_NORMAL)
        self.assertEqual(fp.fmul(0x9F800001, 0x207FFFFE), MIN_NORMAL | NEG_ZERO)

        # 2**-126 - 2**-150 is exact with 24 bits, so it stays below
        self.assertEqual(fp.fmul(0x3F7FFFFF, MIN_NORMAL), 0)
        self.assertEqual(fp.fmul(0xBF7FFFFF, MIN_NORMAL), NEG_ZERO)
        self.assertEqual(fp.fmul(0x3F000000, MIN_NORMAL), 0)

        # A sum below 2**-126 is a zero of the sum's sign
        self.assertEqual(fp.fsub(0x00C00000, MIN_NORMAL), 0)
        self.assertEqual(fp.fsub(MIN_NORMAL, 0x00C00000), NEG_ZERO)
        self.assertEqual(fp.fadd(0x00800001, 0x80800000), 0)
        self.assertEqual(fp.fadd(0x00C00000, MIN_NORMAL), 0x01200000)

    def test_ties_to_even(self):
        # 1 + 2**-24 is a tie and stays on the even 1.0
        self.assertEqual(fp.fadd(ONE, 0x33800000), ONE)
        self.assertEqual(fp.fadd(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(fp.fadd(ONE, 0x33800001), 0x3F800001)
        self.assertEqual(fp.fsub(0x3F800001, 0x33800000), 0x3F800000)

        # (1 + 2**-23)**2 = 1 + 2**-22 + 2**-46 rounds down
        self.assertEqual(fp.fmul(0x3F800001, 0x3F800001), 0x3F800002)

        # (1 + 2**-12)**2 = 1 + 2**-11 + 2**-24 is a tie on an even significand
        self.assertEqual(fp.fmul(0x3F800800, 0x3F800800), 0x3F801000)

        # (1 + 3 * 2**-12) * (1 + 2**-12) ends in 1.5 ulp, which goes up to even
        self.assertEqual(fp.fmul(0x3F801800, 0x3F800800), 0x3F802002)


class Bf16Conversion(unittest.TestCase):

    def test_widen(self):
        self.assertEqual(fp.bf16_to_fp32(0x3F80), ONE)
        self.assertEqual(fp.bf16_to_fp32(0xC049), 0xC0490000)
        self.assertEqual(fp.bf16_to_fp32(0x0000), 0)
        self.assertEqual(fp.bf16_to_fp32(0x8000), NEG_ZERO)
        self.assertEqual(fp.bf16_to_fp32(0x0001), 0)
        self.assertEqual(fp.bf16_to_fp32(0x807F), NEG_ZERO)
        self.assertEqual(fp.bf16_to_fp32(0x7F80), POS_INF)
        self.assertEqual(fp.bf16_to_fp32(0xFF80), NEG_INF)
        self.assertEqual(fp.bf16_to_fp32(0x7F81), QNAN)
        self.assertEqual(fp.bf16_to_fp32(0xFFC0), QNAN)
        self.assertEqual(fp.bf16_to_fp32(0x0080), MIN_NORMAL)

    def test_narrow_directed(self):
        self.assertEqual(fp.fp32_to_bf16(0x3F808000), 0x3F80)
        self.assertEqual(fp.fp32_to_bf16(0x3F818000), 0x3F82)
        self.assertEqual(fp.fp32_to_bf16(0x3F808001), 0x3F81)
        self.assertEqual(fp.fp32_to_bf16(0x3F807FFF), 0x3F80)
        self.assertEqual(fp.fp32_to_bf16(0xBF818000), 0xBF82)
        self.assertEqual(fp.fp32_to_bf16(0x3FFFFFFF), 0x4000)
        self.assertEqual(fp.fp32_to_bf16(0x7F7FFFFF), 0x7F80)
        self.assertEqual(fp.fp32_to_bf16(0x7F7F8000), 0x7F80)
        self.assertEqual(fp.fp32_to_bf16(0x7F7E8000), 0x7F7E)
        self.assertEqual(fp.fp32_to_bf16(0xFF7FFFFF), 0xFF80)
        self.assertEqual(fp.fp32_to_bf16(POS_INF), 0x7F80)
        self.assertEqual(fp.fp32_to_bf16(NEG_INF), 0xFF80)
        self.assertEqual(fp.fp32_to_bf16(NEG_ZERO), 0x8000)
        for nan in (0x7F800001, 0x7FFFFFFF, 0xFFFFFFFF, 0xFF808000, QNAN):
            self.assertEqual(fp.fp32_to_bf16(nan), 0x7FC0)

    def test_narrow_random(self):
        # Normal values against exact rounding to an 8-bit significand
        generator = np.random.default_rng(31)
        values = random_operands(generator, 50000, 1, 253)
        ties = generator.random(values.size) < 0.2
        values = np.where(ties, (values & 0xFFFF0000) | 0x8000, values).tolist()
        for value in values:
            exact = fp.to_fraction(value)
            exponent = ((value >> 23) & 0xFF) - 127
            step = Fraction(2) ** (exponent - 7)
            expected = round(exact / step) * step
            self.assertEqual(fp.bf16_to_float(fp.fp32_to_bf16(value)), float(expected), hex(value))
        progress("fp32_to_bf16: %d values rounded exactly, %d of them ties" % (len(values), np.count_nonzero(ties)))

    def test_round_trip(self):
        for value in range(0x10000):
            exponent = (value >> 7) & 0xFF
            if exponent in (0, 255):
                continue
            self.assertEqual(fp.fp32_to_bf16(fp.bf16_to_fp32(value)), value)
        progress("bf16 round trip: every normal pattern")


if __name__ == "__main__":
    unittest.main()
