"""Dropout mask hash of the unit."""

MASK32 = 0xFFFFFFFF
STEP_KEY = 0x6C6E7531
SEED_KEY = 0x9E3779B9
ROUNDS = 4


def _rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def hash16(seed, step, token, element_index):
    seed_low = seed & MASK32
    seed_high = (seed >> 32) & MASK32

    # Load the four words
    v0 = (token & MASK32) ^ seed_low
    v1 = (element_index & MASK32) ^ seed_high
    v2 = (step & MASK32) ^ STEP_KEY
    v3 = seed_low ^ seed_high ^ SEED_KEY

    # Add-rotate-xor rounds
    for _ in range(ROUNDS):
        v0 = (v0 + v1) & MASK32
        v1 = _rotl(v1, 5)
        v1 ^= v0
        v0 = _rotl(v0, 16)

        v2 = (v2 + v3) & MASK32
        v3 = _rotl(v3, 8)
        v3 ^= v2

        v0 = (v0 + v3) & MASK32
        v3 = _rotl(v3, 7)
        v3 ^= v0

        v2 = (v2 + v1) & MASK32
        v1 = _rotl(v1, 13)
        v1 ^= v2
        v2 = _rotl(v2, 16)

    return (v0 ^ v1 ^ v2 ^ v3) & 0xFFFF


def keep(seed, step, token, element_index, rate):
    """True when the element survives dropout at this rate."""
    return hash16(seed, step, token, element_index) >= rate


def keep_row(seed, step, token, width, rate):
    return [keep(seed, step, token, element, rate) for element in range(width)]
