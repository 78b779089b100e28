"""Cycle count of one group in the QR lane, as the RTL sequencer issues it.

Cycle 0 is the cycle in which the group's first beat sits in the lane's input register, beats arrive back to back,
and the result port is always reserved. group_cycles is the distance from one group's first beat to the next when the
next load starts the cycle after ld_ready is seen high.
"""

ROWS = 64

# latencies in cycles, counted from the cycle in which a row group is issued
LOOP = 15              # last group of a norm pass to the first group of the next pass
SCALAR_READY = 30      # reflector start (first dot issue) to the first weight step
TERM_READY = 14        # last group of a dot pass to its T in the queue
WEIGHT = 9             # first weight step to weight valid
GRAM_LOOP = 16         # last group of a norm pass to the first Gram group
RUN_START = 16         # last Gram group to the first fill group of the next run
LOAD_START = 130       # first beat to the first fill group of the group
READY = 16             # last Gram group of the group to ld_ready high
NEXT_BEAT = 1          # ld_ready high to the next first beat


def groups(first_row, macs):
    return (ROWS - 1) // macs - first_row // macs + 1


class Lane:
    def __init__(self, macs):
        self.macs = macs
        self.t = 0

    def issue(self, first_row, start):
        """Issue one pass from cycle start; returns its last issue cycle."""
        count = groups(first_row, self.macs)
        self.t = start + count
        return start + count - 1

    def reflector(self, start, pivot, later):
        """Dot and update passes of one real reflector from its first dot issue; returns the last update issue."""
        dot_last = []
        t = start
        for _ in range(later):
            dot_last.append(self.issue(pivot, t))
            t = self.t
        take = None
        for k in range(later):
            check = max(start + SCALAR_READY, dot_last[k] + TERM_READY)
            if take is not None:
                check = max(check, take + 1)
            ready = check + WEIGHT
            take = max(t, ready)
            last = self.issue(pivot + 1, take)
            t = self.t
        return last


def group_cycles(macs, details):
    """Cycles of one group; details is the list that model.lane.lane_group fills with each run's identity flags."""
    lane = Lane(macs)
    t = LOAD_START
    runs = {entry["run"]: entry for entry in details}
    for copy in "AB":
        prefix = runs[copy + "prefix"]
        pivot = 0
        last = lane.issue(pivot, t)
        decision = last + LOOP
        buffer_ready = False
        for j, identity in enumerate(prefix["identity"]):
            if identity:
                if j < 3:
                    last = lane.issue(pivot, decision)
                    decision = last + LOOP
                buffer_ready = False
            else:
                last = lane.reflector(decision, pivot, 7 - j)
                pivot += 1
                decision = last + LOOP
                buffer_ready = True
        snapshot = pivot
        t = decision
        for f in range(2):
            finish = runs[copy + "finish%d" % f]
            pivot = snapshot
            if f == 0 and buffer_ready:
                decision = t
            else:
                last = lane.issue(pivot, t + (1 if f == 0 else 0))
                decision = last + LOOP
            for j, identity in enumerate(finish["identity"]):
                if identity:
                    last = lane.issue(pivot, decision)
                    decision = last + LOOP
                else:
                    last = lane.reflector(decision, pivot, 3 - j)
                    pivot += 1
                    decision = last + LOOP
            last = lane.issue(pivot, decision - LOOP + GRAM_LOOP)
            t = last + RUN_START
    ready = last + READY
    return ready + NEXT_BEAT


def summary(macs=4):
    """Cycles of a full-rank group."""
    details = [dict(run=copy + run, identity=[False] * (4 if run == "prefix" else 2))
               for copy in "AB" for run in ("prefix", "finish0", "finish1")]
    return group_cycles(macs, details)


if __name__ == "__main__":
    for macs in (3, 4, 5):
        cycles = summary(macs)
        print("LANE_MACS %d: %d cycles a group, %d scaled to four MACs" % (macs, cycles, cycles * macs // 4))
