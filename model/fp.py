"""Pleiku-LNU FP32 and BF16 arithmetic.

Values are Python ints holding bit patterns. Every rounding is done on exact
integers, never on Python floats.
"""

import struct
from fractions import Fraction

FP32_QNAN = 0x7FC00000
BF16_QNAN = 0x7FC0
FP32_POS_INF = 0x7F800000
FP32_ONE = 0x3F800000
FP32_HALF = 0x3F000000
FP32_ONE_HALF = 0x3FC00000
FP32_TWO = 0x40000000

_SIGN = 0x80000000
_HIDDEN = 0x800000
_FRACTION = 0x7FFFFF


# Field access

def _is_nan(a):
    return (a & 0x7F800000) == 0x7F800000 and (a & _FRACTION) != 0


def _is_inf(a):
    return (a & 0x7FFFFFFF) == FP32_POS_INF


def _exponent(a):
    return (a >> 23) & 0xFF


# Rounding

def _round_pack(sign, magnitude, shift):
    """Round magnitude * 2**shift (magnitude > 0) to FP32 with sign."""
    width = magnitude.bit_length()

    # Round to a 24-bit significand
    if width > 24:
        drop = width - 24
        significand = magnitude >> drop
        remainder = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> 24:
            significand >>= 1
            drop += 1
        shift += drop
    else:
        significand = magnitude << (24 - width)
        shift -= 24 - width

    # Apply the exponent range
    biased = shift + 150
    if biased >= 255:
        return sign | FP32_POS_INF
    if biased <= 0:
        return sign
    return sign | (biased << 23) | (significand & _FRACTION)


def round_fraction(value):
    """Round an exact rational (Fraction or int) to FP32 bits."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = _SIGN if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # Divide to a quotient of at least 26 bits
    shift = numerator.bit_length() - denominator.bit_length() - 26
    if shift >= 0:
        quotient, remainder = divmod(numerator, denominator << shift)
    else:
        quotient, remainder = divmod(numerator << -shift, denominator)

    # Fold the remainder into a sticky bit
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return _round_pack(sign, magnitude, shift - 1)


def to_fraction(a):
    """Exact value of finite FP32 bits as a Fraction (denormals read as zero)."""
    exponent = _exponent(a)
    if exponent == 255:
        raise ValueError("not a finite value: 0x%08X" % a)
    if exponent == 0:
        return Fraction(0)
    value = Fraction(_HIDDEN | (a & _FRACTION)) * Fraction(2) ** (exponent - 150)
    return -value if a & _SIGN else value


# Add and multiply

def fadd(a, b):
    if _is_nan(a) or _is_nan(b):
        return FP32_QNAN

    # Resolve infinities
    if _is_inf(a) and _is_inf(b):
        return a if a == b else FP32_QNAN
    if _is_inf(a):
        return a
    if _is_inf(b):
        return b

    # Read denormals as zeros
    exponent_a = _exponent(a)
    exponent_b = _exponent(b)
    if exponent_a == 0 and exponent_b == 0:
        return a & b & _SIGN
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # Add exactly on the smaller exponent
    low = min(exponent_a, exponent_b)
    value_a = (_HIDDEN | (a & _FRACTION)) << (exponent_a - low)
    value_b = (_HIDDEN | (b & _FRACTION)) << (exponent_b - low)
    if a & _SIGN:
        value_a = -value_a
    if b & _SIGN:
        value_b = -value_b
    total = value_a + value_b

    if total == 0:
        return 0
    if total < 0:
        return _round_pack(_SIGN, -total, low - 150)
    return _round_pack(0, total, low - 150)


def fsub(a, b):
    return fadd(a, b ^ _SIGN)


def fmul(a, b):
    if _is_nan(a) or _is_nan(b):
        return FP32_QNAN
    sign = (a ^ b) & _SIGN
    exponent_a = _exponent(a)
    exponent_b = _exponent(b)

    # Resolve infinities, where 0 * inf is NaN
    if exponent_a == 255 or exponent_b == 255:
        if exponent_a == 0 or exponent_b == 0:
            return FP32_QNAN
        return sign | FP32_POS_INF

    # Read denormals as zeros
    if exponent_a == 0 or exponent_b == 0:
        return sign

    product = (_HIDDEN | (a & _FRACTION)) * (_HIDDEN | (b & _FRACTION))
    return _round_pack(sign, product, exponent_a + exponent_b - 300)


# Format conversion

def bf16_to_fp32(v):
    exponent = (v >> 7) & 0xFF
    if exponent == 0:
        return (v & 0x8000) << 16
    if exponent == 255 and v & 0x7F:
        return FP32_QNAN
    return (v & 0xFFFF) << 16


def fp32_to_bf16(v):
    if _is_nan(v):
        return BF16_QNAN
    upper = v >> 16
    lower = v & 0xFFFF
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
    return upper


def int_to_fp32(n):
    if not 0 <= n < (1 << 24):
        raise ValueError("integer out of range: %d" % n)
    if n == 0:
        return 0
    return _round_pack(0, n, 0)


# Exponent field shift

def scale_power_of_two(a, delta):
    """Multiply a positive normal value by 2**delta on its exponent field."""
    biased = _exponent(a) + delta
    if biased >= 255:
        return FP32_POS_INF
    if biased <= 0:
        return 0
    return (biased << 23) | (a & _FRACTION)


# Reciprocal and reciprocal root

_TABLES = None


def _tables():
    # Import late because the table generator itself uses this module
    global _TABLES
    if _TABLES is None:
        if __package__:
            from . import tables
        else:
            import tables
        _TABLES = tables
    return _TABLES


def recip(d):
    """1/d for a positive normal d: linear seed, then two Newton steps."""
    exponent = _exponent(d)
    if d & _SIGN or exponent == 0 or exponent == 255:
        raise ValueError("recip needs a positive normal value: 0x%08X" % d)
    tables = _tables()

    # Split d into m * 2**q
    q = exponent - 127
    m = (127 << 23) | (d & _FRACTION)
    segment = (d >> 19) & 0xF
    start = (127 << 23) | (segment << 19)
    f = fsub(m, start)

    # Seed, then refine twice
    y = fadd(tables.C_R[segment], fmul(tables.B_R[segment], f))
    for _ in range(2):
        y = fmul(y, fsub(FP32_TWO, fmul(m, y)))

    return scale_power_of_two(y, -q)


def rsqrt(v):
    """1/sqrt(v): linear seed over [1, 4), then two Newton steps."""
    if _is_nan(v):
        return FP32_QNAN
    exponent = _exponent(v)

    # Handle special values, where -0 counts as a zero
    if exponent == 0:
        return FP32_POS_INF
    if v & _SIGN:
        return FP32_QNAN
    if exponent == 255:
        return 0
    tables = _tables()

    # Split v into m * 2**(2q) with m in [1, 4)
    q = (exponent - 127) >> 1
    octave = (exponent - 127) - 2 * q
    m = ((127 + octave) << 23) | (v & _FRACTION)
    segment = (octave << 4) | ((v >> 19) & 0xF)
    start = ((127 + octave) << 23) | (((v >> 19) & 0xF) << 19)
    f = fsub(m, start)

    # Seed, then refine twice
    y = fadd(tables.C_S[segment], fmul(tables.B_S[segment], f))
    hm = fmul(m, FP32_HALF)
    for _ in range(2):
        y = fmul(y, fsub(FP32_ONE_HALF, fmul(hm, fmul(y, y))))

    return scale_power_of_two(y, -q)


# Float helpers for tests

def from_float(x):
    """FP32 bits of a Python float (struct rounding, for tests only)."""
    return struct.unpack("<I", struct.pack("<f", x))[0]


def to_float(a):
    return struct.unpack("<f", struct.pack("<I", a & 0xFFFFFFFF))[0]


def bf16_from_float(x):
    return fp32_to_bf16(from_float(x))


def bf16_to_float(v):
    return to_float((v & 0xFFFF) << 16)
