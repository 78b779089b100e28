"""Bit-exact evaluation of one candidate: the five rate_data words that the block returns for it."""

from model import dispatch


def evaluate(candidate_word, channel_of_user, snr_reg, revision="1.2"):
    """rate_data words of a candidate.

    channel_of_user maps each user index to its 32 chest_ beats, each four (I, Q) samples, or to None when the user is
    incomplete. snr_reg is the SNR register latched at dispatch. revision is "1.2", "eco" or "floor": release 1.2 and
    the ECO revision differ only in the value that a repeated user's copies return, and the floor revision returns 0 for
    every user value of the ECO revision below 24'h004000 (model.rate.frame).
    """
    from model import lane, rate

    ctx = dispatch.context(candidate_word, channel_of_user, snr_reg)
    if ctx["bad"]:
        return rate.frame(ctx["tag"], None, None, None, snr_reg, True, revision)

    results = lane.lane_group(ctx["beats"])
    grams = list(reversed(results))
    return rate.frame(ctx["tag"], grams, ctx["shifts"], ctx["dup"], snr_reg, False, revision)
