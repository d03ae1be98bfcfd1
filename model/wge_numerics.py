"""FP8 products, pass rounding and FP32 merges, bit-exact."""

import struct

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

PRODUCT_LSB_EXPONENT = -25
ACCUMULATOR_BITS = 56


# FP8 decode

def decode_e4m3(code):
    """Return (sign, significand, exponent, is_nan) with value = significand * 2^(exponent - 10)."""
    sign = code >> 7 & 1
    exponent_field = code >> 3 & 0xF
    mantissa = code & 0x7
    is_nan = exponent_field == 0xF and mantissa == 0x7
    significand = (8 if exponent_field else 0) | mantissa
    return sign, significand, max(exponent_field, 1), is_nan


def decode_e5m2(code):
    """Return (sign, significand, exponent, is_nan, is_infinite) with value = significand * 2^(exponent - 17)."""
    sign = code >> 7 & 1
    exponent_field = code >> 2 & 0x1F
    mantissa = code & 0x3
    is_nan = exponent_field == 0x1F and mantissa != 0
    is_infinite = exponent_field == 0x1F and mantissa == 0
    significand = (4 if exponent_field else 0) | mantissa
    return sign, significand, max(exponent_field, 1), is_nan, is_infinite


def e4m3_value(code):
    """Exact value as a float, NaN as None."""
    sign, significand, exponent, is_nan = decode_e4m3(code)
    if is_nan:
        return None
    return (-1) ** sign * significand * 2.0 ** (exponent - 10)


def e5m2_value(code):
    """Exact value as a float, NaN as None, infinities as float infinities."""
    sign, significand, exponent, is_nan, is_infinite = decode_e5m2(code)
    if is_nan:
        return None
    if is_infinite:
        return float("-inf") if sign else float("inf")
    return (-1) ** sign * significand * 2.0 ** (exponent - 17)


# Step product

NO_FLAG = 0
NAN_FLAG = 1
POSITIVE_INFINITY_FLAG = 2
NEGATIVE_INFINITY_FLAG = 4


def product(activation, gradient):
    """Exact product of an E4M3 and an E5M2 code.

    Returns (value, flags): value is the signed product in units of 2^-25 and flags
    holds the special cases. The value is 0 whenever a flag is set.
    """
    sign_a, significand_a, exponent_a, nan_a = decode_e4m3(activation)
    sign_b, significand_b, exponent_b, nan_b, infinite_b = decode_e5m2(gradient)
    sign = sign_a ^ sign_b

    if nan_a or nan_b:
        return 0, NAN_FLAG
    if infinite_b:
        if significand_a == 0:
            return 0, NAN_FLAG
        return 0, NEGATIVE_INFINITY_FLAG if sign else POSITIVE_INFINITY_FLAG

    magnitude = significand_a * significand_b << (exponent_a + exponent_b - 2)
    return (-magnitude if sign else magnitude), NO_FLAG


PRODUCT_TABLE = [[product(a, b) for b in range(256)] for a in range(256)]


# FP32 rounding

def round_shift_right(magnitude, shift):
    """Shift a nonnegative integer right, rounding to nearest, ties to even."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_to_fp32(value, exponent):
    """FP32 bits of value * 2^exponent (value a nonzero integer), RNE, overflow to infinity."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    result_exponent = max(exponent + magnitude.bit_length() - 24, -149)
    significand = round_shift_right(magnitude, result_exponent - exponent)
    if significand == 1 << 24:
        significand >>= 1
        result_exponent += 1

    # subnormal, with 2^-149 as its unit
    if significand < 1 << 23:
        return sign | significand

    biased = result_exponent + 150
    if biased >= 255:
        return sign | POSITIVE_INFINITY
    return sign | biased << 23 | (significand - (1 << 23))


# Pass accumulation

def pass_result(accumulator, flags):
    """FP32 bits of one pass from its exact sum (units of 2^-25) and its sticky flags."""
    if flags & NAN_FLAG:
        return CANONICAL_NAN
    if flags & POSITIVE_INFINITY_FLAG and flags & NEGATIVE_INFINITY_FLAG:
        return CANONICAL_NAN
    if flags & POSITIVE_INFINITY_FLAG:
        return POSITIVE_INFINITY
    if flags & NEGATIVE_INFINITY_FLAG:
        return NEGATIVE_INFINITY
    if accumulator == 0:
        return 0
    assert -(1 << (ACCUMULATOR_BITS - 1)) <= accumulator < 1 << (ACCUMULATOR_BITS - 1)
    return round_to_fp32(accumulator, PRODUCT_LSB_EXPONENT)


def pass_sum(pairs):
    """FP32 bits of the pass over (activation, gradient) code pairs."""
    accumulator = 0
    flags = NO_FLAG
    for activation, gradient in pairs:
        value, step_flags = PRODUCT_TABLE[activation][gradient]
        accumulator += value
        flags |= step_flags
    return pass_result(accumulator, flags)


# FP32 addition

def fp32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and bits & 0x007FFFFF != 0


def fp32_is_infinite(bits):
    return bits & 0x7FFFFFFF == POSITIVE_INFINITY


def fp32_to_integer(bits):
    """Signed value of a finite FP32 pattern in units of 2^-149."""
    exponent_field = bits >> 23 & 0xFF
    mantissa = bits & 0x007FFFFF
    if exponent_field == 0:
        magnitude = mantissa
    else:
        magnitude = (mantissa | 1 << 23) << (exponent_field - 1)
    return -magnitude if bits >> 31 else magnitude


def fp32_add_rne(a, b):
    """IEEE 754 binary32 addition of two bit patterns, RNE, every NaN result canonical."""
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if fp32_is_nan(a) or fp32_is_nan(b):
        return CANONICAL_NAN

    if fp32_is_infinite(a) and fp32_is_infinite(b):
        return a if a == b else CANONICAL_NAN
    if fp32_is_infinite(a):
        return a
    if fp32_is_infinite(b):
        return b

    total = fp32_to_integer(a) + fp32_to_integer(b)
    if total == 0:
        # only -0 + -0 keeps the sign under RNE
        return 0x80000000 if a == 0x80000000 and b == 0x80000000 else 0
    return round_to_fp32(total, -149)


def fp32_bits(number):
    """FP32 bits of a Python float, rounded by the host (tests only)."""
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]
