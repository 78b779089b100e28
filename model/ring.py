"""Model of the register ring: messages, answers, drops and the register map."""

from dataclasses import dataclass, field

from model import rate

ID_VALUE = 0xBD
DROPPED_LIMIT = 255

ADDRESS = {
    "ID": 0x00,
    "CTRL": 0x01,
    "SNR_LO": 0x02,
    "SNR_HI": 0x03,
    "STATUS_LO": 0x04,
    "STATUS_HI": 0x05,
    "FRAMES_LO": 0x06,
    "FRAMES_HI": 0x07,
    "INVALID_LO": 0x08,
    "INVALID_HI": 0x09,
    "DROPPED": 0x0A,
}


@dataclass
class Run:
    start: int                 # sample index of the first byte
    idle: int                  # sample index of the trailing idle cycle
    data: list = field(default_factory=list)
    taken: bool = True         # False: cut or begun by a ring reset

    @property
    def kind(self):
        if len(self.data) == 1 and not self.data[0] & 0x80:
            return "read"
        if len(self.data) == 2 and self.data[0] & 0x80:
            return "write"
        return "wrong_length"

    @property
    def address(self):
        return self.data[0] & 0x7F

    def answer(self, value=None):
        """Expected answer bytes; a read needs the register value."""
        if self.kind == "read":
            return [self.data[0], value]
        return [self.data[0]]


def input_runs(samples):
    """Runs of ring_in from per-edge samples (rst_n, valid, data), with the reset rule applied."""
    runs = []
    current = None
    for index, (rst_n, valid, data) in enumerate(samples):
        if current is not None:
            if not rst_n:
                current.taken = False
            if valid:
                current.data.append(data & 0xFF)
                continue
            current.idle = index
            runs.append(current)
            current = None
            continue
        if valid:
            leading_idle = index > 0 and not samples[index - 1][1]
            current = Run(start=index, idle=-1, data=[data & 0xFF], taken=bool(rst_n) and leading_idle)
    return runs


def output_runs(samples):
    """Answers on ring_out from per-edge samples (valid, data): list of (first index, last index, bytes)."""
    answers = []
    current = None
    for index, (valid, data) in enumerate(samples):
        if valid:
            if current is None:
                current = [index, index, []]
            current[1] = index
            current[2].append(data & 0xFF)
        elif current is not None:
            answers.append(tuple(current))
            current = None
    if current is not None:
        answers.append(tuple(current))
    return answers


def decode(ring_in, ring_out=None):
    """Split a ring_in sample stream into taken requests, counted drops and ignored runs.

    ring_in holds one (rst_n, valid, data) tuple per ring_clk edge, ring_out one (valid, data) tuple per edge, both
    sampled at the same edges. Without ring_out every request is taken as if the previous answer had ended.
    Returns a dict with the lists 'accesses' (Run, answer bytes or None), 'dropped' (Run, reason), 'ignored' (Run)
    and 'cut_answers' (answers that a ring reset stopped), and 'dropped_count', the DROPPED value after the stream.
    """
    answers = output_runs(ring_out) if ring_out is not None else None
    resets = [index for index, sample in enumerate(ring_in) if not sample[0]]
    accesses, dropped, ignored, cut_answers = [], [], [], []
    dropped_count = 0
    last_reset_seen = -1
    service_end = -1

    def reset_between(first, last):
        return next((index for index in resets if first < index <= last), None)

    for run in input_runs(ring_in):
        reset_index = reset_between(last_reset_seen, run.idle)
        if reset_index is not None:
            dropped_count = 0
            service_end = min(service_end, reset_index)
            last_reset_seen = max(index for index in resets if index <= run.idle)
        if not run.taken:
            ignored.append(run)
            continue
        if run.kind == "wrong_length":
            dropped.append((run, "wrong_length"))
            dropped_count = min(dropped_count + 1, DROPPED_LIMIT)
            continue
        if run.idle < service_end:
            dropped.append((run, "busy"))
            dropped_count = min(dropped_count + 1, DROPPED_LIMIT)
            continue

        # taken: its answer is the next run on ring_out unless a reset comes first
        answer = None
        service_end = run.idle
        if answers is not None:
            following = [item for item in answers if item[0] > run.idle]
            cut = reset_between(run.idle, following[0][1] if following else len(ring_in))
            if following and cut is None and len(following[0][2]) < len(run.answer()):
                cut = reset_between(run.idle, following[0][1] + 1)
            if following and cut is None:
                answer = following[0][2]
                service_end = following[0][1]
            else:
                if following and following[0][1] < cut:
                    cut_answers.append(following[0])
                service_end = cut if cut is not None else len(ring_in)
        if run.kind == "read" and run.address == ADDRESS["DROPPED"]:
            run.dropped_value = dropped_count
        accesses.append((run, answer))
    return {"accesses": accesses, "dropped": dropped, "ignored": ignored, "cut_answers": cut_answers,
            "dropped_count": dropped_count}


class Registers:
    """Core-domain registers as the ring sees them; status inputs are set by the caller."""

    def __init__(self):
        self.reset()
        self.queue_level = 0
        self.lanes_busy = 0
        self.frames = 0
        self.invalid_frames = 0

    def reset(self):
        self.lane_enable = 0xF
        self.snr = rate.SNR_RESET
        self.snr_low_held = rate.SNR_RESET & 0xFF
        self.latched = {"STATUS_HI": 0, "FRAMES_HI": 0, "INVALID_HI": 0}
        self.queue_level = 0
        self.lanes_busy = 0
        self.frames = 0
        self.invalid_frames = 0

    def read(self, address, dropped=0, in_reset=False):
        """Register value; a read during a core reset latches nothing."""
        status = (self.lanes_busy << 12) | (self.queue_level & 0x1FF)
        pairs = {
            ADDRESS["STATUS_LO"]: ("STATUS_HI", status),
            ADDRESS["FRAMES_LO"]: ("FRAMES_HI", self.frames & 0xFFFF),
            ADDRESS["INVALID_LO"]: ("INVALID_HI", self.invalid_frames & 0xFFFF),
        }
        if address in pairs:
            name, value = pairs[address]
            if not in_reset:
                self.latched[name] = value >> 8
            return value & 0xFF
        simple = {
            ADDRESS["ID"]: ID_VALUE,
            ADDRESS["CTRL"]: self.lane_enable,
            ADDRESS["SNR_LO"]: self.snr & 0xFF,
            ADDRESS["SNR_HI"]: self.snr >> 8,
            ADDRESS["STATUS_HI"]: self.latched["STATUS_HI"],
            ADDRESS["FRAMES_HI"]: self.latched["FRAMES_HI"],
            ADDRESS["INVALID_HI"]: self.latched["INVALID_HI"],
            ADDRESS["DROPPED"]: dropped,
        }
        return simple.get(address, 0)

    def write(self, address, data):
        data &= 0xFF
        if address == ADDRESS["CTRL"]:
            self.lane_enable = data & 0xF
        elif address == ADDRESS["SNR_LO"]:
            self.snr_low_held = data
        elif address == ADDRESS["SNR_HI"]:
            self.snr = (data << 8) | self.snr_low_held
