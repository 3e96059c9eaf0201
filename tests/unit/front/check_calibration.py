"""Calibration procedure of the front chapter on the bit-exact tone correlator."""

import math
import sys

import numpy as np

from model import front

LENGTH = 12
GRID = 43                     # 43 x 15 kHz = 645 kHz, on the 2,048-point table grid
STEP = GRID << 21


def main():
    count = 1 << LENGTH
    omega = 2 * math.pi * STEP / 2.0 ** 32
    amplitude = [800.0, 760.0, 840.0, 810.0]
    offset_i = [14.0, -9.0, 3.0, 25.0]
    offset_q = [-6.0, 11.0, -20.0, 2.0]
    timing = [0.0, 0.37, -0.61, 1.25]        # samples, positive = late
    n = np.arange(count)
    samples = np.zeros((4, count), dtype=complex)
    for a in range(4):
        value = amplitude[a] * np.exp(1j * (omega * (n + timing[a]) + 0.3)) + offset_i[a] + 1j * offset_q[a]
        samples[a] = np.round(value.real) + 1j * np.round(value.imag)
    words = front.tone_correlate(samples, STEP, LENGTH)
    estimates = front.tone_estimate(words, STEP, LENGTH)

    failures = []
    reference = estimates[0]
    for a, (mean_i, mean_q, magnitude, phase) in enumerate(estimates):
        if abs(mean_i - offset_i[a]) > 0.05 or abs(mean_q - offset_q[a]) > 0.05:
            failures.append("chain %d offset %.2f %.2f" % (a, mean_i, mean_q))
        if abs(magnitude / amplitude[a] - 1) > 0.002:
            failures.append("chain %d amplitude %.1f" % (a, magnitude))
        step = (phase - reference[3] + math.pi) % (2 * math.pi) - math.pi
        tau = step / omega
        if abs(tau - timing[a]) > 0.003:
            failures.append("chain %d timing %.3f, expected %.3f" % (a, tau, timing[a]))
    if failures:
        print("FAIL calibration: " + "; ".join(failures))
        return 1
    print("PASS calibration")
    return 0


if __name__ == "__main__":
    sys.exit(main())
