"""Bit-exact model of the channel store: bank map, per-user shift, normalization and the write stream."""

USERS = 64
BANKS = 4
ROWS = 256
BEATS_PER_USER = 32
WORDS_PER_USER = 16
SHIFT_TOP = 11


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# beat and word packing

def beat_word(beat):
    """128-bit chest_data of a beat given as four (I, Q) samples."""
    word = 0
    for k, (i, q) in enumerate(beat):
        word |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * k)
    return word


def word_beat(word):
    return [(signed(word >> (32 * k), 16), signed(word >> (32 * k + 16), 16)) for k in range(4)]


# bank map

def bank_of(user, word):
    return (user + word) % BANKS


def row_of(user, word):
    return 4 * user + word // 4


def store_word(beats, word):
    """256-bit store word w of a user: beat 2w in the low half, beat 2w+1 in the high half."""
    return beat_word(beats[2 * word]) | (beat_word(beats[2 * word + 1]) << 128)


# shift and normalization

def magnitude_bits(samples):
    """m_u: OR over every I and Q of (x >= 0 ? x : ~x), 15 bits."""
    m = 0
    for i, q in samples:
        for x in (i, q):
            m |= (x if x >= 0 else ~x) & 0x7FFF
    return m


def user_shift(samples):
    """k_u = 11 - bit length of m_u, from an iterable of (I, Q) samples (or of beats)."""
    flat = []
    for item in samples:
        if isinstance(item[0], (tuple, list)):
            flat.extend(item)
        else:
            flat.append(item)
    return SHIFT_TOP - magnitude_bits(flat).bit_length()


def normalize_value(x, k):
    if k >= 0:
        n = x << k
    else:
        n = (x + (1 << (-k - 1))) >> (-k)
    assert -2048 <= n <= 2048
    return n


def normalize(sample, k):
    """Normalized (I, Q) of one sample for shift k."""
    i, q = sample
    return normalize_value(i, k), normalize_value(q, k)


def normalize_beat(beat, k):
    return [normalize(sample, k) for sample in beat]


def group_beats(users, channel):
    """The 128 normalized load beats of a group in column order.

    channel maps a user index to its 32 beats (a list or a dict)."""
    beats = []
    for user in users:
        user_beats = channel[user]
        k = user_shift(user_beats)
        beats.extend(normalize_beat(beat, k) for beat in user_beats)
    return beats


# write stream

class ChannelStore:
    """Port-level view of the store: the latest complete channel of each user and its complete flag.

    Beats are given in the order the chest_ port accepts them. A chest_first beat starts a user and clears its flag; the
    32nd beat sets it. A chest_first before the 32nd beat or a beat with another user cuts the user short. Beats outside
    a user write are discarded.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.complete = [False] * USERS
        self.channel = [None] * USERS
        self.partial = {}
        self.writing = None
        self.beats = []

    def beat(self, first, user, data):
        beat = word_beat(data) if isinstance(data, int) else [tuple(s) for s in data]
        if first:
            self.writing = user
            self.beats = [beat]
            self.complete[user] = False
            self.channel[user] = None
            return
        if self.writing is None:
            return
        if user != self.writing:
            self.writing = None
            self.beats = []
            return
        self.beats.append(beat)
        if len(self.beats) == BEATS_PER_USER:
            self.complete[user] = True
            self.channel[user] = self.beats
            self.writing = None
            self.beats = []

    def user_channel(self, user):
        """32 beats of a complete user, None for an incomplete one."""
        return self.channel[user] if self.complete[user] else None
