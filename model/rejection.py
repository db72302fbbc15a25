#!/usr/bin/env python3
# ============================================================================
# rejection.py  Image and alias rejection of the shipped set
# ============================================================================

import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import coefficients
from model import tdfe_model as tdfe

BIN_HZ        = coefficients.SYMBOL_RATE / tdfe.SYM_LEN
LINE_POINTS   = 5120
TONE_LEVEL    = 16384
TONES_MHZ     = (1.0, 4.0, 6.0, 7.0, 7.5, 8.0, 8.5)
TARGET_DB     = 12.0
RIPPLE_EDGE   = 7.0e6


# ----------------------------------------------------------------------------
# Bit-exact tone runs
# ----------------------------------------------------------------------------
def tone(points, cycles):
    return [int(round(TONE_LEVEL * math.cos(2.0 * math.pi * cycles * n / points))) for n in range(points)]


def spectrum(samples):
    return np.abs(np.fft.rfft(np.array(samples, dtype=float))) / (len(samples) / 2.0)


def folded(bin_index, points):
    bin_index %= points
    return points - bin_index if bin_index > points // 2 else bin_index


def interp_tone(cycles):
    # Two periods in, the second period of the output is the steady state.
    period = tone(tdfe.SYM_LEN, cycles)
    output = tdfe.interp(period * 2, coefficients.INTERP_COEF)
    levels = spectrum(output[LINE_POINTS:2 * LINE_POINTS])
    wanted = levels[cycles]
    image = levels[folded(tdfe.SYM_LEN - cycles, LINE_POINTS)]
    others = np.delete(levels, [cycles]).max()
    return wanted, image, others


def decim_level(cycles, out_bin):
    period = tone(LINE_POINTS, cycles)
    output = tdfe.decim(period * 2, coefficients.DECIM_COEF)
    return spectrum(output[tdfe.SYM_LEN:2 * tdfe.SYM_LEN])[out_bin]


# ----------------------------------------------------------------------------
# Response of the quantized prototypes
# ----------------------------------------------------------------------------
def response(coef, up, frequency):
    prototype = np.array(coefficients.prototype_from_coef(coef, up), dtype=float) / (coefficients.ONE * up)
    taps = np.arange(len(prototype))
    kernel = np.exp(-2j * np.pi * np.outer(np.atleast_1d(frequency) / coefficients.UPSAMPLED_RATE, taps))
    return np.abs(kernel @ prototype)


def edge_of_rejection(coef, up, target_db):
    frequency = np.arange(4.0e6, coefficients.SYMBOL_RATE / 2, 1.0e3)
    ratio = 20.0 * np.log10(response(coef, up, frequency) / response(coef, up, coefficients.SYMBOL_RATE - frequency))
    meets = frequency[ratio >= target_db]
    return meets.max()


def db(value):
    return 20.0 * math.log10(value)


def main():
    sets = (("interp", coefficients.INTERP_COEF, coefficients.INTERP_UP),
            ("decim", coefficients.DECIM_COEF, coefficients.DECIM_UP))

    # Passband and stopband
    print("Quantized set response, gain in dB")
    print(f"{'filter':8s} {'ripple 0-7 MHz':>15s} {'7.5 MHz':>8s} {'8.0 MHz':>8s} {'8.5 MHz':>8s} "
          f"{'stop max':>9s} {'12 dB up to':>12s}")
    for name, coef, up in sets:
        passband = 20.0 * np.log10(response(coef, up, np.linspace(0.0, RIPPLE_EDGE, 1401)))
        stopband = 20.0 * np.log10(response(coef, up, np.linspace(coefficients.STOP_EDGE,
                                                                 coefficients.UPSAMPLED_RATE / 2, 4001)))
        edges = [db(response(coef, up, frequency)[0]) for frequency in (7.5e6, 8.0e6, 8.5e6)]
        edge = edge_of_rejection(coef, up, TARGET_DB)
        print(f"{name:8s} {passband.max() - passband.min():15.2f} {edges[0]:8.2f} {edges[1]:8.2f} {edges[2]:8.2f} "
              f"{stopband.max():9.1f} {edge / 1e6:8.3f} MHz")
    print()

    # Interpolator tones
    print("Interpolator, bit-exact tone at 17.664 MS/s, level -6 dBFS")
    print(f"{'tone MHz':>9s} {'gain dB':>8s} {'image MHz':>10s} {'image rej dB':>13s} {'worst spur dB':>14s}")
    for megahertz in TONES_MHZ:
        cycles = round(megahertz * 1e6 / BIN_HZ)
        wanted, image, others = interp_tone(cycles)
        image_hz = folded(tdfe.SYM_LEN - cycles, LINE_POINTS) * BIN_HZ
        print(f"{cycles * BIN_HZ / 1e6:9.3f} {db(wanted / TONE_LEVEL):8.2f} {image_hz / 1e6:10.3f} "
              f"{db(wanted / image):13.1f} {db(wanted / others):14.1f}")
    print()

    # Decimator tones
    print("Decimator, bit-exact tone at 22.08 MS/s, level -6 dBFS")
    print(f"{'tone MHz':>9s} {'gain dB':>8s} {'alias from MHz':>15s} {'alias rej dB':>13s}")
    for megahertz in TONES_MHZ:
        cycles = round(megahertz * 1e6 / BIN_HZ)
        alias_cycles = folded(tdfe.SYM_LEN - cycles, LINE_POINTS)
        wanted = decim_level(cycles, cycles)
        alias = decim_level(alias_cycles, cycles)
        print(f"{cycles * BIN_HZ / 1e6:9.3f} {db(wanted / TONE_LEVEL):8.2f} "
              f"{alias_cycles * BIN_HZ / 1e6:15.3f} {db(wanted / alias):13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
