# ============================================================================
# minv_model.py : bit-exact reference of the inversion engine
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from reciprocal import reciprocal  # noqa: E402

N = 16
GUARD = 8
TERM_BITS = 36
REFERENCE_OFFSET = 32
EXPONENT_FLOOR = -128


# ============================================================================
# Integer helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class Saturation:
    def __init__(self):
        self.seen = False

    def check(self, value, bits):
        result = saturate(value, bits)
        if result != value:
            self.seen = True
        return result


def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def ceil_half(value):
    return (value + 1) >> 1


def lead(value):
    if value <= 0:
        return -1
    return value.bit_length() - 1


def align(value, shift, flag=None):
    wide = value << shift if shift >= 0 else value >> -shift
    if flag is None:
        return saturate(wide, TERM_BITS)
    return flag.check(wide, TERM_BITS)


def product(x, y, conjugate):
    xr, xi = x
    yr, yi = y
    if conjugate:
        return xr * yr + xi * yi, xr * yi - xi * yr
    return xr * yr - xi * yi, xr * yi + xi * yr


def scale_real(value, factor):
    return (saturate(round_shift(value[0] * factor, 16), 17),
            saturate(round_shift(value[1] * factor, 16), 17))


def column_round(accumulator, flag=None):
    if flag is None:
        return saturate(round_shift(accumulator, GUARD), 17)
    return flag.check(round_shift(accumulator, GUARD), 17)


# ============================================================================
# Exponent rules
# ============================================================================

def sigma_integer(sigma):
    return (sigma + (1 << 15)) >> 16


def sigma_floor(sigma):
    add = sigma_integer(sigma)
    if add == 0:
        return 0
    return add.bit_length() - 1


def regularize(gram, sigma):
    add = sigma_integer(sigma)
    full_scale = (1 << 16) - 1
    a = [[(0, 0)] * N for _ in range(N)]
    saturated = 0
    for i in range(N):
        for j in range(i, N):
            re, im = gram[i][j]
            if i == j:
                a[i][j] = (min(re + add, full_scale), 0)
                # The engine sees only the loaded value, so a diagonal that
                # lands on full scale exactly also counts once add > 2^15.
                if a[i][j][0] == full_scale and add > (1 << 15):
                    saturated += 1
            else:
                a[i][j] = (re, im)
    return a, saturated


def r_exponent(diagonal, tau):
    beta = max(1, ceil_half(lead(diagonal) + 1 - tau))
    return beta - 15


def square_normalize(value):
    q = value[0] * value[0] + value[1] * value[1]
    if q == 0:
        return 0, 0
    shift = q.bit_length() - 16
    if shift >= 0:
        return q >> shift, shift
    return q << -shift, shift


# ============================================================================
# Elimination with the lower part carrying R = L^-1
# ============================================================================

def eliminate(a, sigma, flag):
    tau = sigma_floor(sigma)
    rows = [list(a[i]) for i in range(N)]
    exp_r = [r_exponent(a[i][i][0], tau) for i in range(N)]
    recip = [None] * N
    clamp_count = 0

    for k in range(N):
        pivot = rows[k]
        mantissa, rho, clamped = reciprocal(pivot[k][0], 0, sigma)
        recip[k] = (mantissa, rho)
        clamp_count += int(clamped)
        if k == N - 1:
            break

        # Scaled pivot row
        scaled = [None] * N
        scaled_exp = [0] * N
        for j in range(N):
            if j < k:
                scaled[j] = scale_real(pivot[j], mantissa)
                scaled_exp[j] = exp_r[k] + rho + 16
            elif j == k:
                scaled[j] = (mantissa, 0)
                scaled_exp[j] = rho
            else:
                scaled[j] = scale_real(pivot[j], mantissa)
                scaled_exp[j] = rho + 16
        q_mantissa, q_exp = square_normalize(pivot[k + 1])

        new_rows = [list(r) for r in rows]
        for i in range(k + 1, N):
            multiplier = pivot[i]
            for j in list(range(0, k + 1)) + list(range(i, N)):
                if j <= k:
                    addend = rows[i][j] if j < k else (0, 0)
                    reference = exp_r[i] - GUARD
                else:
                    addend = rows[i][j]
                    reference = -GUARD
                if i == k + 1 and j == i:
                    term = product((q_mantissa, 0), (mantissa, 0), False)
                    term_exp = q_exp + rho
                else:
                    term = product(multiplier, scaled[j], True)
                    term_exp = scaled_exp[j]
                shift = term_exp - reference
                acc_re = (addend[0] << GUARD) - align(term[0], shift, flag)
                acc_im = (addend[1] << GUARD) - align(term[1], shift, flag)
                re = column_round(acc_re, flag)
                im = column_round(acc_im, flag) if j != i else 0
                new_rows[i][j] = (re, im)
        rows = new_rows

    return rows, exp_r, recip, clamp_count


# ============================================================================
# Product X = R^H D^-1 R over the lower half
# ============================================================================

def multiply(rows, exp_r, recip, sigma, flag):
    reference = -sigma_floor(sigma) - REFERENCE_OFFSET
    lower = [[None] * N for _ in range(N)]
    exp_p = [0] * N
    running_max = -1

    for x in range(N):
        # Cache T_mx for every row m at or below x
        cache = {}
        for m in range(x, N):
            mantissa, rho = recip[m]
            if m == x:
                cache[m] = ((mantissa, 0), rho)
            else:
                term = product(rows[m][x], (mantissa, 0), False)
                value = (column_round(align(term[0], -GUARD, flag), flag),
                         column_round(align(term[1], -GUARD, flag), flag))
                cache[m] = (value, exp_r[m] + rho + 16)

        for y in [x] + list(range(0, x)):
            total_re = 0
            total_im = 0
            for m in range(x, N):
                cached, cached_exp = cache[m]
                if m == y:
                    operand = (1 << 15, 0)
                    operand_exp = -15
                else:
                    operand = rows[m][y]
                    operand_exp = exp_r[m]
                term = product(cached, operand, True)
                shift = cached_exp + operand_exp - reference
                total_re += align(term[0], shift, flag)
                total_im += align(term[1], shift, flag)
            if y == x:
                diagonal_lead = lead(total_re)
                running_max = max(running_max, diagonal_lead)
                shift = max(0, ceil_half(diagonal_lead + running_max + 2) - 15)
                exp_p[x] = reference + shift
                lower[x][x] = (flag.check(round_shift(total_re, shift), 17), 0)
            else:
                shift = exp_p[x] - reference
                lower[x][y] = (flag.check(round_shift(total_re, shift), 17),
                               flag.check(round_shift(total_im, shift), 17))

    return lower, exp_p


# ============================================================================
# Output pass: row exponent from all 16 elements, 16-bit mantissas
# ============================================================================

def magnitude_exponent(value, exponent):
    magnitude = max(abs(value[0]), abs(value[1]))
    if magnitude == 0:
        return EXPONENT_FLOOR
    return magnitude.bit_length() + exponent


def output_rows(lower, exp_p):
    out_exp = [EXPONENT_FLOOR] * N
    for x in range(N):
        for y in range(x + 1):
            e = magnitude_exponent(lower[x][y], exp_p[x])
            out_exp[x] = max(out_exp[x], e)
            out_exp[y] = max(out_exp[y], e)

    result = []
    for i in range(N):
        exponent = max(-128, min(127, out_exp[i]))
        row = []
        for y in range(N):
            if y <= i:
                value = lower[i][y]
                source_exp = exp_p[i]
            else:
                value = (lower[y][i][0], -lower[y][i][1])
                source_exp = exp_p[y]
            shift = exponent - 15 - source_exp
            row.append((saturate(round_shift(value[0], shift), 16),
                        saturate(round_shift(value[1], shift), 16)))
        result.append((exponent, row))
    return result


# ============================================================================
# Whole engine
# ============================================================================

def invert(gram, sigma):
    """gram: 16x16 list of (re, im) 16-bit integers, upper triangle used.
    Returns (rows, error, clamps) with rows a list of
    (exponent, [16 x (re, im)]) and clamps the CLAMP_COUNT increments."""
    flag = Saturation()
    a, saturated_diagonals = regularize(gram, sigma)
    rows, exp_r, recip, clamped_pivots = eliminate(a, sigma, flag)
    lower, exp_p = multiply(rows, exp_r, recip, sigma, flag)
    clamps = clamped_pivots + saturated_diagonals + int(flag.seen)
    return output_rows(lower, exp_p), clamps > 0, clamps


def to_float(rows):
    return [[complex(re, im) * 2.0 ** (exponent - 15) for re, im in row]
            for exponent, row in rows]
