#!/usr/bin/env python3
# ============================================================================
# coefficients.py  Shipped resampler coefficient set, profile 8b
# ============================================================================

import sys

import numpy as np

# ----------------------------------------------------------------------------
# Design targets
# ----------------------------------------------------------------------------
# Eight taps per phase cannot keep the top tones flat and reject their images
# 0.66 MHz away, so the pass edge sits at 7.5 MHz and the tones above it
# droop in exchange for rejection. The stop edge mirrors it about 8.832 MHz.
UPSAMPLED_RATE = 88.32e6
SYMBOL_RATE    = 17.664e6
PASS_EDGE      = 7.5e6
STOP_EDGE      = SYMBOL_RATE - PASS_EDGE
GRID_POINTS    = 8192
TAPS_PER_PHASE = 8
ONE            = 32768

INTERP_UP    = 5
INTERP_TAPS  = INTERP_UP * TAPS_PER_PHASE
DECIM_UP     = 4
DECIM_TAPS   = DECIM_UP * TAPS_PER_PHASE


# ----------------------------------------------------------------------------
# Constrained least-squares prototype
# ----------------------------------------------------------------------------
def design_prototype(length, up):
    """Linear-phase prototype with every polyphase branch summing to exactly 1.

    Equal weights on the passband (gain up) and on the stopband from
    STOP_EDGE to half the upsampled rate.
    """
    frequency = np.linspace(0.0, UPSAMPLED_RATE / 2, GRID_POINTS)
    in_pass = frequency <= PASS_EDGE
    in_stop = frequency >= STOP_EDGE
    frequency = np.concatenate([frequency[in_pass], frequency[in_stop]])
    target = np.concatenate([np.full(in_pass.sum(), float(up)), np.zeros(in_stop.sum())])

    half = length // 2
    mirror = np.zeros((length, half))
    for k in range(half):
        mirror[half - 1 - k, k] = 1.0
        mirror[half + k, k] = 1.0
    centre = np.arange(length) - (length - 1) / 2.0
    basis = np.cos(2.0 * np.pi * np.outer(frequency / UPSAMPLED_RATE, centre)) @ mirror

    # Equal branch sums put a null at every multiple of the low rate.
    branch = np.array([[1.0 if n % up == phase else 0.0 for n in range(length)]
                       for phase in range(up)]) @ mirror
    system = np.block([[basis.T @ basis, branch.T], [branch, np.zeros((up, up))]])
    right = np.concatenate([basis.T @ target, np.ones(up)])
    solution, *_ = np.linalg.lstsq(system, right, rcond=None)
    return mirror @ solution[:half]


def quantize(prototype, up):
    """Q1.15 taps in storage order coef[phase*8+t] = h[t*up + phase]."""
    coef = []
    for phase in range(up):
        branch = prototype[phase::up] * ONE
        rounded = [int(v) for v in np.round(branch)]
        residual = ONE - sum(rounded)
        step = 1 if residual > 0 else -1
        order = np.argsort(-(branch - np.array(rounded)) * step)
        for k in range(abs(residual)):
            rounded[int(order[k])] += step
        coef += rounded
    return coef


def prototype_from_coef(coef, up):
    prototype = [0] * (up * TAPS_PER_PHASE)
    for phase in range(up):
        for t in range(TAPS_PER_PHASE):
            prototype[t * up + phase] = coef[phase * TAPS_PER_PHASE + t]
    return prototype


def design_set():
    interp = quantize(design_prototype(INTERP_TAPS, INTERP_UP), INTERP_UP)
    decim = quantize(design_prototype(DECIM_TAPS, DECIM_UP), DECIM_UP)
    return interp, decim


# ----------------------------------------------------------------------------
# Shipped set, storage order, one row per phase
# ----------------------------------------------------------------------------
INTERP_COEF = [
      -414,    887,  -1542,   3657,  32070,  -2548,   1102,   -444,
     -1014,   2316,  -4303,  11977,  27989,  -5768,   2795,  -1224,
     -1376,   3133,  -6100,  20727,  20727,  -6100,   3133,  -1376,
     -1224,   2795,  -5768,  27989,  11977,  -4303,   2316,  -1014,
      -444,   1102,  -2548,  32070,   3657,  -1542,    887,   -414,
]

DECIM_COEF = [
      -500,   1972,  -4959,   9293,  25622,   2671,  -3458,   2127,
       401,    755,  -4805,  16307,  22218,  -2277,  -1264,   1433,
      1433,  -1264,  -2277,  22218,  16307,  -4805,    755,    401,
      2127,  -3458,   2671,  25622,   9293,  -4959,   1972,   -500,
]

COEF_BANK = INTERP_COEF + DECIM_COEF


# ----------------------------------------------------------------------------
# Table text and check
# ----------------------------------------------------------------------------
def table_text(name, coef):
    lines = [f"{name} = ["]
    for row in range(0, len(coef), TAPS_PER_PHASE):
        lines.append("    " + " ".join(f"{v:6d}," for v in coef[row:row + TAPS_PER_PHASE]))
    lines.append("]")
    return "\n".join(lines)


def main():
    interp, decim = design_set()
    print(table_text("INTERP_COEF", interp))
    print()
    print(table_text("DECIM_COEF", decim))
    if interp != INTERP_COEF or decim != DECIM_COEF:
        print("design differs from the shipped set", file=sys.stderr)
        return 1
    print("design matches the shipped set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
