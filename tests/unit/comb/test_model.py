"""Checks of the comb model against floating point and the waveform definition."""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import comb, sounding  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


@test
def phase_recursion():
    for root in (1, 37, 150, 200):
        q = root % 151
        p = comb.phase_indices(root)
        for n in range(153):
            m = n % 151
            assert p[n] == (q * (m * (m + 1) // 2)) % 151, (root, n)


@test
def ifft_scaling():
    rng = np.random.default_rng(3)
    re = rng.integers(-30000, 30000, (4, 256))
    im = rng.integers(-30000, 30000, (4, 256))
    t_re, t_im = comb.ifft256_int(re, im)
    reference = np.fft.ifft(re + 1j * im, axis=1) * 256 / 128
    error = np.concatenate(((t_re - np.clip(reference.real, -32768, 32767)).ravel(),
                            (t_im - np.clip(reference.imag, -32768, 32767)).ravel()))
    assert np.max(np.abs(error)) <= 6 and np.std(error) < 1.2, (np.max(np.abs(error)), np.std(error))


@test
def single_ue_peak():
    # a UE on comb 1, shift 1, delayed 9 samples peaks at tap 137 of comb 1 only
    roots = [sounding.DEFAULT_ROOTS[4 + c] for c in range(4)]
    waveform = sounding.symbol_waveform(roots[1], 1, 1, delay=9.0) * 2000.0
    spectrum = np.fft.fft(waveform) / 32.0
    bins = np.tile(np.round(spectrum.real) + 1j * np.round(spectrum.imag), (4, 1))
    taps = comb.comb_transform(bins, roots)
    peak = np.abs(taps[1, 0])
    assert int(np.argmax(peak)) == 137, int(np.argmax(peak))
    # x/64 of the de-spread comb: 153 bins of 2000 * 1024 / sqrt(153) / 32 each
    expected = 153 * 2000 * 1024 / np.sqrt(153) / 32 / 64
    assert abs(peak.max() / expected - 1) < 0.02, peak.max() / expected
    assert np.abs(taps[0, 0]).max() < 0.02 * peak.max()


@test
def window_cut():
    taps = np.arange(4 * 256).reshape(4, 256) + 0j
    window = comb.cut_window(taps, 1, 140)
    assert window.shape == (4, 32)
    assert window[2, 0] == 2 * 256 + 12 and window[2, 31] == 2 * 256 + 43
    window = comb.cut_window(taps, 0, 250)
    assert window[0, 5] == 255 and window[0, 6] == 0


@test
def descriptor_packing():
    fields = {"ue": 93, "slot": 59, "symbol": 3, "comb": 2, "shift": 1, "bank": 1,
              "window_start": 200, "buffer_index": 17, "lost": 0xA5, "dropped": 1,
              "tl_gen": 9, "sf_count": 0xBEEF}
    word = comb.pack_descriptor(fields)
    assert word >> 57 == 93 and word & 7 == 0
    assert comb.unpack_descriptor(word) == fields


@test
def rom_matches_model():
    path = os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "dsp", "comb_rom.v")
    with open(path) as handle:
        text = handle.read()
    c, s = comb.ZC[37]
    assert "8'd37: data <= {18'h%05x, 18'h%05x};" % (c & 0x3FFFF, s & 0x3FFFF) in text
    c, s = comb.TWIDDLE[256][200]
    assert "8'd200: data <= {18'h%05x, 18'h%05x};" % (c & 0x3FFFF, s & 0x3FFFF) in text


def main():
    failed = 0
    for function in TESTS:
        try:
            function()
            print("PASS model_%s" % function.__name__)
        except Exception:
            failed += 1
            reason = traceback.format_exc().strip().splitlines()[-1]
            print("FAIL model_%s: %s" % (function.__name__, reason))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
