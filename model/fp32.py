import struct

SIGN_BIT = 0x80000000
POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000
INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000

_FINITE = 0
_ZERO = 1
_INFINITE = 2
_NAN = 3


def from_float(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def neg(bits):
    return bits ^ SIGN_BIT


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def fraction_field(bits):
    return bits & 0x7FFFFF


def is_finite(bits):
    return exponent_field(bits) != 0xFF


def _decode(bits):
    sign = bits >> 31 & 1
    exponent = exponent_field(bits)
    fraction = fraction_field(bits)
    if exponent == 0xFF:
        if fraction:
            return _NAN, sign, 0, 0
        return _INFINITE, sign, 0, 0

    # subnormals are taken as zero
    if exponent == 0:
        return _ZERO, sign, 0, 0
    return _FINITE, sign, fraction | 0x800000, exponent - 150


def round_to_bits(sign, magnitude, exponent):
    """Round (-1)**sign * magnitude * 2**exponent once, to nearest even."""
    if magnitude == 0:
        return POSITIVE_ZERO

    # 24-bit significand, exponent unbounded
    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
        exponent += shift
    else:
        significand = magnitude << (24 - length)
        exponent -= 24 - length

    # range of the rounded value
    leading = exponent + 23
    if leading >= 128:
        return INFINITY | sign << 31
    if leading < -126:
        return POSITIVE_ZERO
    return sign << 31 | (leading + 127) << 23 | (significand & 0x7FFFFF)


def fma(a, b, c):
    """Return round(a * b + c) on FP32 bit patterns."""
    kind_a, sign_a, mant_a, exp_a = _decode(a)
    kind_b, sign_b, mant_b, exp_b = _decode(b)
    kind_c, sign_c, mant_c, exp_c = _decode(c)

    # special operands
    if _NAN in (kind_a, kind_b, kind_c):
        return QUIET_NAN
    sign_p = sign_a ^ sign_b
    if _INFINITE in (kind_a, kind_b):
        if _ZERO in (kind_a, kind_b):
            return QUIET_NAN
        if kind_c == _INFINITE and sign_c != sign_p:
            return QUIET_NAN
        return INFINITY | sign_p << 31
    if kind_c == _INFINITE:
        return INFINITY | sign_c << 31

    # exact sum on a common exponent
    if _ZERO in (kind_a, kind_b):
        product, exp_p = 0, 0
    else:
        product, exp_p = mant_a * mant_b, exp_a + exp_b
    if kind_c == _ZERO:
        mant_c, exp_c = 0, exp_p
    if product == 0:
        exp_p = exp_c
    base = min(exp_p, exp_c)
    total = (-product if sign_p else product) << (exp_p - base)
    total += (-mant_c if sign_c else mant_c) << (exp_c - base)
    if total < 0:
        return round_to_bits(1, -total, base)
    return round_to_bits(0, total, base)
