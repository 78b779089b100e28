"""Rate error of the lane's fixed-point path against double precision, over random channels.

Run from the repository root: python3 -m model.accuracy [--groups N] [--seed S]
"""

import argparse
import math

import numpy as np

from model import lane, rate, store

SNR_DB = (0, 10, 20, 30, 40)
FULL_SCALE = 2 ** 13


def user_channel(rng, power_db, dependent=False, weak_stream_db=None):
    """32 chest_ beats of one user, Rayleigh, average power FULL_SCALE^2 * 10^(power_db / 10) per entry."""
    scale = FULL_SCALE * 10 ** (power_db / 20) * math.sqrt(0.5)
    h = (rng.standard_normal((2, 64)) + 1j * rng.standard_normal((2, 64))) * scale
    if dependent:
        h[1] = 1j * h[0]
    if weak_stream_db is not None:
        h[1] *= 10 ** (weak_stream_db / 20)
    beats = []
    for s in range(2):
        for b in range(16):
            beats.append([(int(np.clip(round(h[s, 4 * b + k].real), -32768, 32767)),
                           int(np.clip(round(h[s, 4 * b + k].imag), -32768, 32767))) for k in range(4)])
    return beats


def reference_rate(gram, shift, rho):
    scale = 2.0 ** (6 - 2 * shift)
    g00, g11, g01r, g01i = (value * scale for value in gram)
    t = g00 + g11
    d = max(g00 * g11 - g01r * g01r - g01i * g01i, 0.0)
    return math.log2(1 + rho * t + rho * rho * d)


def group_case(rng, case):
    """Channels of the four users and which of them are copies of another."""
    if case == "rayleigh":
        channels = [user_channel(rng, 0) for _ in range(4)]
    elif case.startswith("spread"):
        spread = float(case[6:])
        channels = [user_channel(rng, -spread * u / 3) for u in range(4)]
    elif case == "repeated":
        first = user_channel(rng, 0)
        channels = [first, first, user_channel(rng, -5), user_channel(rng, -10)]
    elif case == "dependent":
        channels = [user_channel(rng, 0), user_channel(rng, -3, dependent=True),
                    user_channel(rng, -6), user_channel(rng, -9, dependent=True)]
    elif case == "weak":
        channels = [user_channel(rng, 0, weak_stream_db=-30), user_channel(rng, 0),
                    user_channel(rng, 0, weak_stream_db=-20), user_channel(rng, 0)]
    else:
        raise ValueError(case)
    repeated = [channels.count(c) > 1 for c in channels]
    dependent = [case == "dependent" and u % 2 == 1 for u in range(4)]
    return channels, repeated, dependent


def measure(groups, seed):
    rng = np.random.default_rng(seed)
    cases = ("rayleigh", "spread10", "spread20", "spread30", "repeated", "dependent", "weak")
    rows = [(case, False) for case in cases] + [("dependent", True)]
    print("%-13s %8s %8s %8s" % ("case", "t rel", "d/t^2", "users"), end="")
    for snr in SNR_DB:
        print(" %9s" % ("%d dB" % snr), end="")
    print()
    worst_all = 0.0
    worst_full = 0.0
    for case, own in rows:
        t_error = d_error = 0.0
        rate_error = [0.0] * len(SNR_DB)
        count = 0
        for _ in range(groups):
            channels, repeated, dependent = group_case(rng, case)
            beats = store.group_beats([0, 1, 2, 3], channels)
            shifts = [store.user_shift(c) for c in channels]
            fixed = list(reversed(lane.lane_group(beats)))
            exact = list(reversed(lane.lane_group_reference(beats)))
            power = max(np.mean([abs(complex(*s)) ** 2 for beat in c for s in beat]) for c in channels)
            for user in range(4):
                if repeated[user] or dependent[user] != own:
                    continue
                count += 1
                f, r = fixed[user], exact[user]
                t_f, t_r = f[0] + f[1], r[0] + r[1]
                d_f = f[0] * f[1] - f[2] ** 2 - f[3] ** 2
                d_r = r[0] * r[1] - r[2] ** 2 - r[3] ** 2
                t_error = max(t_error, abs(t_f - t_r) / t_r)
                d_error = max(d_error, abs(d_f - d_r) / t_r ** 2)
                for n, snr in enumerate(SNR_DB):
                    rho = 10 ** (snr / 10) / power
                    snr_reg = rate.snr_register(rho)
                    rho_reg = rate.snr_rho(snr_reg)
                    got = rate.rate_q816(f, shifts[user], snr_reg) / 65536.0
                    want = reference_rate(r, shifts[user], rho_reg)
                    rate_error[n] = max(rate_error[n], abs(got - want))
        worst_all = max(worst_all, max(rate_error))
        if not own:
            worst_full = max(worst_full, max(rate_error))
        print("%-13s %8.2e %8.2e %8d" % (case + (" own" if own else ""), t_error, d_error, count), end="")
        for value in rate_error:
            print(" %9.4f" % value, end="")
        print()
    print("worst rate error %.4f bit/s/Hz, %.4f without users whose streams are dependent" % (worst_all, worst_full))
    return worst_all


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groups", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    measure(args.groups, args.seed)


if __name__ == "__main__":
    main()
