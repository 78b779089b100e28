"""Bit-exact model of the dispatcher's decisions: candidate fields, repeated users and the group context."""

from model import store

SHIFT_BITS = 5


def candidate_word(tag, users):
    word = tag & 0xFF
    for user in reversed(users):
        word = (word << 6) | (user & 0x3F)
    return word


def candidate_fields(word):
    """(tag, [user0, user1, user2, user3]) of a 32-bit candidate word."""
    users = [(word >> (6 * j)) & 0x3F for j in range(4)]
    return (word >> 24) & 0xFF, users


def dup_flags(users):
    """ctx_dup: bit j is set when user j appears elsewhere in the candidate."""
    flags = 0
    for j, user in enumerate(users):
        if users.count(user) > 1:
            flags |= 1 << j
    return flags


def shift_field(shifts):
    """ctx_shift: k of user j in bits [5j+4:5j], two's complement."""
    field = 0
    for j, k in enumerate(shifts):
        field |= (k & 0x1F) << (SHIFT_BITS * j)
    return field


def context(word, channel_of_user, snr_reg):
    """Group context at dispatch: a dict with bad, tag, snr, shifts, dup and, for a good group, the load beats."""
    tag, users = candidate_fields(word)
    channels = [channel_of_user[user] for user in users]
    if any(channel is None for channel in channels):
        return dict(bad=True, tag=tag, snr=snr_reg, shifts=[0] * 4, dup=dup_flags(users), beats=None)
    shifts = [store.user_shift(channel) for channel in channels]
    beats = []
    for channel, k in zip(channels, shifts):
        beats.extend(store.normalize_beat(beat, k) for beat in channel)
    return dict(bad=False, tag=tag, snr=snr_reg, shifts=shifts, dup=dup_flags(users), beats=beats)
