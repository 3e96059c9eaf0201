"""Eight receive chains: gain, offset and timing errors, 12-bit ADC and LVDS port words."""

import numpy as np

from model import sounding

PORTS = 4
CHAINS = 8
FULL_SCALE = 2048
WORD0 = 1 << 12
FRAME_PULSE = 1 << 13


class Chains:
    """Impairments of the eight chains and four ports.

    gain and offset_i/offset_q (LSB) act as x = gain * scale * s + offset;
    timing is each chain's sampling-time error in samples (positive = late);
    skew is, per port, the true sample index that the port marks as the frame
    boundary; drift is a relative clock error per port; stops lists, per port,
    (sample, cycles) where the port clock stops for that many cycles before
    the words of that sample."""

    def __init__(self, scale, gain=None, offset_i=None, offset_q=None, timing=None,
                 skew=None, drift=None, stops=None):
        self.scale = scale
        self.gain = np.ones(CHAINS) if gain is None else np.asarray(gain, dtype=float)
        self.offset_i = np.zeros(CHAINS) if offset_i is None else np.asarray(offset_i, dtype=float)
        self.offset_q = np.zeros(CHAINS) if offset_q is None else np.asarray(offset_q, dtype=float)
        self.timing = np.zeros(CHAINS) if timing is None else np.asarray(timing, dtype=float)
        self.skew = [0] * PORTS if skew is None else list(skew)
        self.drift = [0.0] * PORTS if drift is None else list(drift)
        self.stops = [[] for _ in range(PORTS)] if stops is None else [list(s) for s in stops]

    def chain_drift(self):
        """Relative clock error of each chain, or None when every port is exact."""
        if not any(self.drift):
            return None
        return np.repeat(np.asarray(self.drift, dtype=float), 2)

    def to_dict(self):
        """Plain values for a case description."""
        return {
            "scale": self.scale,
            "gain": self.gain.tolist(),
            "offset_i": self.offset_i.tolist(),
            "offset_q": self.offset_q.tolist(),
            "timing": self.timing.tolist(),
            "skew": self.skew,
            "drift": self.drift,
            "stops": self.stops,
        }

    @classmethod
    def from_dict(cls, values):
        """Chains from the values of to_dict."""
        return cls(values["scale"], values["gain"], values["offset_i"], values["offset_q"],
                   values["timing"], values["skew"], values["drift"], values["stops"])


def random_chains(rng, scale, gain_spread=0.05, offset_spread=20, timing_spread=0.4, skew_spread=3):
    """Chains with uniform random errors of the given spreads."""
    return Chains(
        scale,
        gain=1 + rng.uniform(-gain_spread, gain_spread, CHAINS),
        offset_i=np.round(rng.uniform(-offset_spread, offset_spread, CHAINS), 2),
        offset_q=np.round(rng.uniform(-offset_spread, offset_spread, CHAINS), 2),
        timing=rng.uniform(-timing_spread, timing_spread, CHAINS),
        skew=[int(v) for v in rng.integers(-skew_spread, skew_spread + 1, PORTS)],
    )


def quantize(signal, chains):
    """12-bit I and Q (int64 arrays, shape of signal) of the antenna signals."""
    gain = chains.gain[:, None] * chains.scale
    i_part = np.floor(gain * signal.real + chains.offset_i[:, None] + 0.5)
    q_part = np.floor(gain * signal.imag + chains.offset_q[:, None] + 0.5)
    i_part = np.clip(i_part, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    q_part = np.clip(q_part, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)
    return i_part, q_part


def port_words(i_part, q_part, port, first_sample, skew=0, stops=()):
    """14-bit port words {frame_pulse, word0, data[11:0]} of one port.

    i_part and q_part are (8, N) samples for port-clock sample indices
    first_sample..first_sample+N-1. The frame pulse goes on the sample whose
    index is skew modulo the frame length. Words lost to a stopped clock are
    left out, so the returned stream is what the port actually delivers."""
    count = i_part.shape[1]
    words = np.zeros((count, 4), dtype=np.int64)
    words[:, 0] = i_part[2 * port] & 0xFFF
    words[:, 1] = q_part[2 * port] & 0xFFF
    words[:, 2] = i_part[2 * port + 1] & 0xFFF
    words[:, 3] = q_part[2 * port + 1] & 0xFFF
    words[:, 0] |= WORD0

    index = first_sample + np.arange(count)
    words[(index - skew) % sounding.FRAME_SAMPLES == 0, 0] |= FRAME_PULSE

    stream = words.reshape(-1)
    keep = np.ones(stream.size, dtype=bool)
    for sample, cycles in stops:
        begin = 4 * (sample - first_sample)
        keep[max(begin, 0):max(begin + cycles, 0)] = False
    return stream[keep]


def frame_pulse_samples(first_sample, count, skew=0):
    """Sample indices in a span that carry the frame pulse of a port."""
    first = first_sample + (skew - first_sample) % sounding.FRAME_SAMPLES
    return list(range(first, first_sample + count, sounding.FRAME_SAMPLES))


def ddr_bits(words):
    """Per port clock cycle, the (rise, fall) 7-bit values of data pairs 0..5 and the frame pair."""
    words = np.asarray(words, dtype=np.int64)
    data = words & 0xFFF
    rise = ((data >> 6) & 0x3F) | (((words >> 12) & 1) << 6)
    fall = (data & 0x3F) | (((words >> 13) & 1) << 6)
    return rise, fall


def deframe(words):
    """Inverse of port_words for an unbroken stream: (i0, q0, i1, q1, pulse) per sample."""
    words = np.asarray(words, dtype=np.int64)
    starts = np.nonzero(words & WORD0)[0]
    starts = starts[starts + 4 <= words.size]
    data = words & 0xFFF
    signed = np.where(data >= 2048, data - 4096, data)
    fields = [signed[starts + offset] for offset in range(4)]
    pulse = (words[starts] >> 13) & 1
    return fields + [pulse]


def ideal_calibration(chains, base_delay=2.0):
    """Register values that cancel the chains' own errors (front correction format).

    Every chain is delayed by base_delay + timing so that all eight end up
    base_delay samples behind the timeline."""
    delay = base_delay + chains.timing
    if np.any(delay < 0) or np.any(delay >= 16):
        raise ValueError("chain delay out of the 0..15 sample range")
    int_delay = np.floor(delay).astype(int)
    mu = np.round((delay - int_delay) * 65536).astype(int)
    carry = mu >= 65536
    int_delay[carry] += 1
    mu[carry] = 0
    return {
        "gain": [int(round(16384 / g)) for g in chains.gain],
        "offset_i": [int(round(v)) for v in chains.offset_i],
        "offset_q": [int(round(v)) for v in chains.offset_q],
        "int_delay": [int(v) for v in int_delay],
        "mu": [int(v) for v in mu],
        "port_offset": [int(v) for v in chains.skew],
    }
