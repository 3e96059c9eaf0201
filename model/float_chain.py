"""Floating-point receiver from 12-bit chain samples to windows and reports."""

import numpy as np

from model import sounding
from model.track import Tracker

CORRECTION_SCALE = 16.0
FFT_SCALE = 1.0 / 32
COMB_SCALE = 1.0 / 64
MARGIN_BEFORE = 32
MARGIN_AFTER = 8


def lagrange_delay(x, delay):
    """Delay a sampled signal by a fractional number of samples with cubic Lagrange.

    Output n is the input interpolated at n - delay from the two samples on
    each side; samples outside x count as zero."""
    position = np.arange(x.size) - delay
    base = np.floor(position).astype(int)
    fraction = position - base
    weights = (
        -fraction * (fraction - 1) * (fraction - 2) / 6,
        (fraction + 1) * (fraction - 1) * (fraction - 2) / 2,
        -(fraction + 1) * fraction * (fraction - 2) / 2,
        (fraction + 1) * fraction * (fraction - 1) / 6,
    )
    out = np.zeros(x.size, dtype=complex)
    for offset, weight in zip(range(-1, 3), weights):
        index = base + offset
        inside = (index >= 0) & (index < x.size)
        out += np.where(inside, x[np.clip(index, 0, x.size - 1)], 0) * weight
    return out


def correct(i_part, q_part, chains, base_delay=2.0, lost=None):
    """Ideal correction of (8, N) 12-bit samples: offset, gain, delay by base_delay + timing.

    Samples marked in the lost mask are zero after the gain, as in the RTL."""
    out = np.zeros(i_part.shape, dtype=complex)
    for chain in range(i_part.shape[0]):
        centred = (i_part[chain] - chains.offset_i[chain]) + 1j * (q_part[chain] - chains.offset_q[chain])
        scaled = centred * CORRECTION_SCALE / chains.gain[chain]
        if lost is not None:
            scaled = np.where(lost[chain], 0, scaled)
        out[chain] = lagrange_delay(scaled, base_delay + chains.timing[chain])
    return out


def fft_window(corrected):
    """Bins in natural order, 1/32 of the unscaled DFT, of (antennas, 1024) samples."""
    return np.fft.fft(corrected, axis=-1) * FFT_SCALE


def comb_taps(bins, root, comb):
    """256 taps per antenna of one comb, de-spread and transformed back at 1/64."""
    k = sounding.comb_subcarriers(comb) % sounding.FFT_SIZE
    sequence = sounding.zadoff_chu(root)[np.arange(sounding.COMB_LENGTH) % sounding.ZC_LENGTH]
    comb_bins = np.zeros((bins.shape[0], 256), dtype=complex)
    comb_bins[:, k >> 2] = bins[:, k] * np.conj(sequence)
    return np.fft.ifft(comb_bins, axis=-1) * 256 * COMB_SCALE


def cut(taps, shift, start):
    """32-tap window of a (antennas, 256) comb output."""
    index = (128 * shift + start + np.arange(32)) % 256
    return taps[:, index]


class FloatChain:
    """Floating-point receiver: ideal correction, FFT, comb transform and the float tracker."""

    def __init__(self, chains, roots=None, params=None, ues=96, base_delay=2.0):
        self.chains = chains
        self.roots = list(sounding.DEFAULT_ROOTS if roots is None else roots)
        self.base_delay = base_delay
        self.tracker = Tracker(params, arithmetic="float", ues=ues)

    def corrected(self, i_part, q_part, lost=None):
        """(8, N) corrected samples; lost samples (mask as in chain.lost_mask) are zero before the delay."""
        from model.chain import lost_mask
        return correct(i_part, q_part, self.chains, self.base_delay, lost_mask(lost, np.shape(i_part)))

    def comb_outputs(self, corrected, offset, symbol, combs=range(4)):
        """Comb transform of one symbol: (4 combs, 8 antennas, 256), zeros for combs not asked for."""
        bins = fft_window(corrected[:, offset:offset + sounding.FFT_SIZE])
        outputs = np.zeros((4, corrected.shape[0], 256), dtype=complex)
        for comb in combs:
            outputs[comb] = comb_taps(bins, sounding.root_of(self.roots, symbol, comb), comb)
        return outputs

    def cut(self, outputs, comb, shift, start):
        """(8, 32) window of one (comb, shift) with a window start."""
        return cut(outputs[comb], shift, start)

    def symbol_windows(self, i_part, q_part, segment_start, window, cuts, lost=None):
        """Windows of one sounding symbol.

        i_part, q_part hold (8, N) samples from timeline sample segment_start,
        covering at least 32 samples before and 8 after the FFT window at
        timeline sample window; cuts lists (symbol, comb, shift, start) and the
        result lists one (8, 32) window per cut."""
        corrected = self.corrected(i_part, q_part, lost)
        symbol = cuts[0][0] if cuts else 10
        combs = sorted({comb for _, comb, _, _ in cuts})
        outputs = self.comb_outputs(corrected, window - segment_start, symbol, combs)
        return [self.cut(outputs, comb, shift, start) for _, comb, shift, start in cuts]

    def windows_batch(self, segments, symbol, comb, shift, start):
        """Windows of many occasions of one cell, as BitExactChain.windows_batch."""
        return [self.symbol_windows(i_part, q_part, segment_start, window, [(symbol, comb, shift, start)])[0]
                for i_part, q_part, segment_start, window in segments]

    def process(self, descriptor, window):
        """Pass one occasion to the float tracker."""
        return self.tracker.process(descriptor, window)
