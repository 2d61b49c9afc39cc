# ============================================================================
# reciprocal.py : pivot reciprocal reference, bit exact
# ============================================================================

SEED_INDEX_BITS = 8
SEED_ENTRIES = 1 << SEED_INDEX_BITS


def seed(index):
    divisor = (1 << 15) + 128 * index + 64
    return ((1 << 32) + divisor) // (2 * divisor)


def normalize(value):
    shift = 16 - value.bit_length()
    if shift >= 0:
        return value << shift
    return value >> -shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def newton_raphson(x):
    y0 = seed((x >> 7) & 0xFF)
    product = x * y0
    t1 = product >> 15
    t2 = (1 << 17) - t1
    return (y0 * t2 + (1 << 15)) >> 16


def reciprocal(m, e, sigma):
    if not -(1 << 16) <= m < (1 << 16):
        raise ValueError(f"pivot mantissa {m} is not a 17-bit signed value")
    if not -128 <= e < 128:
        raise ValueError(f"pivot exponent {e} is not an 8-bit signed value")
    if not 0 <= sigma < (1 << 32):
        raise ValueError(f"sigma {sigma} is not a 32-bit unsigned value")

    # Thresholds as (E, X) pairs
    one_lsb = (e + 1, 1 << 15)
    threshold = one_lsb
    if sigma:
        sigma_trunc = (sigma.bit_length() - 16, normalize(sigma))
        threshold = max(threshold, sigma_trunc)

    # Clamp
    clamped = True
    if m > 0:
        pivot = (e + m.bit_length(), normalize(m))
        clamped = pivot < threshold
    exponent, x = threshold if clamped else pivot

    # Seed, Newton-Raphson and round
    y1 = newton_raphson(x)
    if y1 >= 1 << 16:
        mantissa = y1 >> 1
        result_exponent = 2 - exponent - 16
    else:
        mantissa = y1
        result_exponent = 1 - exponent - 16

    # The exponent port is 8 bits wide and wraps like the RTL.
    return mantissa, to_signed(result_exponent, 8), clamped
