# ----------------------------------------------------------------------------
# numerics.py
# Rounding, widths and coefficient tables
# ----------------------------------------------------------------------------

import math

# A double within this distance of a half is treated as a tie, because its
# rounding would then depend on how the library evaluates cos and sin.
TIE_MARGIN = 1e-6


class WidthError(ArithmeticError):
    pass


def rhe(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def divide_rhe(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    twice = 2 * remainder
    if twice > denominator or (twice == denominator and quotient & 1):
        quotient += 1
    return quotient


def round_coefficient(value):
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < TIE_MARGIN:
        raise ValueError(f"coefficient {value!r} lies on a rounding tie")
    return int(round(value))


def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def unsigned_fits(value, bits):
    return 0 <= value < (1 << bits)


def require_signed(value, bits, what):
    if not signed_fits(value, bits):
        raise WidthError(f"{what} {value} leaves {bits} signed bits")
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# ----------------------------------------------------------------------------
# Coefficient tables
# ----------------------------------------------------------------------------

def hann_table():
    return [round_coefficient(16384 * (1 - math.cos(2 * math.pi * n / 16))) for n in range(16)]


def twiddle_table():
    table = []
    for k in range(8):
        angle = 2 * math.pi * k / 16
        table.append((round_coefficient(16384 * math.cos(angle)), round_coefficient(-16384 * math.sin(angle))))
    return table


def lag_table():
    table = []
    for k in range(16):
        angle = 2 * math.pi * k / 16
        table.append((round_coefficient(16384 * math.cos(angle)), round_coefficient(16384 * math.sin(angle))))
    return table


def recip_table():
    table = [0]
    for n in range(1, 129):
        exact = divide_rhe(1 << 24, n)
        if exact != round_coefficient((1 << 24) / n):
            raise ValueError(f"recip[{n}] differs between double and exact evaluation")
        table.append(exact)
    return table


HANN = hann_table()
TWIDDLE = twiddle_table()
LAG = lag_table()
RECIP = recip_table()
