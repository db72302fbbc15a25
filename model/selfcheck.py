#!/usr/bin/env python3
# ============================================================================
# selfcheck.py  Cross-checks of the model against direct forms
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import coefficients
from model import tdfe_model as tdfe

SEED         = 11
INPUT_LEN    = 2000
EXTREMES     = [32767, 32767, -32768, -32768, 32767, -32768] * 4


def stimulus(rng):
    samples = [rng.randint(-32768, 32767) for _ in range(INPUT_LEN)]
    return samples[:INPUT_LEN // 2] + EXTREMES + samples[INPUT_LEN // 2:]


# ----------------------------------------------------------------------------
# Direct upsample, filter, downsample
# ----------------------------------------------------------------------------
def direct_resample(samples, prototype, up, down):
    upsampled = [0] * (len(samples) * up)
    upsampled[::up] = samples
    output = []
    for position in range(0, len(upsampled), down):
        total = 0
        for j, tap in enumerate(prototype):
            if 0 <= position - j < len(upsampled):
                total += tap * upsampled[position - j]
        output.append(tdfe.sat16((total + (1 << 14)) >> 15))
    return output


def check_resampler(name, coef, up, down, wrong_order, rng):
    prototype = coefficients.prototype_from_coef(coef, up)
    stored = prototype if wrong_order else coef
    samples = stimulus(rng)
    model = tdfe.polyphase(samples, stored, up, down)
    direct = direct_resample(samples, prototype, up, down)
    return compare(name, model, direct)


# ----------------------------------------------------------------------------
# Equalizer against numpy.convolve
# ----------------------------------------------------------------------------
def check_equalizer(rng):
    failures = 0
    for length in range(8, 17):
        taps = [rng.randint(-32768, 32767) for _ in range(length)]
        taps[0] = -32768
        samples = stimulus(rng)
        model = tdfe.rx_eq(samples, taps)
        full = np.convolve(np.array(samples, dtype=np.int64), np.array(taps, dtype=np.int64))
        direct = [tdfe.sat16((int(total) + (1 << 13)) >> 14) for total in full[:len(samples)]]
        failures += compare(f"rx_eq L={length}", model, direct)
    return failures


# ----------------------------------------------------------------------------
# Transmit extension against a per-sample form
# ----------------------------------------------------------------------------
TX_SETTINGS = ((320, 0, 0), (256, 128, 64), (300, 52, 32), (288, 33, 1), (160, 224, 64))


def direct_period(body, tail, lcp, lcs, beta):
    period = []
    for k in range(tdfe.PERIOD_LEN):
        if k < beta:
            a = body[tdfe.SYM_LEN - lcp + k] if body else 0
            period.append(tdfe.window_sample(a, tail[k], k, beta))
        elif not body:
            period.append(0)
        elif k < lcp:
            period.append(body[tdfe.SYM_LEN - lcp + k])
        elif k < lcp + tdfe.SYM_LEN:
            period.append(body[k - lcp])
        else:
            period.append(body[k - lcp - tdfe.SYM_LEN])
    return period


def check_tx_ext(rng):
    failures = 0
    complete = [True, False, False, True, False]
    for lcp, lcs, beta in TX_SETTINGS:
        symbols = [[rng.randint(-32768, 32767) for _ in range(tdfe.SYM_LEN)] for _ in range(3)]
        model, underrun = tdfe.tx_ext(symbols, lcp, lcs, beta, complete, lead_zero_periods=1)
        direct = [0] * tdfe.PERIOD_LEN
        tail = [0] * beta
        remaining = list(symbols)
        for starts in [True] + complete:
            body = remaining.pop(0) if starts else None
            direct += direct_period(body, tail, lcp, lcs, beta)
            tail = body[lcs - beta:lcs] if body else [0] * beta
        failures += compare(f"tx_ext Lcp={lcp} Lcs={lcs} beta={beta}", model, direct)
        expected = [False, False] + [not starts for starts in complete]
        if underrun != expected:
            print(f"FAIL  tx_ext underrun pulses {underrun}, expected {expected}")
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# Averaging of a constant
# ----------------------------------------------------------------------------
def check_average():
    failures = 0
    for k_max in range(7):
        for level in (-32768, -1, 0, 1, 12345, 32767):
            history = tdfe.average([[level] * 8] * 9, k_max)
            if any(store != [level] * 8 for store in history):
                print(f"FAIL  average of constant {level} drifts at K={k_max}")
                failures += 1
    print(f"{'FAIL' if failures else 'PASS'}  average holds a constant exactly for K = 0..6")
    return failures


# ----------------------------------------------------------------------------
# Coefficient set properties
# ----------------------------------------------------------------------------
def check_coefficients():
    failures = 0
    for name, coef, up, down in (("interp", coefficients.INTERP_COEF, tdfe.INTERP_UP, tdfe.INTERP_DOWN),
                                 ("decim", coefficients.DECIM_COEF, tdfe.DECIM_UP, tdfe.DECIM_DOWN)):
        sums = [sum(coef[phase * 8:phase * 8 + 8]) for phase in range(up)]
        in_range = all(-32768 <= value <= 32767 for value in coef)
        passed = in_range and all(total == coefficients.ONE for total in sums)
        print(f"{'PASS' if passed else 'FAIL'}  {name} taps fit 16 bits, branch sums {sums}")
        failures += not passed

        constant = [12345] * 64
        resampled = tdfe.polyphase(constant, coef, up, down)[16:]
        passed = all(value == 12345 for value in resampled)
        print(f"{'PASS' if passed else 'FAIL'}  {name} passes a constant unchanged")
        failures += not passed
    return failures


def compare(name, model, direct):
    if len(model) != len(direct):
        print(f"FAIL  {name}: {len(model)} samples, direct form gives {len(direct)}")
        return 1
    mismatches = [n for n, (a, b) in enumerate(zip(model, direct)) if a != b]
    if mismatches:
        first = mismatches[0]
        print(f"FAIL  {name}: {len(mismatches)} of {len(model)} differ, first at {first} "
              f"(model {model[first]}, direct {direct[first]})")
        return 1
    print(f"PASS  {name}: {len(model)} samples equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cross-check the model against direct forms")
    parser.add_argument("--wrong-order", action="store_true",
                        help="give the polyphase resamplers the prototype in natural order (must fail)")
    args = parser.parse_args()

    rng = random.Random(SEED)
    failures = 0
    failures += check_resampler("interp 4:5", coefficients.INTERP_COEF, tdfe.INTERP_UP, tdfe.INTERP_DOWN,
                                args.wrong_order, rng)
    failures += check_resampler("decim 5:4", coefficients.DECIM_COEF, tdfe.DECIM_UP, tdfe.DECIM_DOWN,
                                args.wrong_order, rng)
    failures += check_equalizer(rng)
    failures += check_tx_ext(rng)
    failures += check_average()
    failures += check_coefficients()

    print(f"{failures} check(s) failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
