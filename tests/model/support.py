"""Shared helpers for the reference model tests."""

import sys
from fractions import Fraction
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
if str(REPO) not in sys.path:
    sys.path.insert(0, str(REPO))

BUILD = REPO / "build" / "model"


def progress(message):
    sys.stderr.write("    %s\n" % message)
    sys.stderr.flush()


def nearest_fp32(value):
    """Independent FP32 rounding of an exact rational under the unit's rules.

    Returns the bit pattern. Uses Fraction.__round__, which rounds half to
    even exactly.
    """
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)

    # Find e with 2**e <= magnitude < 2**(e + 1)
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** e > magnitude:
        e -= 1
    significand = round(magnitude / Fraction(2) ** (e - 23))
    if significand == 1 << 24:
        significand >>= 1
        e += 1

    if e > 127:
        return sign | 0x7F800000
    if e < -126:
        return sign
    return sign | ((e + 127) << 23) | (significand & 0x7FFFFF)


def ulp_distance(bits, exact):
    """Distance from FP32 bits to an exact positive value in ulps of bits."""
    from model import fp
    exponent = (bits >> 23) & 0xFF
    ulp = Fraction(2) ** (exponent - 150)
    return abs(fp.to_fraction(bits) - Fraction(exact)) / ulp
