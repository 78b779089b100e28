#!/usr/bin/env python3
"""Model rates of the groups in tests/cases/accuracy_groups.txt against their expect lines."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lane, rate, store  # noqa: E402
from model.accuracy import reference_rate  # noqa: E402

CASES = ROOT / "tests" / "cases" / "accuracy_groups.txt"
STREAM = re.compile(r"user ([0-3]) stream ([01]): (.*)$")
EXPECT = re.compile(r"expect ([0-9A-Fa-f]{4}) ([0-3]) (\d+\.\d{5}) (\d+\.\d{5})$")


def read_groups(path):
    groups = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("group "):
            groups.append(dict(name=line, streams={}, expects=[]))
            continue
        stream = STREAM.match(line)
        expect = EXPECT.match(line)
        if not groups or not (stream or expect):
            raise SystemExit("%s:%d: cannot parse %r" % (path, number, line[:40]))
        if stream:
            pairs = [tuple(int(value) for value in pair.split(",")) for pair in stream.group(3).split()]
            if len(pairs) != 64 or any(len(pair) != 2 or not -32768 <= min(pair) <= max(pair) <= 32767
                                       for pair in pairs):
                raise SystemExit("%s:%d: a stream needs 64 16-bit (I, Q) pairs" % (path, number))
            groups[-1]["streams"][(int(stream.group(1)), int(stream.group(2)))] = pairs
        else:
            groups[-1]["expects"].append((int(expect.group(1), 16), int(expect.group(2)),
                                          expect.group(3), expect.group(4)))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=CASES)
    args = parser.parse_args()
    groups = read_groups(args.cases)
    if not groups:
        raise SystemExit("no groups in %s" % args.cases)

    failures = 0
    for group in groups:
        if len(group["streams"]) != 8 or not group["expects"]:
            raise SystemExit("%s: needs 8 streams and an expect line" % group["name"])
        channels = []
        for user in range(4):
            pairs = group["streams"][(user, 0)] + group["streams"][(user, 1)]
            channels.append([pairs[4 * b:4 * b + 4] for b in range(32)])
        beats = store.group_beats([0, 1, 2, 3], channels)
        fixed = list(reversed(lane.lane_group(beats)))
        exact = list(reversed(lane.lane_group_reference(beats)))

        for snr_reg, user, want_beat, want_reference in group["expects"]:
            shift = store.user_shift(channels[user])
            beat = "%.5f" % (rate.rate_q816(fixed[user], shift, snr_reg) / 65536.0)
            reference = "%.5f" % reference_rate(exact[user], shift, rate.snr_rho(snr_reg))
            status = "ok" if (beat, reference) == (want_beat, want_reference) else "MISMATCH"
            failures += status != "ok"
            print("%s: 16'h%04X user %d beat %s reference %s error %.4f %s"
                  % (group["name"].split(",")[0], snr_reg, user, beat, reference,
                     abs(float(beat) - float(reference)), status))

    if failures:
        raise SystemExit("%d expect lines differ" % failures)


if __name__ == "__main__":
    main()
