"""Rate error of the lane's fixed-point path against double precision, over random channels.

Run from the repository root: python3 -m model.accuracy [--groups N] [--seed S] [--kinds=...] [--forms=1,j,-1,-j]
"""

import argparse
import math

import numpy as np

from model import lane, rate, store

SNR_DB = (0, 10, 20, 30, 40)
FULL_SCALE = 2 ** 13
FORMS = ("1", "j", "-1", "-j")

# stream 1 of a dependent user as (I, Q) of stream 0 times the form's factor
FORM_MAP = {
    "1": lambda i, q: (i, q),
    "j": lambda i, q: (-q, i),
    "-1": lambda i, q: (-i, -q),
    "-j": lambda i, q: (q, -i),
}

# load columns of the dependent users' second streams (users 1 and 3), the same local columns in both copies
DEPENDENT_COLUMNS = (3, 7)


def user_channel(rng, power_db, form=None, weak_stream_db=None):
    """32 chest_ beats of one user, Rayleigh, average power FULL_SCALE^2 * 10^(power_db / 10) per entry."""
    scale = FULL_SCALE * 10 ** (power_db / 20) * math.sqrt(0.5)
    h = (rng.standard_normal((2, 64)) + 1j * rng.standard_normal((2, 64))) * scale
    if weak_stream_db is not None:
        h[1] *= 10 ** (weak_stream_db / 20)
    samples = np.stack([np.rint(h.real), np.rint(h.imag)], axis=-1)
    samples = np.clip(samples, -32768, 32767).astype(np.int64)

    # the dependent stream is made from stream 0's integers, so that it is exact in the 16-bit input
    if form is not None:
        samples[0] = np.clip(samples[0], -32767, 32767)
        samples[1] = np.stack(FORM_MAP[form](samples[0, :, 0], samples[0, :, 1]), axis=-1)

    pairs = [tuple(pair) for pair in samples.reshape(-1, 2).tolist()]
    return [pairs[4 * b:4 * b + 4] for b in range(32)]


def reference_rate(gram, shift, rho):
    scale = 2.0 ** (6 - 2 * shift)
    g00, g11, g01r, g01i = (value * scale for value in gram)
    t = g00 + g11
    d = max(g00 * g11 - g01r * g01r - g01i * g01i, 0.0)
    return math.log2(1 + rho * t + rho * rho * d)


KINDS = ("rayleigh", "spread10", "spread20", "spread30", "repeated", "dependent", "weak")


def kinds(names, forms):
    out = []
    for name in names:
        out.extend(["dependent " + form for form in forms] if name == "dependent" else [name])
    return out


def group_case(rng, kind):
    """Channels of the four users, which of them are copies of another and which have dependent streams."""
    if kind == "rayleigh":
        channels = [user_channel(rng, 0) for _ in range(4)]
    elif kind.startswith("spread"):
        spread = float(kind[6:])
        channels = [user_channel(rng, -spread * u / 3) for u in range(4)]
    elif kind == "repeated":
        first = user_channel(rng, 0)
        channels = [first, first, user_channel(rng, -5), user_channel(rng, -10)]
    elif kind.startswith("dependent "):
        form = kind.split()[1]
        channels = [user_channel(rng, 0), user_channel(rng, -3, form=form),
                    user_channel(rng, -6), user_channel(rng, -9, form=form)]
    elif kind == "weak":
        channels = [user_channel(rng, 0, weak_stream_db=-30), user_channel(rng, 0),
                    user_channel(rng, 0, weak_stream_db=-20), user_channel(rng, 0)]
    else:
        raise ValueError(kind)
    repeated = [channels.count(c) > 1 for c in channels]
    dependent = [kind.startswith("dependent ") and u % 2 == 1 for u in range(4)]
    return channels, repeated, dependent


def kept_direction(details):
    """True when some run of the lane gave a dependent user's second stream a reflector."""
    for run in details:
        columns = lane.PREFIX_COLUMNS if run["run"].endswith("prefix") else None
        if columns is None:
            columns = lane.FINISHES[int(run["run"][-1])]
        for column, identity in zip(columns, run["identity"]):
            if column in DEPENDENT_COLUMNS and not identity:
                return True
    return False


class Row:
    def __init__(self, name):
        self.name = name
        self.t_error = 0.0
        self.d_error = 0.0
        self.rate_error = [0.0] * len(SNR_DB)
        self.users = 0

    def add(self, fixed, exact, errors):
        t_f, t_r = fixed[0] + fixed[1], exact[0] + exact[1]
        d_f = fixed[0] * fixed[1] - fixed[2] ** 2 - fixed[3] ** 2
        d_r = exact[0] * exact[1] - exact[2] ** 2 - exact[3] ** 2
        self.t_error = max(self.t_error, abs(t_f - t_r) / t_r)
        self.d_error = max(self.d_error, abs(d_f - d_r) / t_r ** 2)
        self.rate_error = [max(old, new) for old, new in zip(self.rate_error, errors)]
        self.users += 1

    def line(self):
        text = "%-22s %8.2e %8.2e %8d" % (self.name, self.t_error, self.d_error, self.users)
        return text + "".join(" %9.4f" % value for value in self.rate_error)


def measure(groups, seed, names, forms):
    rng = np.random.default_rng(seed)
    print("%-22s %8s %8s %8s" % ("kind, users", "t rel", "d/t^2", "users")
          + "".join(" %9s" % ("%d dB" % snr) for snr in SNR_DB))
    worst_full = worst_own = 0.0
    for kind in kinds(names, forms):
        full = Row(kind + (" full" if kind.startswith("dependent") else ""))
        own = Row(kind + " own")
        full_kept = Row(kind + " full kept")
        own_kept = Row(kind + " own kept")
        kept_groups = 0
        for _ in range(groups):
            channels, repeated, dependent = group_case(rng, kind)
            beats = store.group_beats([0, 1, 2, 3], channels)
            shifts = [store.user_shift(c) for c in channels]
            details = []
            fixed = list(reversed(lane.lane_group(beats, details=details)))
            exact = list(reversed(lane.lane_group_reference(beats)))
            kept = any(dependent) and kept_direction(details)
            kept_groups += kept
            power = max(np.mean([abs(complex(*s)) ** 2 for beat in c for s in beat]) for c in channels)
            for user in range(4):
                if repeated[user]:
                    continue
                errors = []
                for snr in SNR_DB:
                    snr_reg = rate.snr_register(10 ** (snr / 10) / power)
                    got = rate.rate_q816(fixed[user], shifts[user], snr_reg) / 65536.0
                    want = reference_rate(exact[user], shifts[user], rate.snr_rho(snr_reg))
                    errors.append(abs(got - want))
                row, row_kept = (own, own_kept) if dependent[user] else (full, full_kept)
                row.add(fixed[user], exact[user], errors)
                if kept:
                    row_kept.add(fixed[user], exact[user], errors)
        worst_full = max([worst_full] + full.rate_error)
        worst_own = max([worst_own] + own.rate_error)
        print(full.line())
        if kind.startswith("dependent"):
            print(own.line())
            print("%-22s %d of %d groups kept a dependent user's second direction"
                  % (kind + " kept", kept_groups, groups))
            if kept_groups:
                print(full_kept.line())
                print(own_kept.line())
    print("worst rate error %.4f bit/s/Hz of users without dependent streams, %.4f of users with them"
          % (worst_full, worst_own))
    return max(worst_full, worst_own)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--groups", type=int, default=40, help="groups of each kind")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kinds", default=",".join(KINDS), help="kinds of group to draw (default %(default)s)")
    parser.add_argument("--forms", default=",".join(FORMS),
                        help="dependent forms to draw, stream 1 = factor x stream 0, e.g. --forms=j (default %(default)s)")
    args = parser.parse_args()
    names = args.kinds.split(",")
    forms = args.forms.split(",")
    for value, known in [(name, KINDS) for name in names] + [(form, FORMS) for form in forms]:
        if value not in known:
            parser.error("unknown value %r, choose from %s" % (value, ", ".join(known)))
    measure(args.groups, args.seed, names, forms)


if __name__ == "__main__":
    main()
