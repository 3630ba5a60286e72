# Fixed-point arithmetic

from fractions import Fraction
import math

CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def magnitude(real, imag):
    big, small = abs(real), abs(imag)
    if small > big:
        big, small = small, big
    return big + (small >> 1)


def solve(g, h_real, h_imag, y0, y1):
    """Amplitudes (a0, a1) of one tap pair from stored values y0, y1."""
    y0_real, y0_imag = y0
    y1_real, y1_imag = y1
    half = 1 << 15

    def amp(value):
        return saturate((value + half) >> 16, 8)

    a0 = (amp(g * y0_real + h_real * y1_real + h_imag * y1_imag),
          amp(g * y0_imag + h_real * y1_imag - h_imag * y1_real))
    a1 = (amp(g * y1_real + h_real * y0_real - h_imag * y0_imag),
          amp(g * y1_imag + h_real * y0_imag + h_imag * y0_real))
    return a0, a1


def round_half_away(value):
    value = Fraction(value)
    magnitude_rounded = math.floor(abs(value) + Fraction(1, 2))
    return magnitude_rounded if value >= 0 else -magnitude_rounded


def solve_coefficients(chips):
    """G, H real, H imaginary of a 32-chip code given as (I, Q) pairs."""
    energy = sum(i * i + q * q for i, q in chips)
    lag_real = sum(chips[k + 1][0] * chips[k][0] + chips[k + 1][1] * chips[k][1] for k in range(31))
    lag_imag = sum(chips[k + 1][1] * chips[k][0] - chips[k + 1][0] * chips[k][1] for k in range(31))
    determinant = energy * energy - lag_real * lag_real - lag_imag * lag_imag
    scale = 1 << 22
    g = round_half_away(Fraction(scale * energy, determinant))
    h_real = round_half_away(Fraction(-scale * lag_real, determinant))
    h_imag = round_half_away(Fraction(-scale * lag_imag, determinant))
    return g, h_real, h_imag


def fraction_of_peak(before, peak, after):
    numerator = before - after
    quotient = 2 * (before - 2 * peak + after)
    if quotient == 0 or numerator == 0:
        return 0
    sign = 1 if (numerator > 0) == (quotient > 0) else -1
    return sign * min((abs(numerator) * 256) // abs(quotient), 128)


def cordic_phase(x0, y0):
    if x0 < 0:
        x, y, angle = -x0, -y0, 32768
    else:
        x, y, angle = x0, y0, 0
    for step, table_angle in enumerate(CORDIC_TABLE):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + table_angle
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - table_angle
        x, y = wrap(x, 24), wrap(y, 24)
    return angle % 65536


def element_phase(element, reference):
    """Phase of element k against element 0 from stored values."""
    real = element[0] * reference[0] + element[1] * reference[1]
    imag = element[1] * reference[0] - element[0] * reference[1]
    return cordic_phase(real >> 8, imag >> 8)
