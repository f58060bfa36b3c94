#!/usr/bin/env python3
"""Vectors for the lane merge, row statistics, configuration and halving units."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fp  # noqa: E402
from model import lnu_model  # noqa: E402

WIDTHS = list(range(64, 8193, 64))

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x00800000, 0x80800000, 0x00800001,
    0x00FFFFFF, 0x01000000, 0x3F800000, 0xBF800000, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0x33800000, 0x5F800000,
]

# Near the bottom of the range, where halving flushes to zero
TINY = [
    0x00000000, 0x80000000, 0x00800000, 0x80800000, 0x00C00000,
    0x00FFFFFF, 0x80FFFFFF, 0x01000000, 0x01800000,
]


def progress(message):
    sys.stderr.write("make_vectors: %s\n" % message)
    sys.stderr.flush()


def random_value(rng, low=100, high=156, negative=True):
    exponent = rng.randrange(low, high)
    sign = rng.getrandbits(1) if negative else 0
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def wild_value(rng):
    kind = rng.random()
    if kind < 0.15:
        return rng.choice(SPECIAL)
    if kind < 0.5:
        return random_value(rng, 0, 256)
    return random_value(rng)


def row_values(rng, count):
    """Values with a random offset and spread, as a row of h or g."""
    offset = rng.choice([0.0, rng.uniform(-4, 4), rng.uniform(-1000, 1000)])
    spread = 10.0 ** rng.uniform(-4, 3)
    return [fp.from_float(offset + spread * rng.gauss(0, 1)) for _ in range(count)]


def tiny_value(rng):
    return rng.choice(TINY) if rng.random() < 0.7 else random_value(rng, 1, 4)


def random_state(rng, gradient, kind):
    """A merge state of plain, wild or tiny values."""
    pick = {"plain": random_value, "wild": wild_value, "tiny": tiny_value}[kind]
    m2 = random_value(rng, negative=False) if kind == "plain" else pick(rng)
    state = {"count": 1, "mean": pick(rng), "m2": m2}
    if gradient:
        state["gmean"] = pick(rng)
        state["comoment"] = pick(rng)
    return state


def words(*values):
    return " ".join("%08X" % (value & 0xFFFFFFFF) for value in values)


# Lane merge: backward, W/64, W/32, four accumulators, expected results

def lane_merge_line(backward, width, accumulators, merged):
    half_count = fp.int_to_fp32(width // 64)
    count = fp.int_to_fp32(width // 32)
    fields = [backward, half_count, count]
    for key in ("mean", "m2", "gmean", "comoment"):
        fields += [state.get(key, 0) for state in accumulators]
    fields += [merged["mean"], merged["m2"], merged.get("gmean", 0), merged.get("comoment", 0)]
    return words(*fields)


def lane_merge_vectors(rng, rows, randoms):
    lines = []

    # Accumulators of real lanes through the Welford model
    for index in range(rows):
        width = rng.choice(WIDTHS[:16]) if index % 4 else rng.choice(WIDTHS)
        backward = index % 2
        h = row_values(rng, width // 8)
        g = row_values(rng, width // 8) if backward else None
        accumulators, merged = lnu_model.welford_lane(h, g)
        lines.append(lane_merge_line(backward, width, accumulators, merged))

    # Random and special states, merged as the lane does
    for index in range(randoms):
        width = rng.choice(WIDTHS)
        backward = 1 if index % 3 else 0
        kind = ["plain", "wild", "plain", "tiny"][index % 4]
        accumulators = [random_state(rng, backward, kind) for _ in range(4)]
        half_count = fp.int_to_fp32(width // 64)
        count = fp.int_to_fp32(width // 32)
        low = lnu_model.merge(accumulators[0], accumulators[1], half_count)
        high = lnu_model.merge(accumulators[2], accumulators[3], half_count)
        merged = lnu_model.merge(low, high, count)
        lines.append(lane_merge_line(backward, width, accumulators, merged))
    return lines


# Row statistics: backward, merge halves, invW, eps, eight lanes, expected results

def row_stats_line(backward, derived, epsilon, lane_stats, result):
    fields = [backward] + list(derived["merge_half"]) + [derived["inv_width"], epsilon]
    for key in ("mean", "m2", "gmean", "comoment"):
        fields += [state.get(key, 0) for state in lane_stats]
    fields += [result["mean"], result["rstd"], result.get("gmean") or 0, result.get("grad_term") or 0]
    return words(*fields)


def row_constants(lane_stats, derived, epsilon):
    row = lnu_model.reduce_lanes(lane_stats, derived["merge_half"])[-1][0]
    inv_width = derived["inv_width"]
    var = fp.fmul(row["m2"], inv_width)
    rstd = fp.rsqrt(fp.fadd(var, epsilon))
    result = {"mean": row["mean"], "rstd": rstd}
    if "gmean" in row:
        result["gmean"] = row["gmean"]
        result["grad_term"] = fp.fmul(fp.fmul(row["comoment"], inv_width), rstd)
    return result


def random_epsilon(rng):
    kind = rng.random()
    if kind < 0.5:
        return fp.from_float(10.0 ** rng.uniform(-12, -2))
    if kind < 0.7:
        return 0x3727C5AC
    if kind < 0.85:
        return random_value(rng, 1, 255, negative=False)
    return rng.choice(SPECIAL)


def row_stats_vectors(rng, rows, randoms):
    lines = []

    # Real rows through the model's own statistics path
    for index in range(rows):
        width = rng.choice(WIDTHS[:8]) if index % 5 else rng.choice(WIDTHS)
        backward = index % 2
        epsilon = random_epsilon(rng) if index % 3 == 0 else 0x3727C5AC
        derived = lnu_model.derive(width, rng.getrandbits(16))
        h = row_values(rng, width)
        g = row_values(rng, width) if backward else None
        result = lnu_model._row_statistics({"epsilon": epsilon}, derived, h, g)
        lines.append(row_stats_line(backward, derived, epsilon, result["lane_stats"], result))

    # Random and special lane states
    for index in range(randoms):
        width = rng.choice(WIDTHS)
        backward = 1 if index % 3 else 0
        derived = lnu_model.derive(width, rng.getrandbits(16))
        epsilon = random_epsilon(rng)
        kind = index % 6
        if kind == 4:
            lane_stats = [random_state(rng, True, "tiny") for _ in range(8)]
        elif kind == 5:
            # Arbitrary constants, including negative ones
            lane_stats = [random_state(rng, True, "plain") for _ in range(8)]
            if rng.random() < 0.5:
                for state in lane_stats:
                    state["m2"] = rng.choice([0, 0x80000000])
                    state["mean"] = lane_stats[0]["mean"]
            derived = dict(derived)
            derived["merge_half"] = [wild_value(rng) for _ in range(3)]
            derived["inv_width"] = rng.choice([wild_value(rng), 0xBF800000, 0x80000000])
            epsilon = rng.choice([0, 0x80000000, epsilon])
        elif kind == 3:
            # Zero or tiny variance, so that epsilon decides the radicand
            base = random_value(rng)
            lane_stats = [{"count": 1, "mean": base, "m2": rng.choice([0, 0x80000000, random_value(rng, 1, 40, False)]),
                           "gmean": random_value(rng), "comoment": random_value(rng)} for _ in range(8)]
            epsilon = rng.choice([0, 0x80000000, 0xBF800000, 0x7F800000, 0x7FC00000, epsilon,
                                  random_value(rng, 1, 255, False)])
        else:
            lane_stats = [random_state(rng, True, "wild" if kind == 1 else "plain") for _ in range(8)]
            if kind == 2:
                # Spread the variance over the whole exponent range
                scale = rng.randrange(1, 254)
                for state in lane_stats:
                    state["m2"] = (scale << 23) | rng.getrandbits(23)
        if not backward:
            for state in lane_stats:
                del state["gmean"]
                del state["comoment"]
        result = row_constants(lane_stats, derived, epsilon)
        lines.append(row_stats_line(backward, derived, epsilon, lane_stats, result))
    return lines


# Halving: value, expected fmul(value, 0.5)

def half_vectors(rng):
    lines = []
    for exponent in range(256):
        for sign in (0, 1):
            for fraction in (0, 1, 0x400000, 0x7FFFFF, rng.getrandbits(23), rng.getrandbits(23)):
                value = (sign << 31) | (exponent << 23) | fraction
                lines.append(words(value, fp.fmul(value, fp.FP32_HALF)))
    return lines


# Configuration: W, rate, expected results

def config_vectors(rng):
    lines = []
    for width in WIDTHS:
        rates = [0, 1, 2, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF] + [rng.getrandbits(16) for _ in range(3)]
        for rate in rates:
            derived = lnu_model.derive(width, rate)
            lines.append(words(width, rate, derived["inv_width"], derived["scale"], derived["half_count"],
                               derived["count"], *derived["merge_half"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    rng = random.Random(arguments.seed)

    sets = [
        ("lane_merge", lambda: lane_merge_vectors(rng, 120, 480)),
        ("row_stats", lambda: row_stats_vectors(rng, 60, 600)),
        ("config_derive", lambda: config_vectors(rng)),
        ("seq_half", lambda: half_vectors(rng)),
    ]
    for name, build in sets:
        progress("building %s vectors" % name)
        lines = build()
        path = os.path.join(arguments.output, name + ".txt")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        progress("wrote %d %s vectors to %s" % (len(lines), name, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
