"""Single-path UE channel with Doppler, per-antenna phase and white noise."""

import numpy as np

from model import sounding

ANTENNAS = 8
CARRIER = 3.5e9
OCCUPIED_FRACTION = sounding.ACTIVE_SUBCARRIERS / sounding.FFT_SIZE


class UE:
    """A sounding UE seen over one path.

    delay is in samples at timeline sample 0 and moves by delay_rate samples
    per second; doppler in Hz; phases holds the path phase at each antenna in
    radians; power is the mean power per sample during a symbol."""

    def __init__(self, ue, delay, delay_rate=0.0, doppler=0.0, phases=None, power=1.0):
        self.ue = ue
        self.delay = delay
        self.delay_rate = delay_rate
        self.doppler = doppler
        self.phases = np.zeros(ANTENNAS) if phases is None else np.asarray(phases, dtype=float)
        self.power = power

    def delay_at(self, time):
        """Path delay in samples at a timeline sample."""
        return self.delay + self.delay_rate * time / sounding.SAMPLE_RATE


def moving_ue(ue, delay, doppler, phases=None, power=1.0):
    """UE whose delay moves as its Doppler implies at the assumed carrier."""
    rate = -doppler / CARRIER * sounding.SAMPLE_RATE
    return UE(ue, delay, rate, doppler, phases, power)


def noise_power(snr_db, signal_power):
    """Complex noise variance per sample that gives snr_db over the occupied band."""
    return signal_power * (1.0 / OCCUPIED_FRACTION) / 10 ** (snr_db / 10)


def signal_power(snr_db, noise_variance):
    """UE power per sample that gives snr_db against a noise variance."""
    return noise_variance * OCCUPIED_FRACTION * 10 ** (snr_db / 10)


def white_noise(rng, shape, variance):
    """Circular complex Gaussian noise of a given variance per sample."""
    scale = np.sqrt(variance / 2)
    return scale * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def _occasion_span(window, delay):
    """Received samples of a symbol with its 72-sample prefix and a path delay."""
    first = int(np.ceil(window - sounding.CP_OTHER + delay))
    last = int(np.ceil(window + sounding.FFT_SIZE + delay))
    return first, last


def add_occasion(out, start, ue, window, root, comb, shift, timing=None, drift=None):
    """Add one sounding symbol of a UE to out (antennas, samples) starting at timeline sample start.

    window is the timeline sample of the symbol's FFT window. timing gives each
    chain's sampling-time error in samples (a chain samples late by that much),
    drift each chain's relative clock error (None for none)."""
    antennas, length = out.shape
    timing = np.zeros(antennas) if timing is None else np.asarray(timing, dtype=float)
    path_delay = ue.delay_at(window)
    amplitude = np.sqrt(ue.power)

    for antenna in range(antennas):
        offset = path_delay - timing[antenna]
        first, last = _occasion_span(window, offset)
        if drift is not None and drift[antenna] != 0:
            # sample n is taken at n * (1 + drift), so the symbol sits at other indices
            first = int(np.floor(first / (1 + drift[antenna])))
            last = int(np.ceil(last / (1 + drift[antenna])))
        first = max(first - 2, start)
        last = min(last + 2, start + length)
        if first >= last:
            continue
        n = np.arange(first, last)

        if drift is None or drift[antenna] == 0:
            times = n + timing[antenna]
            period = sounding.symbol_waveform(root, comb, shift, offset)
            values = period[(n - window) % sounding.FFT_SIZE]
        else:
            # a drifting clock needs the symbol at arbitrary times, so synthesize directly
            times = n + timing[antenna] + drift[antenna] * n
            k, comb_value = sounding.comb_values(root, comb, shift)
            scale = sounding.FFT_SIZE / np.sqrt(sounding.COMB_LENGTH) / sounding.FFT_SIZE
            phase = np.outer(times - path_delay - window, k) * (2j * np.pi / sounding.FFT_SIZE)
            values = np.exp(phase) @ (comb_value * scale)

        since_window = times - path_delay - window
        inside = (since_window >= -sounding.CP_OTHER) & (since_window < sounding.FFT_SIZE)
        rotation = np.exp(1j * (ue.phases[antenna] + 2 * np.pi * ue.doppler * times / sounding.SAMPLE_RATE))
        out[antenna, first - start:last - start] += np.where(inside, amplitude * rotation * values, 0)


def render(occasions, ues, start, length, timing=None, drift=None, noise_variance=0.0, rng=None):
    """Antenna signals for timeline samples start..start+length-1.

    occasions is a list of (ue, window, root, comb, shift); ues maps UE number to UE."""
    out = np.zeros((ANTENNAS, length), dtype=complex)
    for ue_number, window, root, comb, shift in occasions:
        add_occasion(out, start, ues[ue_number], window, root, comb, shift, timing, drift)
    if noise_variance > 0:
        out += white_noise(rng, out.shape, noise_variance)
    return out


def schedule_occasions(table, roots, first_slot, slots, sf_offset=0, present=None):
    """(ue, window, root, comb, shift) of every scheduled occasion in a run of slots.

    first_slot counts slots from timeline sample 0 (superframe 0, slot 0);
    present, when given, is the set of UEs that transmit."""
    occasions = []
    for absolute in range(first_slot, first_slot + slots):
        slot = (absolute + sf_offset) % sounding.SUPERFRAME_SLOTS
        for ue, symbol, comb, shift in sounding.slot_cells(table, slot):
            if present is not None and ue not in present:
                continue
            window = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol)
            occasions.append((ue, window, sounding.root_of(roots, symbol, comb), comb, shift))
    return occasions
