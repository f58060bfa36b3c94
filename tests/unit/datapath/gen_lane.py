#!/usr/bin/env python3
"""Vectors for the lane datapaths from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fp  # noqa: E402
from model import lnu_model  # noqa: E402

BF16_SPECIAL = [0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF, 0x3F80, 0xBF80]
FP32_SPECIAL = [0x00000000, 0x80000000, 0x00000001, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x3F800000]


def bf16(rng, special=0.03, spread=6):
    if rng.random() < special:
        return rng.choice(BF16_SPECIAL)
    exponent = 127 + rng.randrange(-spread, spread + 1)
    return (rng.getrandbits(1) << 15) | (exponent << 7) | rng.getrandbits(7)


def fp32(rng, special=0.03, spread=6, center=127):
    if rng.random() < special:
        return rng.choice(FP32_SPECIAL)
    exponent = center + rng.randrange(-spread, spread + 1)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def positive(rng, spread=4):
    return fp32(rng, special=0, spread=spread) & 0x7FFFFFFF


def widen(v):
    return fp.bf16_to_fp32(v)


def dropout(path, count, rng):
    rates = [0, 1, 0x1000, 0x8000, 0xC000, 0xFFFF]
    with open(path, "w") as out:
        for index in range(count):
            backward = rng.random() < 0.4
            a, b, c, gamma = (bf16(rng) for _ in range(4))
            if index % 97 == 0:
                # large products and sums that overflow or cancel
                a = (a & 0x8000) | 0x7F00 | rng.getrandbits(7)
                b = a ^ 0x8000
            keep = rng.getrandbits(1)
            if rng.random() < 0.8:
                scale = lnu_model.derive(64, rng.choice(rates) if rng.random() < 0.5 else rng.getrandbits(16))["scale"]
            else:
                scale = fp32(rng, special=0.2)
            if backward:
                h = widen(c)
                g = fp.fmul(widen(a), widen(gamma))
            else:
                h = lnu_model.dropout_add(widen(a), widen(b), keep, scale)
                g = 0
            out.write("%d %04x %04x %04x %04x %d %08x %08x %08x\n" % (backward, a, b, c, gamma, keep, scale, h, g))
    print("gen_lane: %d dropout vectors in %s" % (count, path))


def normalize(path, count, rng):
    sets = []
    for _ in range(2):
        sets.append({
            "mean": fp32(rng, special=0.0, spread=3),
            "rstd": positive(rng),
            "gmean": fp32(rng, special=0.0, spread=3),
            "grad_term": fp32(rng, special=0.0, spread=3),
            "scale": lnu_model.derive(64, rng.getrandbits(16))["scale"],
        })
    if rng.random() < 0.5:
        sets[1]["rstd"] = rng.choice([0x7F800000, 0x7F7FFFFF, 0x00800000])
    with open(path, "w") as out:
        out.write(" ".join("%08x %08x" % (sets[0][name], sets[1][name]) for name in ("mean", "rstd", "gmean", "grad_term", "scale")) + "\n")
        for _ in range(count):
            backward = rng.random() < 0.5
            row = rng.getrandbits(1)
            constants = sets[row]
            dy, gr, gamma, beta, h_narrow = (bf16(rng) for _ in range(5))
            keep = rng.getrandbits(1)
            if backward:
                h = widen(h_narrow)
                g = fp.fmul(widen(dy), widen(gamma))
                dh, dx = lnu_model.gradient(h, g, widen(gr), keep, constants["mean"], constants["rstd"], constants["gmean"], constants["grad_term"], constants["scale"])
                norm = fp.fp32_to_bf16(dx)
                res = fp.fp32_to_bf16(dh)
            else:
                h = fp32(rng, spread=5)
                y = lnu_model.normalize(h, constants["mean"], constants["rstd"], widen(gamma), widen(beta))
                norm = fp.fp32_to_bf16(y)
                res = fp.fp32_to_bf16(h)
            out.write("%d %d %08x %04x %04x %04x %04x %d %04x %04x\n" % (backward, row, h, dy, gr, gamma, beta, keep, norm, res))
    print("gen_lane: %d normalize vectors in %s" % (count, path))


def welford(path, expected_path, rng):
    widths = [8, 64, 1024, 8, 8, 64, 8, 1024, 64, 8, 8, 8]
    cycles = 0
    rows = 0
    with open(path, "w") as out, open(expected_path, "w") as expected:
        for width in widths:
            for backward in (0, 1):
                gaps = rng.random() < 0.5
                special = 0.002 if rng.random() < 0.3 else 0.0
                center = rng.randrange(100, 150)
                h_values = []
                g_values = []
                for _ in range(width):
                    if backward:
                        h_values.append(widen(bf16(rng, special=special, spread=4)))
                    else:
                        h_values.append(fp32(rng, special=special, spread=4, center=center))
                    # g is dy * gamma, a product of two BF16 values, as the lane forms it
                    g_values.append(fp.fmul(widen(bf16(rng, special=special, spread=4)), widen(bf16(rng, special=special, spread=4))))
                accumulators, _ = lnu_model.welford_lane(h_values, g_values if backward else None)
                for index in range(width):
                    while gaps and rng.random() < 0.3:
                        out.write("0 0 0 %d %08x %08x\n" % (backward, rng.getrandbits(32), rng.getrandbits(32)))
                        cycles += 1
                    out.write("1 %d %d %d %08x %08x\n" % (index == 0, index == width - 1, backward, h_values[index], g_values[index]))
                    cycles += 1
                words = []
                for name in ("mean", "m2", "gmean", "comoment"):
                    words += [state.get(name, 0) for state in accumulators]
                expected.write("%d %d %s\n" % (backward, width, " ".join("%08x" % word for word in words)))
                rows += 1
                # Rows follow each other at once or after an idle stretch
                if rng.random() < 0.5:
                    for _ in range(rng.randrange(1, 20)):
                        out.write("0 0 0 0 %08x %08x\n" % (rng.getrandbits(32), rng.getrandbits(32)))
                        cycles += 1
        for _ in range(20):
            out.write("0 0 0 0 00000000 00000000\n")
            cycles += 1
    print("gen_lane: %d Welford rows over %d cycles in %s" % (rows, cycles, path))


def main():
    kind = sys.argv[1]
    folder = sys.argv[2]
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rng = random.Random(seed)
    if kind == "dropout":
        dropout(os.path.join(folder, "dropout.txt"), 20000, rng)
    elif kind == "normalize":
        normalize(os.path.join(folder, "normalize_%d.txt" % seed), 20000, rng)
    elif kind == "welford":
        welford(os.path.join(folder, "welford_in.txt"), os.path.join(folder, "welford_out.txt"), rng)
    else:
        raise SystemExit("unknown kind %s" % kind)


if __name__ == "__main__":
    main()
