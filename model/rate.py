"""Bit-exact model of the rate unit: user rates from 2x2 Grams and result frames."""

MASK32 = (1 << 32) - 1
INVALID = 0xFFFFFF
SUM_LIMIT = 0xFFFFFE

# SNR register: rho = mantissa * 2^(SNR_OFFSET - exponent)
SNR_OFFSET = 8
SNR_RESET = 0x7F20

# log2 table: 128 segments on [1, 2), values in units of 2^-20
TABLE_BITS = 7
TABLE_FRACTION = 20
TABLE_OFFSET = 6


def _table():
    import math
    size = 1 << TABLE_BITS
    scale = 1 << TABLE_FRACTION
    return [int(math.floor(scale * math.log2(1 + i / size) + 0.5)) + TABLE_OFFSET
            for i in range(size + 1)]


LOG2_TABLE = _table()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def snr_fields(snr_reg):
    return (snr_reg >> 10) & 0x3F, snr_reg & 0x3FF


def snr_rho(snr_reg):
    exponent, mantissa = snr_fields(snr_reg)
    return mantissa * 2.0 ** (SNR_OFFSET - exponent)


def snr_register(rho):
    """Nearest register value for rho, with the mantissa in [512, 1023]."""
    import math
    if rho <= 0:
        return 0
    exponent = SNR_OFFSET + 9 - math.floor(math.log2(rho))
    mantissa = int(round(rho * 2.0 ** (exponent - SNR_OFFSET)))
    if mantissa == 1024:
        mantissa = 512
        exponent -= 1
    if not 0 <= exponent <= 63:
        raise ValueError("rho out of range")
    return (exponent << 10) | mantissa


def normalize(value):
    """Float of a non-negative integer: (x, e) with value ~ x * 2^e and x in [2^31, 2^32), truncated."""
    length = value.bit_length()
    if length <= 32:
        return value << (32 - length), length - 32
    return value >> (length - 32), length - 32


def times_mantissa(x, e, mantissa):
    product = x * mantissa
    x_new, e_new = normalize(product)
    return x_new, e + e_new


def log2_mantissa(f):
    """log2(f / 2^31) for f in [2^31, 2^32), in units of 2^-20."""
    index = (f >> 24) & 0x7F
    fraction = (f >> 8) & 0xFFFF
    low = LOG2_TABLE[index]
    step = LOG2_TABLE[index + 1] - low
    return low + ((step * fraction) >> 16)


def rate_argument(gram, shift, snr_reg):
    """Exact integer inputs of the rate: (t, d, p) with argument 1 + M t 2^p + M^2 d 2^(2p)."""
    g00 = gram[0] & MASK32
    g11 = gram[1] & MASK32
    g01_re = signed(gram[2], 32)
    g01_im = signed(gram[3], 32)
    k = signed(shift, 5)
    exponent, mantissa = snr_fields(snr_reg)
    t = g00 + g11
    d = g00 * g11 - g01_re * g01_re - g01_im * g01_im
    d = max(d, 0)
    p = SNR_OFFSET + 6 - exponent - 2 * k
    return t, d, p, mantissa


def rate_q816(gram, shift, snr_reg):
    """log2(1 + rho t + rho^2 d) of one user in unsigned Q8.16.

    gram is (g00, g11, g01_re, g01_im) in operand units squared, shift the user's k_u.
    """
    t, d, p, mantissa = rate_argument(gram, shift, snr_reg)

    # terms as (x, e): 1 + a + b
    terms = [(1 << 31, -31)]
    if mantissa and t:
        x, e = normalize(t)
        x, e = times_mantissa(x, e, mantissa)
        terms.append((x, e + p))
    if mantissa and d:
        x, e = normalize(d)
        x, e = times_mantissa(x, e, mantissa)
        x, e = times_mantissa(x, e, mantissa)
        terms.append((x, e + 2 * p))

    # aligned sum
    top = max(e for _, e in terms)
    total = 0
    for x, e in terms:
        total += x >> (top - e)
    length = total.bit_length()
    f = total >> (length - 32)
    integer = top + length - 1

    y = log2_mantissa(f)
    return (integer << 16) + ((y + 8) >> 4)


def frame(tag, grams, shifts, dups, snr_reg, bad):
    """Five rate_data words: users 0 to 3 in candidate order, then the saturated sum."""
    tag &= 0xFF
    if bad:
        return [(tag << 24) | INVALID] * 5
    if isinstance(dups, int):
        dups = [(dups >> user) & 1 for user in range(4)]
    values = []
    for user in range(4):
        if dups[user]:
            values.append(0)
        else:
            values.append(rate_q816(grams[user], shifts[user], snr_reg))
    values.append(min(sum(values), SUM_LIMIT))
    return [(tag << 24) | value for value in values]
