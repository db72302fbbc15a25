# ============================================================================
# tdfe_model.py  Bit-accurate model of the datapath units
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------
SYM_LEN        = 4096
PERIOD_LEN     = 4416
EXTENSION_LEN  = PERIOD_LEN - SYM_LEN
RESAMP_TAPS    = 8
INTERP_UP      = 5
INTERP_DOWN    = 4
DECIM_UP       = 4
DECIM_DOWN     = 5
WINDOW_ENTRIES = 64
WINDOW_ONE     = 32768
WORKING_SHIFT  = 8

RESET_EQ_TAP0      = 0x4000
RESET_WORKING_TAP0 = 0x400000


# ----------------------------------------------------------------------------
# Integer arithmetic
# ----------------------------------------------------------------------------
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def check_width(values, bits, what):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    for position, value in enumerate(values):
        if not low <= value <= high:
            raise ValueError(f"{what}[{position}] = {value} exceeds {bits} bits")


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# AFE conversions
# ----------------------------------------------------------------------------
def afe_to_core(samples14):
    check_width(samples14, 14, "afe sample")
    return [sample << 2 for sample in samples14]


def core_to_afe(samples16):
    return [saturate((sample + 2) >> 2, 14) for sample in samples16]


# ----------------------------------------------------------------------------
# Transmit extension and window
# ----------------------------------------------------------------------------
def window_table():
    return [math.floor(WINDOW_ONE * (1.0 - math.cos(math.pi * (t + 0.5) / WINDOW_ENTRIES)) / 2.0 + 0.5)
            for t in range(WINDOW_ENTRIES)]


WINDOW = window_table()


def effective_beta(beta):
    # Only the highest set bit of the register counts.
    if beta <= 0:
        return 0
    return 1 << (min(beta, 127).bit_length() - 1)


def window_sample(a, b, j, beta):
    step = WINDOW_ENTRIES // beta
    weight = WINDOW[j * step + step // 2]
    return sat16(b + (((a - b) * weight + (1 << 14)) >> 15))


def check_extension(lcp, lcs, beta):
    if lcp + lcs != EXTENSION_LEN + beta or lcp < beta or lcs < beta:
        raise ValueError(f"Lcp {lcp}, Lcs {lcs}, beta {beta}: output undefined")


def tx_ext(symbols, lcp, lcs, beta, complete=None, lead_zero_periods=0):
    """Output stream of one port and its underrun pulse per period.

    complete[k] tells whether the next symbol was fully written at the k-th
    boundary after the first symbol started. The default sends every symbol
    back to back and ends with one underrun period.
    """
    beta = effective_beta(beta)
    check_extension(lcp, lcs, beta)
    if not symbols:
        raise ValueError("at least one symbol is needed")
    for symbol in symbols:
        if len(symbol) != SYM_LEN:
            raise ValueError("symbol length must be 4096")
        check_width(symbol, 16, "symbol sample")
    if complete is None:
        complete = [True] * (len(symbols) - 1) + [False]

    stream = [0] * (lead_zero_periods * PERIOD_LEN)
    underrun = [False] * lead_zero_periods
    tail = [0] * beta
    plan = [True] + list(complete)
    next_symbol = 0

    for starts in plan:
        if starts:
            if next_symbol >= len(symbols):
                raise ValueError("boundary marked complete but no symbol is left")
            body = symbols[next_symbol]
            next_symbol += 1
            prefix = body[SYM_LEN - lcp:]
            stream += [window_sample(prefix[j], tail[j], j, beta) for j in range(beta)]
            stream += prefix[beta:]
            stream += body
            stream += body[:lcs - beta]
            tail = body[lcs - beta:lcs]
            underrun.append(False)
        else:
            stream += [window_sample(0, tail[j], j, beta) for j in range(beta)]
            stream += [0] * (PERIOD_LEN - beta)
            tail = [0] * beta
            underrun.append(True)

    return stream, underrun


# ----------------------------------------------------------------------------
# Polyphase resamplers
# ----------------------------------------------------------------------------
def polyphase(samples, coef, up, down):
    output = []
    index = 0
    while True:
        base = (down * index) // up
        if base >= len(samples):
            break
        phase = (down * index) % up
        total = 0
        for t in range(RESAMP_TAPS):
            if base - t >= 0:
                total += coef[phase * RESAMP_TAPS + t] * samples[base - t]
        output.append(sat16((total + (1 << 14)) >> 15))
        index += 1
    return output


def interp(samples, coef):
    check_width(coef, 16, "interp coef")
    return polyphase(samples, coef, INTERP_UP, INTERP_DOWN)


def decim(samples, coef):
    check_width(coef, 16, "decim coef")
    return polyphase(samples, coef, DECIM_UP, DECIM_DOWN)


# ----------------------------------------------------------------------------
# Receive alignment
# ----------------------------------------------------------------------------
def rx_align(count, rx_start):
    """(keep, index, first) of decimator outputs 0..count-1."""
    tags = []
    for number in range(count):
        offset = (number % PERIOD_LEN - rx_start) % PERIOD_LEN
        keep = rx_start < PERIOD_LEN and offset < SYM_LEN
        tags.append((keep, offset % SYM_LEN, keep and offset == 0))
    return tags


# ----------------------------------------------------------------------------
# Receive equalizer
# ----------------------------------------------------------------------------
def reset_eq_taps(length):
    return [RESET_EQ_TAP0] + [0] * (length - 1)


def rx_eq(samples, taps, tags=None, staged=None):
    """FIR output; staged taps become active at the first sample tagged first."""
    check_width(taps, 16, "eq tap")
    active = list(taps)
    output = []
    for n, sample in enumerate(samples):
        if staged is not None and tags[n][2]:
            check_width(staged, 16, "staged tap")
            active = list(staged)
            staged = None
        total = 0
        for i, tap in enumerate(active):
            if n - i >= 0:
                total += tap * samples[n - i]
        output.append(sat16((total + (1 << 13)) >> 14))
    return output


def remove_extension(samples, tags):
    return [sample for sample, (keep, _, _) in zip(samples, tags) if keep]


# ----------------------------------------------------------------------------
# Training: averaging
# ----------------------------------------------------------------------------
def average(bodies, k_max):
    """Average store after each body; body q is averaged with shift min(q, K)."""
    store = None
    history = []
    for q, body in enumerate(bodies):
        check_width(body, 16, "body sample")
        shift = min(q, k_max)
        if store is None or shift == 0:
            store = list(body)
        else:
            # x - A plus the rounding reaches 65567 at full scale, one bit
            # more than the 17-bit difference.
            rounding = 1 << (shift - 1)
            store = [a + ((x - a + rounding) >> shift) for a, x in zip(store, body)]
        history.append(store)
    return history


# ----------------------------------------------------------------------------
# Training: sign-error LMS
# ----------------------------------------------------------------------------
def reset_working_taps(length):
    return [RESET_WORKING_TAP0] + [0] * (length - 1)


def used_taps(working):
    return [w >> WORKING_SHIFT for w in working]


def lms_pass(store, reference, working, mu):
    """One pass over the symbol. Returns the new working taps and the pass error."""
    length = len(working)
    working = list(working)
    error_sum = 0
    for n in range(SYM_LEN):
        operands = [store[(n - i) % SYM_LEN] for i in range(length)]
        total = sum(tap * x for tap, x in zip(used_taps(working), operands))
        y = sat16((total + (1 << 13)) >> 14)
        error = reference[n] - y
        error_sum = min(error_sum + abs(error), 0xFFFFFFFF)
        direction = sign(error)
        if direction:
            working = [saturate(w + direction * (x >> mu), 24) for w, x in zip(working, operands)]
    return working, error_sum


def lms(store, reference, working, mu, passes, thresh, limit=None):
    """Working taps and error after every pass until an end condition holds.

    passes = 0 runs until stopped, so limit bounds the model's own run.
    """
    check_width(store, 16, "average sample")
    check_width(reference, 16, "reference sample")
    check_width(working, 24, "working tap")
    history = []
    while True:
        working, error_sum = lms_pass(store, reference, working, mu)
        history.append((working, error_sum))
        done = len(history) == passes or (error_sum >> 12) < thresh
        if done or (limit is not None and len(history) >= limit):
            return history

