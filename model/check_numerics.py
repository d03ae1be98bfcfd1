"""Known values and host cross-checks for model.wge_numerics."""

import random
import sys

import numpy

from model.wge_numerics import (
    CANONICAL_NAN,
    NAN_FLAG,
    NEGATIVE_INFINITY,
    NEGATIVE_INFINITY_FLAG,
    NO_FLAG,
    POSITIVE_INFINITY,
    POSITIVE_INFINITY_FLAG,
    e4m3_value,
    e5m2_value,
    fp32_add_rne,
    fp32_bits,
    fp32_is_nan,
    pass_result,
    pass_sum,
    product,
)

# E4M3 codes
X_ONE = 0x38
X_MINUS_ONE = 0xB8
X_MAX = 0x7E
X_MIN_SUBNORMAL = 0x01
X_THREE_MIN_SUBNORMAL = 0x03
X_ZERO = 0x00
X_MINUS_ZERO = 0x80
X_NAN = 0x7F

# E5M2 codes
G_ONE = 0x3C
G_MAX = 0x7B
G_MIN_SUBNORMAL = 0x01
G_TWO_MIN_SUBNORMAL = 0x02
G_INFINITY = 0x7C
G_MINUS_INFINITY = 0xFC
G_NAN = 0x7D

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(f"{name}: got {got!r}, expected {wanted!r}")


def hex32(bits):
    return f"0x{bits:08X}"


# Decode

expect("E4M3 max", e4m3_value(X_MAX), 448.0)
expect("E4M3 min subnormal", e4m3_value(X_MIN_SUBNORMAL), 2.0 ** -9)
expect("E4M3 0x7F is NaN", e4m3_value(X_NAN), None)
expect("E4M3 0xFF is NaN", e4m3_value(0xFF), None)
expect("E4M3 0x7D is normal", e4m3_value(0x7D), 416.0)
expect("E5M2 max", e5m2_value(G_MAX), 57344.0)
expect("E5M2 min subnormal", e5m2_value(G_MIN_SUBNORMAL), 2.0 ** -16)
expect("E5M2 infinity", e5m2_value(G_INFINITY), float("inf"))
expect("E5M2 minus infinity", e5m2_value(G_MINUS_INFINITY), float("-inf"))
expect("E5M2 NaN 0x7D", e5m2_value(G_NAN), None)
expect("E5M2 NaN 0xFF", e5m2_value(0xFF), None)

# Products

expect("448 x 57344 product", product(X_MAX, G_MAX), (98 << 43, NO_FLAG))
expect("448 x 57344 pass", hex32(pass_sum([(X_MAX, G_MAX)])), "0x4BC40000")
expect("-448 x 57344 pass", hex32(pass_sum([(0xFE, G_MAX)])), "0xCBC40000")
expect("32 x 448 x 57344 pass", hex32(pass_sum([(X_MAX, G_MAX)] * 32)), "0x4E440000")
expect("smallest product", product(X_MIN_SUBNORMAL, G_MIN_SUBNORMAL), (1, NO_FLAG))
expect("smallest product pass", hex32(pass_sum([(X_MIN_SUBNORMAL, G_MIN_SUBNORMAL)])), "0x33000000")
expect("smallest negative product", product(0x81, G_MIN_SUBNORMAL), (-1, NO_FLAG))
expect("0 x inf", product(X_ZERO, G_INFINITY), (0, NAN_FLAG))
expect("-0 x inf", product(X_MINUS_ZERO, G_INFINITY), (0, NAN_FLAG))
expect("1 x inf", product(X_ONE, G_INFINITY), (0, POSITIVE_INFINITY_FLAG))
expect("-1 x inf", product(X_MINUS_ONE, G_INFINITY), (0, NEGATIVE_INFINITY_FLAG))
expect("-1 x -inf", product(X_MINUS_ONE, G_MINUS_INFINITY), (0, POSITIVE_INFINITY_FLAG))
expect("NaN x 0", product(X_NAN, 0x00), (0, NAN_FLAG))
expect("1 x NaN", product(X_ONE, G_NAN), (0, NAN_FLAG))
expect("0 x 1", product(X_ZERO, G_ONE), (0, NO_FLAG))
expect("1 x -0", product(X_ONE, 0x80), (0, NO_FLAG))

for activation in range(256):
    for gradient in range(256):
        a = e4m3_value(activation)
        b = e5m2_value(gradient)
        value, flags = product(activation, gradient)
        if a is None or b is None or (a == 0 and b in (float("inf"), float("-inf"))):
            wanted = (0, NAN_FLAG)
        elif b == float("inf") or b == float("-inf"):
            negative = (a < 0) != (b < 0)
            wanted = (0, NEGATIVE_INFINITY_FLAG if negative else POSITIVE_INFINITY_FLAG)
        else:
            wanted = (int(a * b * 2.0 ** 25), NO_FLAG)
        if (value, flags) != wanted:
            failures.append(f"product 0x{activation:02X} x 0x{gradient:02X}: got {(value, flags)}, expected {wanted}")

# Pass results and their ties

expect("empty pass", pass_sum([]), 0)
expect("1 - 1 pass is +0", pass_sum([(X_ONE, G_ONE), (X_MINUS_ONE, G_ONE)]), 0)
expect("1 + 2^-24 ties to 1.0", hex32(pass_sum([(X_ONE, G_ONE), (X_MIN_SUBNORMAL, G_TWO_MIN_SUBNORMAL)])), "0x3F800000")
expect("1 + 3 x 2^-24 ties to 1 + 2^-22", hex32(pass_sum([(X_ONE, G_ONE), (X_THREE_MIN_SUBNORMAL, G_TWO_MIN_SUBNORMAL)])), "0x3F800002")
expect("1 + 2^-25 rounds down", hex32(pass_sum([(X_ONE, G_ONE), (X_MIN_SUBNORMAL, G_MIN_SUBNORMAL)])), "0x3F800000")
expect("1 + 3 x 2^-25 rounds up", hex32(pass_sum([(X_ONE, G_ONE), (X_THREE_MIN_SUBNORMAL, G_MIN_SUBNORMAL)])), "0x3F800001")
expect("-(1 + 2^-24) ties to -1.0", hex32(pass_sum([(X_MINUS_ONE, G_ONE), (0x81, G_TWO_MIN_SUBNORMAL)])), "0xBF800000")
expect("pass NaN flag", pass_sum([(X_ONE, G_ONE), (X_ZERO, G_INFINITY)]), CANONICAL_NAN)
expect("pass +inf", pass_sum([(X_ONE, G_ONE), (X_ONE, G_INFINITY)]), POSITIVE_INFINITY)
expect("pass -inf", pass_sum([(X_ONE, G_MINUS_INFINITY), (X_MAX, G_MAX)]), NEGATIVE_INFINITY)
expect("pass +inf and -inf", pass_sum([(X_ONE, G_INFINITY), (X_MINUS_ONE, G_INFINITY)]), CANONICAL_NAN)
expect("pass NaN beats inf", pass_sum([(X_ONE, G_INFINITY), (X_NAN, G_ONE)]), CANONICAL_NAN)
expect("accumulator 2^24 + 1 units", hex32(pass_result((1 << 24) + 1, NO_FLAG)), "0x3F000000")
expect("accumulator 2^24 + 3 units", hex32(pass_result((1 << 24) + 3, NO_FLAG)), "0x3F000002")
expect("accumulator -(2^25 - 1) units ties to -1.0", hex32(pass_result(-((1 << 25) - 1), NO_FLAG)), "0xBF800000")
expect("accumulator -(2^25 - 2) units", hex32(pass_result(-((1 << 25) - 2), NO_FLAG)), "0xBF7FFFFF")
expect("accumulator 2^26 - 1 units", hex32(pass_result((1 << 26) - 1, NO_FLAG)), "0x40000000")

generator = random.Random(1)
for _ in range(20000):
    accumulator = generator.randrange(-(1 << 53), 1 << 53) >> generator.randrange(0, 53)
    if accumulator == 0:
        continue
    wanted = int(numpy.float32(accumulator * 2.0 ** -25).view(numpy.uint32))
    got = pass_result(accumulator, NO_FLAG)
    if got != wanted:
        failures.append(f"pass_result({accumulator}): got {hex32(got)}, expected {hex32(wanted)}")
        break

# FP32 addition

TWO_24 = fp32_bits(16777216.0)
ONE = fp32_bits(1.0)
MINUS_ONE = fp32_bits(-1.0)
expect("(2^24 + 1) - 1", fp32_add_rne(fp32_add_rne(TWO_24, ONE), MINUS_ONE), fp32_bits(16777215.0))
expect("(2^24 - 1) + 1", fp32_add_rne(fp32_add_rne(TWO_24, MINUS_ONE), ONE), fp32_bits(16777216.0))
expect("inf + -inf", fp32_add_rne(POSITIVE_INFINITY, NEGATIVE_INFINITY), CANONICAL_NAN)
expect("inf + inf", fp32_add_rne(POSITIVE_INFINITY, POSITIVE_INFINITY), POSITIVE_INFINITY)
expect("-inf + max", fp32_add_rne(NEGATIVE_INFINITY, 0x7F7FFFFF), NEGATIVE_INFINITY)
expect("NaN payload is canonical", fp32_add_rne(0xFFC12345, ONE), CANONICAL_NAN)
expect("1 + signalling NaN", fp32_add_rne(ONE, 0x7F800001), CANONICAL_NAN)
expect("NaN + inf", fp32_add_rne(CANONICAL_NAN, POSITIVE_INFINITY), CANONICAL_NAN)
expect("1 + -1 is +0", fp32_add_rne(ONE, MINUS_ONE), 0)
expect("-0 + +0 is +0", fp32_add_rne(0x80000000, 0), 0)
expect("-0 + -0 is -0", fp32_add_rne(0x80000000, 0x80000000), 0x80000000)
expect("+0 + x is x", fp32_add_rne(0, 0xC1234567), 0xC1234567)
expect("max + max overflows", fp32_add_rne(0x7F7FFFFF, 0x7F7FFFFF), POSITIVE_INFINITY)
expect("max + half ulp ties up to inf", fp32_add_rne(0x7F7FFFFF, 0x73000000), POSITIVE_INFINITY)
expect("max + below half ulp", fp32_add_rne(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
expect("1 + 2^-24 ties to 1", fp32_add_rne(ONE, fp32_bits(2.0 ** -24)), ONE)
expect("(1 + 2^-23) + 2^-24 ties up", fp32_add_rne(0x3F800001, fp32_bits(2.0 ** -24)), 0x3F800002)

generator = random.Random(2)
with numpy.errstate(all="ignore"):
    for index in range(200000):
        if index % 2:
            a = generator.getrandbits(32)
            exponent_gap = generator.randrange(0, 30) << 23
            b = (a & 0x80000000) ^ (generator.getrandbits(1) << 31) | max(0, (a & 0x7F800000) - exponent_gap) | generator.getrandbits(23)
        else:
            a = generator.getrandbits(32)
            b = generator.getrandbits(32)
        got = fp32_add_rne(a, b)
        host = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)[0] + numpy.array([b], dtype=numpy.uint32).view(numpy.float32)[0]
        wanted = int(numpy.array([host], dtype=numpy.float32).view(numpy.uint32)[0])
        if fp32_is_nan(wanted):
            wanted = CANONICAL_NAN
        if got != wanted:
            failures.append(f"fp32_add_rne({hex32(a)}, {hex32(b)}): got {hex32(got)}, expected {hex32(wanted)}")
            break

for failure in failures:
    print("FAIL", failure)
if failures:
    print(f"numerics: {len(failures)} failures")
    sys.exit(1)
print("numerics: all checks passed")
