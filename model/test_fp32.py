import math
import random
import sys

import numpy

import fp32

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def power(exponent, sign=0):
    return sign << 31 | (exponent + 127) << 23


def known_cases():
    f = fp32.from_float
    return [
        ("1*1+0", f(1.0), f(1.0), 0, f(1.0)),
        ("2*3+4", f(2.0), f(3.0), f(4.0), f(10.0)),
        ("tie to even down", f(1.0), f(1.0), power(-24), f(1.0)),
        ("tie to even up", f(1.0), f(1.0), 0x34400000, 0x3F800002),
        ("above tie", f(1.0), f(1.0), 0x33800001, 0x3F800001),
        ("single rounding", 0x3F800800, 0x3F7FF000, f(-1.0), 0xB3800000),
        ("exact cancellation is +0", f(1.0), f(1.0), f(-1.0), 0),
        ("negative zeros give +0", fp32.SIGN_BIT, f(1.0), fp32.SIGN_BIT, 0),
        ("negative product of zero plus -0", f(-1.0), 0, fp32.SIGN_BIT, 0),
        ("subnormal multiplicand", 0x00000001, power(100), 0, 0),
        ("subnormal addend", f(1.0), f(1.0), 0x007FFFFF, f(1.0)),
        ("subnormal times large plus one", power(120), 0x00400000, f(1.0), f(1.0)),
        ("flush below 2^-126", power(-100), power(-30), 0, 0),
        ("flush keeps +0 for negative", power(-100, 1), power(-30), 0, 0),
        ("just below 2^-126 flushed", power(-76), power(-74, 1), MIN_NORMAL, 0),
        ("rounds up to 2^-126", power(-76), power(-75, 1), MIN_NORMAL, MIN_NORMAL),
        ("tie below 2^-126 to even", power(-76) | 0x400000, power(-74, 1), MIN_NORMAL, 0),
        ("smallest normal kept", power(-63), power(-63), 0, MIN_NORMAL),
        ("overflow", power(127), f(2.0), 0, fp32.INFINITY),
        ("negative overflow", power(127, 1), f(2.0), 0, fp32.INFINITY | fp32.SIGN_BIT),
        ("tie at the top rounds to infinity", MAX_FINITE, f(1.0), power(103), fp32.INFINITY),
        ("below the top tie", MAX_FINITE, f(1.0), power(102), MAX_FINITE),
        ("large product brought back in range", power(64), power(64), power(127, 1), power(127)),
        ("tiny product lost against one", power(-100), power(-100), f(1.0), f(1.0)),
        ("nan operand", 0x7FC00001, f(1.0), f(1.0), fp32.QUIET_NAN),
        ("signalling nan addend", f(1.0), f(1.0), 0x7F800001, fp32.QUIET_NAN),
        ("negative nan", 0xFFC00000, f(1.0), f(1.0), fp32.QUIET_NAN),
        ("infinity times zero", fp32.INFINITY, 0, f(1.0), fp32.QUIET_NAN),
        ("zero times infinity plus nan", 0, fp32.INFINITY, fp32.QUIET_NAN, fp32.QUIET_NAN),
        ("infinity times subnormal", fp32.INFINITY, 0x00000010, 0, fp32.QUIET_NAN),
        ("opposite infinities", fp32.INFINITY, f(1.0), fp32.INFINITY | fp32.SIGN_BIT, fp32.QUIET_NAN),
        ("opposite infinities by sign of product", fp32.INFINITY, f(-1.0), fp32.INFINITY, fp32.QUIET_NAN),
        ("infinities of one sign", fp32.INFINITY, f(1.0), fp32.INFINITY, fp32.INFINITY),
        ("infinite product", fp32.INFINITY, f(-2.0), f(5.0), fp32.INFINITY | fp32.SIGN_BIT),
        ("infinite addend", f(3.0), f(4.0), fp32.INFINITY | fp32.SIGN_BIT, fp32.INFINITY | fp32.SIGN_BIT),
        ("negative infinities squared", fp32.INFINITY | fp32.SIGN_BIT, fp32.INFINITY | fp32.SIGN_BIT, fp32.INFINITY, fp32.INFINITY),
        ("negation of one", fp32.neg(f(1.0)), f(1.0), 0, f(-1.0)),
    ]


def random_float(rng, mantissa_bits, low, high):
    fraction = rng.getrandbits(mantissa_bits - 1) << (24 - mantissa_bits) if mantissa_bits > 1 else 0
    sign = rng.getrandbits(1)
    return sign << 31 | rng.randint(low, high) << 23 | fraction


def exact_sum(product, addend):
    total = product + addend
    virtual = total - product
    error = (product - (total - virtual)) + (addend - virtual)
    return total, error == 0


def numpy_reference(a, b, c):
    a64 = numpy.float64(fp32.to_float(a))
    b64 = numpy.float64(fp32.to_float(b))
    c64 = numpy.float64(fp32.to_float(c))
    total, exact = exact_sum(a64 * b64, c64)
    if not exact:
        return None
    if total == 0:
        return 0
    return int(numpy.array([total], dtype=numpy.float64).astype(numpy.float32).view(numpy.uint32)[0])


def main():
    passed = 0
    failed = 0

    for name, a, b, c, expected in known_cases():
        result = fp32.fma(a, b, c)
        if result == expected:
            passed += 1
        else:
            failed += 1
            print(f"FAIL {name}: fma({a:08x}, {b:08x}, {c:08x}) = {result:08x}, expected {expected:08x}")

    # numpy float64 where the sum is exact
    rng = random.Random(20240611)
    compared = 0
    mismatches = 0
    while compared < 20000:
        bits_a = rng.randint(1, 24)
        bits_b = rng.randint(1, 24)
        a = random_float(rng, bits_a, 100, 154)
        b = random_float(rng, bits_b, 100, 154)
        c = random_float(rng, rng.randint(1, 24), 70, 180)
        expected = numpy_reference(a, b, c)
        if expected is None:
            continue
        compared += 1
        result = fp32.fma(a, b, c)
        if result != expected:
            mismatches += 1
            if mismatches <= 5:
                print(f"FAIL numpy: fma({a:08x}, {b:08x}, {c:08x}) = {result:08x}, expected {expected:08x}")
    if mismatches:
        failed += 1
        print(f"FAIL numpy comparison: {mismatches} of {compared} differ")
    else:
        passed += 1

    # single products with rounding against numpy float32
    product_mismatches = 0
    for _ in range(20000):
        a = random_float(rng, 24, 64, 190)
        b = random_float(rng, 24, 64, 190)
        exact = numpy.float64(fp32.to_float(a)) * numpy.float64(fp32.to_float(b))
        if not math.isfinite(exact) or abs(exact) < 2.0 ** -126:
            continue
        expected = int(numpy.array([exact]).astype(numpy.float32).view(numpy.uint32)[0])
        if fp32.fma(a, b, 0) != expected:
            product_mismatches += 1
    if product_mismatches:
        failed += 1
        print(f"FAIL numpy products: {product_mismatches} differ")
    else:
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
