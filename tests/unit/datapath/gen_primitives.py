#!/usr/bin/env python3
"""Vectors for the FP32 primitives from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fp  # noqa: E402

OP_ADD = 0
OP_SUB = 1
OP_MUL = 2
OP_WIDEN = 3
OP_NARROW = 4
OP_INT = 5

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3F7FFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x33800000, 0x33800001,
    0x34000000, 0x1F800000, 0x5F800000, 0x40490FDB, 0xC2F6E979,
]


def random_value(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(SPECIAL)
    if kind < 0.6:
        exponent = rng.randrange(100, 156)
    else:
        exponent = rng.randrange(0, 256)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction &= ~((1 << rng.randrange(23)) - 1)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | fraction


def near(rng, value, spread):
    exponent = ((value >> 23) & 0xFF) + rng.randrange(-spread, spread + 1)
    exponent = min(max(exponent, 1), 254)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.3:
        fraction = (value + rng.randrange(-3, 4)) & 0x7FFFFF
    return (rng.getrandbits(1) << 31) | (exponent << 23) | fraction


def add_cases(rng, count):
    cases = []
    for a in SPECIAL:
        for b in SPECIAL:
            cases.append((OP_ADD, a, b))
            cases.append((OP_SUB, a, b))

    # Random, close exponents, ties and far shifts
    for _ in range(count):
        a = random_value(rng)
        choice = rng.random()
        if choice < 0.3:
            b = random_value(rng)
        elif choice < 0.7:
            b = near(rng, a, 2)
        else:
            b = near(rng, a, 30)
        if rng.random() < 0.1:
            # Make b exactly half an ulp of a
            b = ((((a >> 23) & 0xFF) - 24) << 23) | (rng.getrandbits(1) << 31)
            if (b >> 23) & 0xFF == 0 or (a >> 23) & 0xFF < 25:
                b = a
        cases.append((rng.choice((OP_ADD, OP_SUB)), a, b))

    # Sums near 2**-126, and sums that overflow
    found = 0
    while found < 200:
        a = (rng.getrandbits(1) << 31) | (rng.randrange(1, 4) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (rng.randrange(1, 4) << 23) | rng.getrandbits(23)
        result = fp.fadd(a, b)
        if (result & 0x7FFFFFFF) in (0, 0x00800000):
            cases.append((OP_ADD, a, b))
            found += 1
    for _ in range(200):
        a = 0x7F7FFF00 | (0xFF if rng.random() < 0.5 else rng.getrandbits(8)) | (rng.getrandbits(1) << 31)
        b = (a & 0x80000000) | (rng.randrange(100, 106) << 23) | rng.getrandbits(23)
        cases.append((OP_ADD, a, b))
    return cases


def mul_cases(rng, count):
    cases = []
    for a in SPECIAL:
        for b in SPECIAL:
            cases.append((OP_MUL, a, b))
    for _ in range(count):
        a = random_value(rng)
        b = random_value(rng)
        if rng.random() < 0.2:
            # Shorten significands for exact products and ties
            a &= ~((1 << rng.randrange(12, 23)) - 1)
            b &= ~((1 << rng.randrange(12, 23)) - 1)
        if rng.random() < 0.3:
            # Use a BF16 operand, as the lane does
            b &= 0xFFFF0000
        cases.append((OP_MUL, a, b))

    # Narrow operands: BF16 values and products of two BF16 values
    for _ in range(count // 2):
        a = random_value(rng)
        b = random_value(rng)
        shape = rng.random()
        if shape < 0.4:
            b &= 0xFFFF0000
        elif shape < 0.7:
            b &= 0xFFFFFF00
        else:
            a &= 0xFFFF0000
            b &= 0xFFFF0000
        cases.append((OP_MUL, a, b))

    # Products near 2**-126
    for _ in range(600):
        exponent_a = rng.randrange(1, 127)
        exponent_b = max(1, 127 - exponent_a + rng.randrange(-1, 2))
        a = (rng.getrandbits(1) << 31) | (exponent_a << 23) | (0x7FFFFF - rng.getrandbits(rng.randrange(1, 23)))
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | (0x7FFFFF - rng.getrandbits(rng.randrange(1, 23)))
        cases.append((OP_MUL, a, b))

    # Products that round up across 2**-126 or 2**128
    for _ in range(3000):
        significand_a = rng.randrange(1 << 23, 1 << 24)
        significand_b = (1 << 47) // significand_a - rng.randrange(0, 3)
        if not (1 << 23) <= significand_b < (1 << 24):
            continue
        exponent_a = rng.randrange(1, 127) if rng.random() < 0.5 else rng.randrange(128, 254)
        exponent_b = (127 if exponent_a < 127 else 381) - exponent_a + rng.randrange(-1, 2)
        exponent_b = min(max(exponent_b, 1), 254)
        a = (rng.getrandbits(1) << 31) | (exponent_a << 23) | (significand_a & 0x7FFFFF)
        b = (rng.getrandbits(1) << 31) | (exponent_b << 23) | (significand_b & 0x7FFFFF)
        cases.append((OP_MUL, a, b))

    # Products near 2**128
    for _ in range(300):
        exponent_a = rng.randrange(128, 254)
        exponent_b = 254 + 127 - exponent_a - rng.randrange(0, 2)
        a = (rng.getrandbits(1) << 31) | (exponent_a << 23) | (0x7FFFFF - rng.getrandbits(5))
        b = (rng.getrandbits(1) << 31) | (min(exponent_b, 254) << 23) | (0x7FFFFF - rng.getrandbits(5))
        cases.append((OP_MUL, a, b))
    return cases


def conversion_cases(rng, count):
    cases = [(OP_WIDEN, v, 0) for v in range(0x10000)]
    narrow = [v for v in SPECIAL]
    narrow += [0x7F7F8000, 0x7F7FFFFF, 0x3F808000, 0x3F818000, 0x3F808001, 0x00008000, 0x00018000, 0x7F80FFFF, 0xFF800001]
    narrow += [rng.getrandbits(32) for _ in range(count)]
    narrow += [(rng.getrandbits(16) << 16) | rng.choice((0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF)) for _ in range(count)]
    cases += [(OP_NARROW, v, 0) for v in narrow]
    integers = list(range(0, 1024)) + [(1 << 24) - 1, 1 << 23, (1 << 23) + 1, 8192, 65536]
    integers += [rng.getrandbits(rng.randrange(1, 25)) for _ in range(count)]
    cases += [(OP_INT, v, 0) for v in integers]
    return cases


def expected(op, a, b):
    if op == OP_ADD:
        return fp.fadd(a, b)
    if op == OP_SUB:
        return fp.fsub(a, b)
    if op == OP_MUL:
        return fp.fmul(a, b)
    if op == OP_WIDEN:
        return fp.bf16_to_fp32(a)
    if op == OP_NARROW:
        return fp.fp32_to_bf16(a)
    return fp.int_to_fp32(a)


def main():
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed)
    cases = add_cases(rng, count) + mul_cases(rng, count) + conversion_cases(rng, count // 4)
    rng.shuffle(cases)
    with open(path, "w") as out:
        for op, a, b in cases:
            out.write("%d %08x %08x %08x\n" % (op, a, b, expected(op, a, b)))
    print("gen_primitives: %d vectors in %s" % (len(cases), path))


if __name__ == "__main__":
    main()
