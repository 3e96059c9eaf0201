"""Check model/fft.py against a floating-point FFT and the committed vectors."""

import os
import sys
import tempfile

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

import model.fft as fft  # noqa: E402


def check_accuracy():
    rng = np.random.default_rng(11)
    x = rng.normal(0, 8192 / np.sqrt(2), (4, 1024)) + 1j * rng.normal(0, 8192 / np.sqrt(2), (4, 1024))
    x = np.round(x.real) + 1j * np.round(x.imag)
    error = fft.fft1024(x) - np.fft.fft(x, axis=1) / 32
    rms = np.sqrt(np.mean(np.abs(error) ** 2))
    peak = np.max(np.abs(error))
    if rms > 2.0 or peak > 16.0:
        return f"error against the float FFT is {rms:.2f} LSB RMS, {peak:.1f} peak"
    pairs = np.stack([x.real, x.imag], axis=-1).astype(np.int64)
    if not np.array_equal(fft.fft1024(pairs)[..., 0], fft.fft1024(x).real.astype(np.int64)):
        return "complex and I/Q-pair forms disagree"
    return None


def check_vectors():
    with tempfile.TemporaryDirectory() as folder:
        fft.write_cases(folder)
        for name in sorted(os.listdir(folder)):
            committed = os.path.join(ROOT, "tests", "cases", "fft", name)
            if not os.path.exists(committed):
                return f"tests/cases/fft/{name} is missing"
            with open(os.path.join(folder, name)) as fresh, open(committed) as stored:
                if fresh.read() != stored.read():
                    return f"tests/cases/fft/{name} differs from model/fft.py"
    return None


def main():
    failed = False
    for name, check in (("fft_model_accuracy", check_accuracy), ("fft_vectors_current", check_vectors)):
        reason = check()
        if reason:
            print(f"FAIL {name}: {reason}")
            failed = True
        else:
            print(f"PASS {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
