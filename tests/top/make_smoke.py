#!/usr/bin/env python3
"""Smoke-test vectors for the top level: a parameter row and forward rows.

Each file holds one beat a line in hex, element j in bits [16j+15:16j].
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import fp  # noqa: E402
from model import lnu_model  # noqa: E402

EPSILON = 0x3727C5AC


def random_bf16(generator, scale):
    return fp.bf16_from_float(generator.gauss(0.0, scale))


def beats(values):
    lines = []
    for start in range(0, len(values), 16):
        word = 0
        for index, value in enumerate(values[start:start + 16]):
            word |= value << (16 * index)
        lines.append("%064x" % word)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=64)
    parser.add_argument("--rows", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate", type=lambda text: int(text, 0), default=None)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    width = arguments.width
    config = {
        "mode": lnu_model.MODE_FORWARD,
        "width": width,
        "rate": generator.choice([0, 0x1000, 0x4000]) if arguments.rate is None else arguments.rate,
        "seed": generator.getrandbits(64),
        "step": generator.getrandbits(32),
        "epsilon": EPSILON,
    }
    gamma = [random_bf16(generator, 1.0) for _ in range(width)]
    beta = [random_bf16(generator, 0.5) for _ in range(width)]

    # Parameter row: gamma then beta, flagged on its first beat
    act = beats(gamma + beta)
    act_flags = []
    for index in range(len(act)):
        act_flags.append("%d %d 00000000" % (index == 0, index == len(act) - 1))
    res = []
    norm_out = []
    res_out = []

    # Forward rows
    for row in range(arguments.rows):
        token = generator.getrandbits(32)
        x = [random_bf16(generator, 2.0) for _ in range(width)]
        r = [random_bf16(generator, 1.0) for _ in range(width)]
        result = lnu_model.forward_row(config, token, x, r, gamma, beta)
        row_beats = beats(x)
        for index, line in enumerate(row_beats):
            last = int(index == len(row_beats) - 1)
            act.append(line)
            act_flags.append("0 %d %08x" % (last, token))
        res += beats(r)
        norm_out += beats(result["norm"])
        res_out += beats(result["res"])

    os.makedirs(arguments.folder, exist_ok=True)
    with open(os.path.join(arguments.folder, "config.txt"), "w") as handle:
        handle.write("%d %d %08x %08x %08x %08x %d\n" % (width, config["rate"], config["seed"] & 0xFFFFFFFF, config["seed"] >> 32, config["step"], EPSILON, arguments.rows))
    with open(os.path.join(arguments.folder, "act.txt"), "w") as handle:
        for flags, line in zip(act_flags, act):
            handle.write("%s %s\n" % (flags, line))
    for name, lines in (("res.txt", res), ("norm_out.txt", norm_out), ("res_out.txt", res_out)):
        with open(os.path.join(arguments.folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("make_smoke: W=%d, %d rows, rate 0x%04x, %d output beats" % (width, arguments.rows, config["rate"], len(norm_out)))


if __name__ == "__main__":
    main()
