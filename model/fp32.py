"""32-bit truncating floating point of the fit, computed exactly on integers."""

import math
from fractions import Fraction

ZERO = 0
ONE = 0x3F800000
MAX_POS = 0x7FFFFFFF
MAX_NEG = 0xFFFFFFFF

_FRAC_MASK = 0x7FFFFF
_HIDDEN = 0x800000


def decode(x):
    """Return (negative, m, e) with the value (-1)^negative * m * 2^e, or None for zero."""
    biased = (x >> 23) & 0xFF
    if biased == 0:
        return None
    return bool(x >> 31), _HIDDEN | (x & _FRAC_MASK), biased - 150


def pack(negative, n, e):
    """Truncate the exact value (-1)^negative * n * 2^e (n >= 0) into the format."""
    if n == 0:
        return ZERO
    extra = n.bit_length() - 24
    if extra > 0:
        n >>= extra
    elif extra < 0:
        n <<= -extra
    e += extra
    biased = e + 150
    if biased < 1:
        return ZERO
    if biased > 255:
        return MAX_NEG if negative else MAX_POS
    return (negative << 31) | (biased << 23) | (n & _FRAC_MASK)


def _pack_signed(n, e):
    if n < 0:
        return pack(True, -n, e)
    return pack(False, n, e)


# Arithmetic

def fadd(x, y):
    dx = decode(x)
    dy = decode(y)
    if dx is None:
        return pack(*dy) if dy is not None else ZERO
    if dy is None:
        return pack(*dx)
    nx = -dx[1] if dx[0] else dx[1]
    ny = -dy[1] if dy[0] else dy[1]
    e = min(dx[2], dy[2])
    return _pack_signed((nx << (dx[2] - e)) + (ny << (dy[2] - e)), e)


def fsub(x, y):
    return fadd(x, fneg(y))


def fneg(x):
    if decode(x) is None:
        return ZERO
    return x ^ 0x80000000


def fmul(x, y):
    dx = decode(x)
    dy = decode(y)
    if dx is None or dy is None:
        return ZERO
    return pack(dx[0] != dy[0], dx[1] * dy[1], dx[2] + dy[2])


def frecip(x):
    dx = decode(x)
    if dx is None:
        return MAX_POS
    # 2^50 / m has at least 26 integer bits, so the floor loses nothing before truncation
    return pack(dx[0], (1 << 50) // dx[1], -50 - dx[2])


def fsqrt(x):
    dx = decode(x)
    if dx is None or dx[0]:
        return ZERO
    m = dx[1]
    e = dx[2]
    if e & 1:
        m <<= 1
        e -= 1
    return pack(False, math.isqrt(m << 32), e // 2 - 16)


def fscale(x, k):
    dx = decode(x)
    if dx is None:
        return ZERO
    return pack(dx[0], dx[1], dx[2] + k)


def itof(n):
    return _pack_signed(n, 0)


def ftou(x):
    """Return (value, sat): trunc(x) clamped to 0..65535, sat when it was clamped."""
    dx = decode(x)
    if dx is None:
        return 0, False
    negative, m, e = dx
    magnitude = m << e if e >= 0 else m >> -e
    if negative:
        return 0, magnitude != 0
    if magnitude > 65535:
        return 65535, True
    return magnitude, False


# Tests and debugging

def is_le_zero(x):
    return decode(x) is None or bool(x >> 31)


def is_lt_zero(x):
    return decode(x) is not None and bool(x >> 31)


def to_fraction(x):
    dx = decode(x)
    if dx is None:
        return Fraction(0)
    value = Fraction(dx[1]) * Fraction(2) ** dx[2]
    return -value if dx[0] else value


def from_fraction(value):
    """Truncate an exact rational into the format."""
    value = Fraction(value)
    if value == 0:
        return ZERO
    negative = value < 0
    value = abs(value)
    e = value.numerator.bit_length() - value.denominator.bit_length() - 30
    n = (value.numerator << max(-e, 0)) // (value.denominator << max(e, 0))
    return pack(negative, n, e)


def to_float(x):
    return float(to_fraction(x))
