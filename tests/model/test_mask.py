"""Dropout mask tests."""

import math
import unittest

import numpy as np

from support import progress
from model import mask

SEEDS = (0, 0x0123456789ABCDEF, 0xFFFFFFFFFFFFFFFF, 0x9E3779B97F4A7C15)


def vector_hash16(seed, step, token, elements):
    """Independent numpy form of the hash over an array of element indices."""
    def rotl(value, amount):
        return (value << np.uint32(amount)) | (value >> np.uint32(32 - amount))

    low = np.uint32(seed & 0xFFFFFFFF)
    high = np.uint32(seed >> 32)
    v0 = np.full(elements.shape, np.uint32(token) ^ low, dtype=np.uint32)
    v1 = elements.astype(np.uint32) ^ high
    v2 = np.full(elements.shape, np.uint32(step) ^ np.uint32(0x6C6E7531), dtype=np.uint32)
    v3 = np.full(elements.shape, low ^ high ^ np.uint32(0x9E3779B9), dtype=np.uint32)
    for _ in range(4):
        v0 = v0 + v1
        v1 = rotl(v1, 5) ^ v0
        v0 = rotl(v0, 16)
        v2 = v2 + v3
        v3 = rotl(v3, 8) ^ v2
        v0 = v0 + v3
        v3 = rotl(v3, 7) ^ v0
        v2 = v2 + v1
        v1 = rotl(v1, 13) ^ v2
        v2 = rotl(v2, 16)
    return ((v0 ^ v1 ^ v2 ^ v3) & np.uint32(0xFFFF)).astype(np.int64)


class HashAgreement(unittest.TestCase):

    def test_against_vector_form(self):
        elements = np.arange(8192, dtype=np.uint32)
        checked = 0
        for seed in SEEDS:
            for step, token in ((0, 0), (7, 0xDEADBEEF), (0xFFFFFFFF, 12345)):
                expected = vector_hash16(seed, step, token, elements).tolist()
                actual = [mask.hash16(seed, step, token, e) for e in range(8192)]
                self.assertEqual(actual, expected)
                checked += len(actual)
        progress("hash16: %d elements match the vector form" % checked)

    def test_keep_threshold(self):
        for e in range(256):
            value = mask.hash16(5, 6, 7, e)
            self.assertTrue(mask.keep(5, 6, 7, e, value))
            self.assertFalse(mask.keep(5, 6, 7, e, value + 1))
            self.assertTrue(mask.keep(5, 6, 7, e, 0))


class KeepStatistics(unittest.TestCase):

    def test_keep_fraction(self):
        # 64 rows of 8192: counts within 5 standard deviations of the binomial
        elements = np.arange(8192, dtype=np.uint32)
        hashes = np.concatenate([vector_hash16(SEEDS[1], 3, token, elements) for token in range(64)])
        self.assertEqual(mask.hash16(SEEDS[1], 3, 63, 8191), int(hashes[-1]))
        total = hashes.size
        for rate in (0, 1, 6554, 16384, 32768, 58982, 65280, 65535):
            p = (65536 - rate) / 65536
            kept = int(np.count_nonzero(hashes >= rate))
            bound = 5 * math.sqrt(total * p * (1 - p)) + 5
            progress("rate %5d: kept %.5f, expected %.5f" % (rate, kept / total, p))
            self.assertLessEqual(abs(kept - total * p), bound, rate)

    def test_uniform_low_bits(self):
        # Every bit of hash16 is set close to half the time
        elements = np.arange(8192, dtype=np.uint32)
        hashes = np.concatenate([vector_hash16(SEEDS[3], step, 99, elements) for step in range(16)])
        for bit in range(16):
            share = np.count_nonzero((hashes >> bit) & 1) / hashes.size
            self.assertLess(abs(share - 0.5), 5 * 0.5 / math.sqrt(hashes.size), bit)


class Determinism(unittest.TestCase):

    def test_repeatable(self):
        first = mask.keep_row(SEEDS[1], 11, 42, 1024, 32768)
        second = mask.keep_row(SEEDS[1], 11, 42, 1024, 32768)
        self.assertEqual(first, second)

    def test_every_key_matters(self):
        base = mask.keep_row(SEEDS[1], 11, 42, 1024, 32768)
        variants = {
            "seed low": mask.keep_row(SEEDS[1] ^ 1, 11, 42, 1024, 32768),
            "seed high": mask.keep_row(SEEDS[1] ^ (1 << 32), 11, 42, 1024, 32768),
            "step": mask.keep_row(SEEDS[1], 12, 42, 1024, 32768),
            "token": mask.keep_row(SEEDS[1], 11, 43, 1024, 32768),
        }
        for name, other in variants.items():
            differing = sum(a != b for a, b in zip(base, other))
            progress("%s: %d of 1024 decisions change" % (name, differing))
            self.assertGreater(differing, 400, name)


if __name__ == "__main__":
    unittest.main()
