#!/usr/bin/env python3
"""Tracking-loop check of model/track.py on a single moving path, float and fixed arithmetic."""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import track  # noqa: E402

sys.path.insert(0, os.path.dirname(__file__))
from make_cases import path_window  # noqa: E402

OCCASIONS = 60
SETTLE = 10
START = 12
DELAY = 20.3
DELAY_RATE = 0.004
AMPLITUDE = 2000.0

# Doppler (Hz), SNR per tap and antenna (dB), and the RMS bounds we hold the model to
POINTS = [(-300, 10), (-150, 10), (0, 10), (120, 10), (300, 10), (-300, 20), (300, 20)]
DELAY_BOUND = 0.06
DOPPLER_BOUND = 2.0


def run(arithmetic, doppler, snr, seed):
    rng = np.random.default_rng(seed)
    tracker = track.Tracker(arithmetic=arithmetic)
    phases = rng.uniform(0, 2 * np.pi, 8)
    noise = AMPLITUDE / 10 ** (snr / 20)
    delay_errors, doppler_errors = [], []
    for k in range(OCCASIONS):
        sf_count, slot = divmod(3 * k, 60)
        descriptor = {"ue": 5, "slot": slot, "symbol": 1, "comb": 0, "shift": 1, "bank": 0,
                      "window_start": START, "buffer_index": 0, "lost": 0, "dropped": 0, "tl_gen": 1,
                      "sf_count": sf_count}
        seconds = (sf_count * 60 + slot) * 0.5e-3
        delay = DELAY + DELAY_RATE * k
        window = path_window(delay, START, doppler * seconds, phases, AMPLITUDE, noise, rng)
        report = tracker.process(descriptor, window)[0]
        if k >= SETTLE:
            delay_errors.append(report["delay"] / 256 - delay)
            doppler_errors.append(report["doppler"] / 16 - doppler)
    return np.sqrt(np.mean(np.square(delay_errors))), np.sqrt(np.mean(np.square(doppler_errors)))


def main():
    failed = 0
    for doppler, snr in POINTS:
        name = "loop_%+d_Hz_%d_dB" % (doppler, snr)
        results = [run(arithmetic, doppler, snr, 1) for arithmetic in ("float", "fixed")]
        text = "float %.4f tap %.2f Hz, fixed %.4f tap %.2f Hz" % (results[0] + results[1])
        worst = max(results[0][0], results[1][0]), max(results[0][1], results[1][1])
        if worst[0] > DELAY_BOUND or worst[1] > DOPPLER_BOUND:
            print("FAIL %s: %s" % (name, text))
            failed += 1
        else:
            print("PASS %s: %s" % (name, text))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
