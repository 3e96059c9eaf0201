"""Bit-exact model of the front end: chain correction and tone correlator.

Run as a script to write the unit test vectors into tests/cases/front/ and
the tone table into rtl/dsp/front_tone_rom.v.
"""

import math
import os
import sys

import numpy as np

# window positions within a slot
SLOT_SAMPLES = 15360
SYMBOL_SAMPLES = 1096
WINDOW_START = 88
WINDOW_SAMPLES = 1024
SOUNDING_SYMBOLS = range(10, 14)

GAIN_SHIFT = 10          # g in Q2.14 times 16
SIGMA_FACTOR = 87381     # round(4/3 * 65536)
TONE_TABLE_BITS = 9
TONE_AMPLITUDE = 32767
TONE_PRODUCT_SHIFT = 7
TONE_OUTPUT_SHIFT = 8
TONE_LENGTH_MIN = 1
TONE_LENGTH_MAX = 20

# A run applied at a slot boundary takes slot samples 1 to N. dsp takes the
# copy at the end of the dsp_slot_start cycle, which is the capture cycle of
# sample 0, so the correlator sees the edge while sample 0 is already in lane 0.
TONE_RUN_START = 1

# host calibration: base delay of every chain, and the residual limits
CALIBRATION_BASE_DELAY = 2
RESIDUAL_OFFSET_LSB = 1.0
RESIDUAL_GAIN = 0.01
RESIDUAL_DELAY = 0.01


def saturate(value, bits):
    """Clamp an int or int64 array to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def gain_stage(x, offset, gain):
    """sat16(round(g * (x - o) * 16)) with g in Q2.14, on int64 arrays."""
    v = np.asarray(x, dtype=np.int64) - int(offset)
    return saturate((int(gain) * v + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT, 16)


def sigma(mu):
    """Last Horner factor 4*mu/3 in Q0.16, as the shift-add in the RTL forms it."""
    return (int(mu) * SIGMA_FACTOR + (1 << 15)) >> 16


def farrow(a, b, c, d, mu):
    """Cubic Lagrange value between b and c at fraction mu/65536 from b.

    a, b, c, d are int64 arrays of successive samples, a the newest. The
    Horner sums are scaled by 1/8 so that every product fits one 18 x 18
    multiplier. For 16-bit taps |u2| <= 49151 and |u1| <= 55295."""
    a, b, c, d = (np.asarray(v, dtype=np.int64) for v in (a, b, c, d))
    mu = int(mu)
    c3 = (d - a) + 3 * (b - c)
    c2 = 3 * (a + c) - 6 * b
    c1 = 6 * c - 2 * a - 3 * b - d
    p3 = (c3 >> 2) * mu
    u2 = ((c2 << 14) + p3 + (1 << 16)) >> 17
    p2 = u2 * mu
    u1 = ((c1 << 13) + p2 + (1 << 15)) >> 16
    p1 = u1 * sigma(mu)
    return saturate(b + ((p1 + (1 << 15)) >> 16), 16)


def correct_chain(x_i, x_q, gain, offset_i, offset_q, int_delay, mu, lost=None):
    """One chain: (I, Q) int64 outputs on the input's timeline positions."""
    r_i = gain_stage(x_i, offset_i, gain)
    r_q = gain_stage(x_q, offset_q, gain)
    if lost is not None:
        r_i = np.where(lost, 0, r_i)
        r_q = np.where(lost, 0, r_q)
    n = r_i.size
    outputs = []
    for r in (r_i, r_q):
        # samples outside the given range are zero
        padded = np.concatenate([np.zeros(int(int_delay) + 2, dtype=np.int64), r,
                                 np.zeros(1, dtype=np.int64)])
        base = int(int_delay) + 2
        position = np.arange(n) - int(int_delay) + base
        a = padded[position + 1]
        b = padded[position]
        c = padded[position - 1]
        d = padded[position - 2]
        outputs.append(farrow(a, b, c, d, mu))
    return outputs[0], outputs[1]


def correct_half(samples, cal, lost=None):
    """Corrected samples of one half, bit-exact with chain_correction.

    samples is (4, N) complex with 12-bit integer parts, sample n at timeline
    position n. cal holds four-entry lists gain (Q2.14), offset_i, offset_q,
    int_delay and mu (Q0.16). Output n is the corrected input interpolated at
    n - int_delay - mu/65536, so the last output needs sample N, which is taken
    as zero. lost, if given, is a (4, N) bool array of samples forced to zero
    after the gain stage, as the RTL does for a lost port."""
    samples = np.asarray(samples)
    x_i = np.real(samples).astype(np.int64)
    x_q = np.imag(samples).astype(np.int64)
    out = np.zeros(samples.shape, dtype=complex)
    for antenna in range(samples.shape[0]):
        y_i, y_q = correct_chain(x_i[antenna], x_q[antenna], cal["gain"][antenna],
                                 cal["offset_i"][antenna], cal["offset_q"][antenna],
                                 cal["int_delay"][antenna], cal["mu"][antenna],
                                 None if lost is None else np.asarray(lost)[antenna])
        out[antenna] = y_i + 1j * y_q
    return out


def window_position(slot_sample):
    """(symbol, index) of a slot sample inside a sounding window, or None."""
    for symbol in SOUNDING_SYMBOLS:
        start = SYMBOL_SAMPLES * symbol + WINDOW_START
        if start <= slot_sample < start + WINDOW_SAMPLES:
            return symbol, slot_sample - start
    return None


# tone correlator

def tone_table():
    """Quarter-wave table of (cos, sin) at k * 2 pi / 2048, k = 0..511."""
    table = []
    for k in range(1 << TONE_TABLE_BITS):
        angle = 2 * math.pi * k / (4 << TONE_TABLE_BITS)
        table.append((int(math.floor(TONE_AMPLITUDE * math.cos(angle) + 0.5)),
                      int(math.floor(TONE_AMPLITUDE * math.sin(angle) + 0.5))))
    return table


TONE_TABLE = tone_table()


def tone_reference(phase):
    """(cos, sin) of a 32-bit phase, as the table and quadrant logic give them."""
    quadrant = (phase >> 30) & 3
    c, s = TONE_TABLE[(phase >> (32 - 2 - TONE_TABLE_BITS)) & ((1 << TONE_TABLE_BITS) - 1)]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def tone_length(length_log2):
    """Correlation length exponent after clamping to the supported range."""
    return min(max(int(length_log2), TONE_LENGTH_MIN), TONE_LENGTH_MAX)


def tone_correlate(samples, step, length_log2, lost=None):
    """Tone correlator results of one half, as read back from tone_rd_data.

    samples is (4, N) complex 12-bit, the samples from the start of the run
    (N at least the correlation length). Returns 32 words: per chain a, words
    4a..4a+3 hold sum(x_i), sum(x_q), and the real and imaginary parts of the
    correlation sum, then the status word and zeros. Chains 0 and 1 correlate
    the even samples and chains 2 and 3 the odd ones."""
    samples = np.asarray(samples)
    length = tone_length(length_log2)
    count = 1 << length
    x_i = np.real(samples[:, :count]).astype(np.int64)
    x_q = np.imag(samples[:, :count]).astype(np.int64)
    mean_i = [int(v) for v in x_i.sum(axis=1)]
    mean_q = [int(v) for v in x_q.sum(axis=1)]
    corr_re = [0] * 4
    corr_im = [0] * 4
    for n in range(count):
        c, s = tone_reference((int(step) * n) & 0xFFFFFFFF)
        pair = (0, 1) if n % 2 == 0 else (2, 3)
        for a in pair:
            xi, xq = int(x_i[a, n]), int(x_q[a, n])
            corr_re[a] += (xi * c + xq * s) >> TONE_PRODUCT_SHIFT
            corr_im[a] += (xq * c - xi * s) >> TONE_PRODUCT_SHIFT
    lost_seen = 0
    if lost is not None:
        for a in range(4):
            if np.any(np.asarray(lost)[a, :count]):
                lost_seen |= 1 << a
    words = []
    for a in range(4):
        words += [mean_i[a], mean_q[a], corr_re[a] >> TONE_OUTPUT_SHIFT, corr_im[a] >> TONE_OUTPUT_SHIFT]
    words.append((1 << 31) | (lost_seen << 16) | length)
    words += [0] * (32 - len(words))
    return [w & 0xFFFFFFFF for w in words]


def tone_estimate(words, step, length_log2):
    """Gain, offset and phase of each chain from the correlator words.

    Returns per chain (offset_i, offset_q, amplitude, phase in radians) with
    the amplitude in input LSB. The correlation sums cover half the samples."""
    length = tone_length(length_log2)
    signed = [w - (1 << 32) if w >= 1 << 31 else w for w in words]
    results = []
    for a in range(4):
        offset_i = signed[4 * a] / (1 << length)
        offset_q = signed[4 * a + 1] / (1 << length)
        corr = complex(signed[4 * a + 2], signed[4 * a + 3]) * (1 << 15) / (1 << (length - 1))
        corr /= TONE_AMPLITUDE
        results.append((offset_i, offset_q, abs(corr), math.atan2(corr.imag, corr.real)))
    return results


def _signed(word):
    return word - (1 << 32) if word >= 1 << 31 else word


def _round(value):
    return int(math.floor(value + 0.5))


def _tone_chain(words, chain):
    """(sum_i, sum_q, magnitude, phase) of a chain from the 34 words of both halves.

    The operations and their order are those of the testbench host, so that
    both give the same registers from the same words."""
    base = 17 * (chain // 4) + 4 * (chain % 4)
    sum_i, sum_q, real, imag = (_signed(words[base + k]) for k in range(4))
    return sum_i, sum_q, math.sqrt(float(real) * real + float(imag) * imag), math.atan2(imag, real)


def _wrap(angle):
    while angle >= math.pi:
        angle -= 2 * math.pi
    while angle < -math.pi:
        angle += 2 * math.pi
    return angle


def calibration_registers(words, step, length_log2, base_delay=CALIBRATION_BASE_DELAY):
    """Gain, offset and delay registers of the eight chains from one tone run.

    words are the 34 words of both halves (17 each). Chain 0 is the reference
    for gain and timing."""
    length = tone_length(length_log2)
    omega = 2 * math.pi * step / 4294967296.0
    chains = [_tone_chain(words, chain) for chain in range(8)]
    cal = {"gain": [], "offset_i": [], "offset_q": [], "int_delay": [], "mu": []}
    for sum_i, sum_q, magnitude, phase in chains:
        delay = base_delay + _wrap(phase - chains[0][3]) / omega
        int_delay = int(math.floor(delay))
        mu = _round((delay - int_delay) * 65536.0)
        if mu == 65536:
            int_delay, mu = int_delay + 1, 0
        if not 0 <= int_delay <= 15:
            raise ValueError("chain delay out of the 0..15 sample range")
        cal["gain"].append(min(_round(16384.0 * chains[0][2] / magnitude), 65535))
        cal["offset_i"].append(_round(sum_i / float(1 << length)))
        cal["offset_q"].append(_round(sum_q / float(1 << length)))
        cal["int_delay"].append(int_delay)
        cal["mu"].append(mu)
    return cal


def calibration_residuals(words, cal, step, length_log2, base_delay=CALIBRATION_BASE_DELAY):
    """Per chain (offset I, offset Q in LSB, gain, delay in samples) left after cal, seen by a tone run."""
    length = tone_length(length_log2)
    omega = 2 * math.pi * step / 4294967296.0
    chains = [_tone_chain(words, chain) for chain in range(8)]
    reference = cal["gain"][0] * chains[0][2]
    residuals = []
    for chain, (sum_i, sum_q, magnitude, phase) in enumerate(chains):
        applied = cal["int_delay"][chain] + cal["mu"][chain] / 65536.0
        residuals.append((sum_i / float(1 << length) - cal["offset_i"][chain],
                          sum_q / float(1 << length) - cal["offset_q"][chain],
                          cal["gain"][chain] * magnitude / reference - 1.0,
                          base_delay + _wrap(phase - chains[0][3]) / omega - applied))
    return residuals


# generator

TONE_ROM_PATH = os.path.join("rtl", "dsp", "front_tone_rom.v")
CASES_DIR = os.path.join("tests", "cases", "front")


def write_tone_rom(path):
    """Verilog case ROM of the tone table, cos in the upper half."""
    lines = ["// quarter-wave tone table, generated by model/front.py",
             "module front_tone_rom (",
             "    input             clk,",
             "    input      [8:0]  addr,",
             "    output reg [31:0] data",
             ");",
             "    always @(posedge clk) begin",
             "        case (addr)"]
    for k, (c, s) in enumerate(TONE_TABLE):
        lines.append("            9'd%d: data <= {16'sd%d, 16'sd%d};" % (k, c, s))
    lines += ["            default: data <= 32'd0;",
              "        endcase",
              "    end",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def hex_word(value, bits):
    """Two's complement hex digits of a value in the given width."""
    return "%0*x" % ((bits + 3) // 4, int(value) & ((1 << bits) - 1))


def case_samples(rng, count, amplitude):
    """(4, count) complex port samples: one tone per antenna with noise."""
    t = np.arange(count)
    samples = np.zeros((4, count), dtype=complex)
    for a in range(4):
        frequency = 0.03 + 0.07 * a
        phase = rng.uniform(0, 2 * math.pi)
        tone = amplitude * np.exp(1j * (2 * math.pi * frequency * t + phase))
        noise = rng.normal(0, amplitude / 8, count) + 1j * rng.normal(0, amplitude / 8, count)
        value = tone + noise
        samples[a] = np.clip(np.round(value.real), -2048, 2047) + 1j * np.clip(np.round(value.imag), -2048, 2047)
    return samples


def apply_case(rng, first_position, count, cal, new_cal, amplitude):
    """A new calibration copy applied at the slot boundary inside the run.

    The file is that of correction_case with the old copy, plus N lines with
    the new copy and A lines with outputs of the new slot that must come from
    the new copy alone. A lines are checked whether or not the word is in a
    window. An output of the new slot is whole once all its taps come from
    slot sample 1 on, because sample 0 is still corrected with the old copy."""
    samples = case_samples(rng, count, amplitude)
    text, _ = correction_case("apply", rng, first_position, count, cal, amplitude, samples=samples)
    lines = text.rstrip("\n").split("\n")
    out = correct_half(samples, new_cal)
    settle = max(int(v) for v in new_cal["int_delay"]) + 3
    boundary = SLOT_SAMPLES - first_position % SLOT_SAMPLES
    extra = []
    for a in range(4):
        extra.append("N %d %d %d %d %d %d" % (a, new_cal["gain"][a], new_cal["offset_i"][a],
                                              new_cal["offset_q"][a], new_cal["int_delay"][a], new_cal["mu"][a]))
    for k in range(boundary + settle, count - 2):
        for a in range(4):
            extra.append("A %d %d %s %s" % (k, a, hex_word(np.real(out[a, k]), 16),
                                            hex_word(np.imag(out[a, k]), 16)))
    return "\n".join(lines[:5] + extra + lines[5:]) + "\n"


def correction_case(name, rng, first_position, count, cal, amplitude, lost_span=None, samples=None):
    """Inputs and expected stream of one correction run.

    The file holds a header, a calibration line per chain, one input line per
    sample (timeline sample, four antennas' I and Q, lost bits), the number
    of leading samples whose outputs are not checked, and one expected line
    per valid output word (input index, first flag, antenna, I, Q, symbol at
    a first)."""
    positions = np.arange(first_position, first_position + count)
    if samples is None:
        samples = case_samples(rng, count, amplitude)
    lost = np.zeros((4, count), dtype=bool)
    if lost_span is not None:
        port, start, stop = lost_span
        lost[2 * port:2 * port + 2, start:stop] = True
        samples[2 * port:2 * port + 2, start:stop] = 0
    out = correct_half(samples, cal, lost)
    lines = ["# generated by model/front.py (correction_case %s)" % name]
    for a in range(4):
        lines.append("C %d %d %d %d %d %d" % (a, cal["gain"][a], cal["offset_i"][a], cal["offset_q"][a],
                                              cal["int_delay"][a], cal["mu"][a]))
    for k in range(count):
        words = []
        for a in range(4):
            words.append(hex_word(np.real(samples[a, k]), 12))
            words.append(hex_word(np.imag(samples[a, k]), 12))
        lost_bits = int(lost[0, k]) | int(lost[2, k]) << 1
        lines.append("I %d %s %d" % (positions[k] % SLOT_SAMPLES, " ".join(words), lost_bits))
    expected = 0
    # Outputs that still read taps from before the first input are not
    # checked, because the RTL delay line is not cleared.
    warm_up = max(int(v) for v in cal["int_delay"]) + 3
    lines.append("S %d" % warm_up)
    # the RTL emits position n once sample n + 2 has entered
    for k in range(warm_up, count - 2):
        place = window_position(int(positions[k]) % SLOT_SAMPLES)
        if place is None:
            continue
        symbol, index = place
        # a window is sent only if its first sample was presented
        if k - index < 0:
            continue
        for a in range(4):
            lines.append("E %d %d %d %s %s %d" % (k, int(index == 0 and a == 0), a,
                                                   hex_word(np.real(out[a, k]), 16),
                                                   hex_word(np.imag(out[a, k]), 16),
                                                   symbol if index == 0 else 0))
            expected += 1
    lines.append("")
    return "\n".join(lines), expected


def tone_case(rng, count_log2, step):
    """Inputs and expected words of one tone correlator run."""
    count = 1 << count_log2
    n = np.arange(count + 8)
    samples = np.zeros((4, n.size), dtype=complex)
    omega = 2 * math.pi * step / 2.0 ** 32
    for a in range(4):
        amplitude = 900 + 150 * a
        value = (amplitude * np.exp(1j * (omega * n + 0.4 * a + 0.1)) + (17 - 9 * a) + 1j * (-5 + 4 * a)
                 + rng.normal(0, 3, n.size) + 1j * rng.normal(0, 3, n.size))
        samples[a] = np.round(value.real) + 1j * np.round(value.imag)
    words = tone_correlate(samples, step, count_log2)
    lines = ["# generated by model/front.py (tone_case)", "T %d %d" % (step, count_log2)]
    for k in range(n.size):
        lines.append("I " + " ".join(hex_word(np.real(samples[a, k]), 12) + " " + hex_word(np.imag(samples[a, k]), 12)
                                     for a in range(4)))
    for address, word in enumerate(words):
        lines.append("W %d %08x" % (address, word))
    lines.append("")
    return "\n".join(lines)


def main(root="."):
    """Write the tone ROM and the unit test vectors."""
    rng = np.random.default_rng(20261)
    os.makedirs(os.path.dirname(os.path.join(root, TONE_ROM_PATH)), exist_ok=True)
    write_tone_rom(os.path.join(root, TONE_ROM_PATH))
    cases = os.path.join(root, CASES_DIR)
    os.makedirs(cases, exist_ok=True)

    nominal = {"gain": [16384, 17010, 15800, 16700], "offset_i": [12, -7, 3, -40],
               "offset_q": [-5, 9, 22, 1], "int_delay": [2, 0, 5, 15], "mu": [0, 21000, 65535, 32768]}
    text, _ = correction_case("nominal", rng, 11000, 700, nominal, 700)
    with open(os.path.join(cases, "correction_nominal.txt"), "w") as handle:
        handle.write(text)

    # end of window 13 and the wrap into the next slot
    text, _ = correction_case("wrap", rng, 14300, 1300, nominal, 1200)
    with open(os.path.join(cases, "correction_wrap.txt"), "w") as handle:
        handle.write(text)

    # full-scale input, large gains and offsets to reach every saturation
    extreme = {"gain": [65535, 4000, 32768, 16384], "offset_i": [-2048, 2047, 0, 100],
               "offset_q": [2047, -2048, 0, -100], "int_delay": [7, 1, 0, 3], "mu": [65535, 1, 40000, 12345]}
    text, _ = correction_case("extreme", rng, 12100, 500, extreme, 2600, lost_span=(1, 150, 230))
    with open(os.path.join(cases, "correction_extreme.txt"), "w") as handle:
        handle.write(text)

    with open(os.path.join(cases, "tone.txt"), "w") as handle:
        handle.write(tone_case(rng, 10, 0x0A3D70A4 * 3))

    # a copy applied at the boundary after window 13, every delay moved
    moved = {"gain": [16876, 17520, 16274, 17201], "offset_i": [16, -3, 7, -36],
             "offset_q": [-9, 5, 18, -3], "int_delay": [3, 1, 4, 14], "mu": [19661, 45000, 32768, 13107]}
    with open(os.path.join(cases, "correction_apply.txt"), "w") as handle:
        handle.write(apply_case(rng, 14300, 1300, nominal, moved, 1200))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else ".")
