"""Worst error of the rate unit's log2 against math.log2 over a sweep of Grams, shifts and SNR values."""

import argparse
import math
import random

from model import rate


def exact_rate(gram, shift, snr_reg):
    t, d, p, mantissa = rate.rate_argument(gram, shift, snr_reg)

    # log2(1 + M t 2^p + M^2 d 2^2p) from exact integers
    scale = max(0, -2 * p)
    numerator = (1 << scale) + ((mantissa * t) << (scale + p)) + ((mantissa * mantissa * d) << (scale + 2 * p))
    length = numerator.bit_length()
    head = numerator >> max(0, length - 60)
    return math.log2(head) + max(0, length - 60) - scale


def random_gram(rng):
    # columns of up to 64 complex operands, then a Gram with controlled conditioning
    level = rng.randint(0, 29)
    g00 = rng.randint(0, 1 << level)
    g11 = rng.randint(0, 1 << rng.randint(0, 29))
    limit = math.isqrt(g00 * g11)
    angle = rng.random() * 2 * math.pi
    magnitude = limit * (1 - rng.random() ** rng.choice([1, 4, 16]))
    return (g00, g11, int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=float, default=1.0, help="fail above this many Q8.16 LSBs")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    worst = 0.0
    worst_case = None
    total = 0.0
    for _ in range(args.count):
        gram = random_gram(rng)
        shift = rng.randint(-4, 11)
        snr_reg = rng.randint(0, 0xFFFF)
        value = rate.rate_q816(gram, shift, snr_reg) / 65536.0
        error = (value - exact_rate(gram, shift, snr_reg)) * 65536.0
        total += abs(error)
        if abs(error) > abs(worst):
            worst = error
            worst_case = (gram, shift, snr_reg)

    # mantissa sweep of the log2 alone
    worst_log = 0.0
    for f in range(1 << 31, 1 << 32, 4099):
        y = rate.log2_mantissa(f)
        value = (y + 8) >> 4
        error = value - 65536.0 * math.log2(f / 2 ** 31)
        worst_log = max(worst_log, abs(error))

    print(f"random cases {args.count}: worst error {worst:+.3f} LSB at {worst_case}, mean {total / args.count:.3f} LSB")
    print(f"log2 of the mantissa alone: worst {worst_log:.3f} LSB of Q8.16")
    if abs(worst) > args.limit or worst_log > args.limit:
        raise SystemExit(f"error above {args.limit} LSB")


if __name__ == "__main__":
    main()
