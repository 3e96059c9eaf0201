"""UE aligner: Farrow shift, derotation and accumulator arithmetic."""

import math
import os
import sys

import numpy as np

TAPS = 32
ANTENNAS = 8

OP_LOAD = 0
OP_ADD = 1
OP_SUBTRACT = 2

SINE_BITS = 16
PHASE_BITS = 12
QUARTER = 1 << (PHASE_BITS - 2)


def sine_table():
    """Quarter-wave table, round(65536 * sin(2 pi i / 4096)) for i = 0..1023."""
    return [int(math.floor((1 << SINE_BITS) * math.sin(2 * math.pi * i / (1 << PHASE_BITS)) + 0.5))
            for i in range(QUARTER)]


SINE = sine_table()


def cos_sin(phase):
    """Table cosine and sine (Q1.16 ints) for a 16-bit phase, rounded to 12 bits."""
    index = ((int(phase) + 8) >> 4) & ((1 << PHASE_BITS) - 1)
    quadrant = index >> (PHASE_BITS - 2)
    r = index & (QUARTER - 1)
    s_r = SINE[r]
    s_c = 1 << SINE_BITS if r == 0 else SINE[QUARTER - r]
    if quadrant == 0:
        return s_c, s_r
    if quadrant == 1:
        return -s_r, s_c
    if quadrant == 2:
        return -s_c, -s_r
    return s_r, -s_c


def cubic_gain(mu):
    """Per-pass constant round((256 + mu) * 512 / 3), the (d + 1)/6 factor in Q.17."""
    return ((256 + int(mu)) * 512 + 1) // 3


def sat(value, bits):
    """Clamp an int64 array to a signed width."""
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def wrap(value, bits):
    """Two's complement wrap of an int64 array to a signed width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def _check_width(name, value, bits):
    top = 1 << (bits - 1)
    if value.size and (value.max() >= top or value.min() < -top):
        raise OverflowError("%s exceeds %d bits" % (name, bits))


def _neighbours(x, shift):
    """Taps x[t + shift + k] for k = -1..2, zero outside 0..31."""
    out = []
    for k in (-1, 0, 1, 2):
        index = np.arange(TAPS) + int(shift) + k
        inside = (index >= 0) & (index < TAPS)
        tap = np.zeros(x.shape, dtype=np.int64)
        tap[:, inside] = x[:, index[inside]]
        out.append(tap)
    return out


def farrow_terms(xm, x0, x1, x2, mu):
    """Intermediate C3h, T3, T2 and Y of the Farrow for neighbour taps x[m-1..m+2]."""
    c3h = ((x2 - xm) + 3 * (x0 - x1)) >> 1
    t3 = (xm + x1 - 2 * x0) + ((c3h * cubic_gain(mu) + (1 << 15)) >> 16)
    t2 = (x1 - x0) + ((t3 * (mu - 256) + (1 << 8)) >> 9)
    y = 2 * x0 + ((t2 * mu + (1 << 6)) >> 7)
    return c3h, t3, t2, y


def farrow_int(x, shift, mu):
    """Cubic Lagrange Farrow of one component, int64 (rows, 32); returns Y in half LSBs."""
    x = np.asarray(x, dtype=np.int64)
    terms = farrow_terms(*_neighbours(x, shift), int(mu))
    for name, value in zip(("c3h", "t3", "t2", "y"), terms):
        _check_width(name, value, 18)
    return terms[3]


def worst_case_widths():
    """Largest |C3h|, |T3|, |T2| and |Y| over full-scale sign patterns and every mu."""
    corners = np.array(np.meshgrid(*[[-32768, 32767]] * 4)).reshape(4, -1).astype(np.int64)
    worst = dict(c3h=0, t3=0, t2=0, y=0)
    for mu in range(256):
        for name, value in zip(("c3h", "t3", "t2", "y"), farrow_terms(*corners, mu)):
            worst[name] = max(worst[name], int(np.abs(value).max()))
    return worst


def derotate_int(y_re, y_im, phase):
    """Multiply Y (half LSBs) by exp(-j 2 pi phase / 65536), round and saturate to 16 bits."""
    c, s = cos_sin(phase)
    re = (y_re * c + y_im * s + (1 << 16)) >> 17
    im = (y_im * c - y_re * s + (1 << 16)) >> 17
    return sat(re, 16), sat(im, 16)


def split(window):
    """Complex array (integer valued) to int64 real and imaginary arrays."""
    window = np.asarray(window)
    re = np.asarray(np.real(window))
    im = np.asarray(np.imag(window))
    if not (np.all(re == np.round(re)) and np.all(im == np.round(im))):
        raise ValueError("fixed-point window must hold integers")
    return re.astype(np.int64), im.astype(np.int64)


def join(re, im):
    """int64 real and imaginary arrays to a complex array with integer parts."""
    return np.asarray(re, dtype=np.int64) + 1j * np.asarray(im, dtype=np.int64)


def align_window_int(re, im, shift, mu, phase):
    """Bit-exact aligned taps from int64 (8, 32) components; returns (re, im) int64."""
    y_re = farrow_int(re, shift, mu)
    y_im = farrow_int(im, shift, mu)
    return derotate_int(y_re, y_im, phase)


def align_window(window, shift, mu, phase):
    """Bit-exact aligned window: (8, 32) complex int16 in, (8, 32) complex int16 out.

    shift is the signed integer offset n, mu the Q0.8 fraction and phase the
    16-bit derotation (65536 = one turn). Tap t is the input interpolated at
    t + n + mu/256, with taps outside 0..31 taken as zero.
    """
    re, im = split(window)
    out_re, out_im = align_window_int(re, im, shift, mu, phase)
    return join(out_re, out_im)


def accumulate(sum, aligned, op):
    """Accumulator update with 18-bit two's complement wrap, as the RTL writes it.

    op 0 loads the aligned taps, 1 adds, 2 subtracts; 3 is reserved and loads.
    sum may be None for a load.
    """
    a_re, a_im = split(aligned)
    if op in (OP_ADD, OP_SUBTRACT):
        s_re, s_im = split(sum)
        sign = 1 if op == OP_ADD else -1
        return join(wrap(s_re + sign * a_re, 18), wrap(s_im + sign * a_im, 18))
    return join(wrap(a_re, 18), wrap(a_im, 18))


def align_window_float(window, shift, mu, phase):
    """Floating-point twin of align_window: exact cubic Lagrange and exact phase."""
    window = np.asarray(window, dtype=np.complex128)
    d = float(mu) / 256.0
    position = np.arange(TAPS) + int(shift)
    out = np.zeros(window.shape, dtype=np.complex128)
    weights = (-d * (d - 1) * (d - 2) / 6, (d + 1) * (d - 1) * (d - 2) / 2,
               -(d + 1) * d * (d - 2) / 2, (d + 1) * d * (d - 1) / 6)
    for k, weight in zip((-1, 0, 1, 2), weights):
        index = position + k
        inside = (index >= 0) & (index < TAPS)
        out[:, inside] += weight * window[:, index[inside]]
    return out * np.exp(-2j * np.pi * float(phase) / 65536.0)


# test case generator

GENERATOR = "model/align.py"


def pack_word(re, im):
    """32-bit window word {I[15:0], Q[15:0]}."""
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def pack_sum(re, im):
    """36-bit accumulator word {I[17:0], Q[17:0]}."""
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


class CaseWriter:
    """Runs passes through the model and writes them in the testbench format."""

    def __init__(self, name, ues, stall, strict=0):
        self.name = name
        self.ues = ues
        self.stall = stall
        self.lines = ["# generated by %s (write_cases)" % GENERATOR,
                      "H %s %d %d %d" % (name, ues, stall, strict)]
        self.sums = {}

    def reset(self, words, ue, window, shift, mu, phase):
        """A pass cut by a reset after this many input words; every sum is lost."""
        self.lines.append("R %d" % words)
        self.lines.append("P %d %d 0 0 %d %d %d 0" % (ue, OP_LOAD, shift, mu, phase))
        re, im = split(window)
        self.lines += ["%08x" % pack_word(a, b) for a, b in zip(re.ravel(), im.ravel())]
        self.sums = {}

    def run(self, ue, op, window, shift, mu, phase, is_new=0, last=0, check=0):
        """Add one pass; check 1 snapshots the sums, 2 compares them with the snapshot."""
        aligned = align_window(window, shift, mu, phase)
        old = self.sums.get(ue)
        if op in (OP_ADD, OP_SUBTRACT) and old is None:
            raise ValueError("add or subtract on a UE without a sum")
        new = accumulate(old, aligned, op)
        self.sums[ue] = new
        self.lines.append("P %d %d %d %d %d %d %d %d" % (ue, op, is_new, last, shift, mu, phase, check))
        re, im = split(window)
        self.lines += ["%08x" % pack_word(a, b) for a, b in zip(re.ravel(), im.ravel())]
        if is_new:
            re, im = split(aligned)
            self.lines += ["%08x" % pack_word(a, b) for a, b in zip(re.ravel(), im.ravel())]
        if last:
            re, im = split(new)
            self.lines += ["%09x" % pack_sum(a, b) for a, b in zip(re.ravel(), im.ravel())]
        return aligned, new

    def write(self, folder):
        self.lines.append("E")
        with open(os.path.join(folder, self.name + ".txt"), "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def random_window(rng, scale=20000):
    re = np.clip(np.round(rng.normal(0, scale / 3, (ANTENNAS, TAPS))), -32768, 32767)
    im = np.clip(np.round(rng.normal(0, scale / 3, (ANTENNAS, TAPS))), -32768, 32767)
    return join(re, im)


def full_scale_window():
    """Period-4 pattern F, F, -F, -F on I and Q, which mu = 0.5 lifts to 1.25 F."""
    pattern = np.array([32767, 32767, -32768, -32768] * (TAPS // 4), dtype=np.int64)
    rows = np.tile(pattern, (ANTENNAS, 1))
    for a in range(ANTENNAS):
        rows[a] = np.roll(rows[a], a)
    return join(rows, rows)


def write_cases(folder, seed=1):
    """Write the aligner unit-test cases into folder."""
    rng = np.random.default_rng(seed)
    os.makedirs(folder, exist_ok=True)

    def random_pass():
        reach = 36 if rng.random() < 0.2 else 4
        return dict(shift=int(rng.integers(-reach, reach + 1)), mu=int(rng.integers(0, 256)),
                    phase=int(rng.integers(0, 65536)))

    # random passes on many UEs, random stalls
    case = CaseWriter("random", 48, 30)
    for ue in rng.choice(48, 8, replace=False):
        ue = int(ue)
        case.run(ue, OP_LOAD, random_window(rng), is_new=1, last=0, **random_pass())
        case.run(ue, OP_ADD, random_window(rng), is_new=0, last=1, **random_pass())
    case.write(folder)

    # rebuild of one UE: four back-to-back passes with no stall, then a second UE at once
    case = CaseWriter("rebuild", 48, 0, strict=1)
    for ue in (5, 6):
        for k in range(4):
            case.run(ue, OP_LOAD if k == 0 else OP_ADD, random_window(rng, 32767),
                     is_new=int(k == 0), last=int(k == 3), **random_pass())
    case.write(folder)

    # slide: add then subtract the same window returns the old sum exactly
    case = CaseWriter("add_subtract", 48, 10)
    ue = 17
    for k in range(3):
        case.run(ue, OP_LOAD if k == 0 else OP_ADD, random_window(rng, 32767), **random_pass())
    _, snapshot = case.run(ue, OP_ADD, random_window(rng, 32767), last=1, check=1, **random_pass())
    extra = random_window(rng, 32767)
    settings = random_pass()
    case.run(ue, OP_ADD, extra, is_new=1, last=1, **settings)
    _, restored = case.run(ue, OP_SUBTRACT, extra, last=1, check=2, **settings)
    if not np.array_equal(restored, snapshot):
        raise AssertionError("add then subtract did not restore the sum")
    case.write(folder)

    # headroom: four full-scale taps at mu = 0.5 and 45 degrees stay inside 18 bits
    case = CaseWriter("headroom", 48, 0, strict=1)
    for ue, phase in ((2, 8192), (3, 8192 + 32768)):
        for k in range(4):
            _, total = case.run(ue, OP_LOAD if k == 0 else OP_ADD, full_scale_window(), 0, 128, phase,
                                is_new=int(k == 0), last=int(k == 3))
        re, im = split(total)
        if max(abs(re).max(), abs(im).max()) < 131068:
            raise AssertionError("headroom case does not reach full scale")
    case.write(folder)

    # reset in mid-pass, then a command in the first cycle after reset
    case = CaseWriter("reset", 48, 0)
    case.run(9, OP_LOAD, random_window(rng), last=1, **random_pass())
    case.reset(100, 9, random_window(rng), **random_pass())
    case.run(9, OP_LOAD, random_window(rng), is_new=1, last=1, **random_pass())
    case.run(40, OP_LOAD, random_window(rng), last=1, **random_pass())
    case.write(folder)

    # corners of shift, fraction and phase, and the reserved op code
    case = CaseWriter("corners", 48, 15)
    corners = [(-512, 0, 0), (511, 255, 65535), (-33, 1, 7), (-32, 128, 8), (-31, 255, 16384),
               (31, 0, 16376), (32, 64, 32768), (30, 200, 49152), (-3, 255, 24), (2, 1, 40960)]
    for number, (shift, mu, phase) in enumerate(corners):
        op = 3 if number == 4 else OP_LOAD if number % 2 == 0 else OP_SUBTRACT
        case.run(30 + (number // 2) % 3, op, random_window(rng, 32767), shift, mu, phase, is_new=1,
                 last=1)
    case.write(folder)

    # 104-UE build: the top UEs in the thirteenth bank
    case = CaseWriter("ues52", 52, 20)
    for ue in (51, 48, 47, 0):
        case.run(ue, OP_LOAD, random_window(rng), **random_pass())
        case.run(ue, OP_SUBTRACT, random_window(rng), is_new=1, last=1, **random_pass())
    case.write(folder)


def write_sine_rom(path):
    """Write the quarter-wave sine ROM as a Verilog case table."""
    lines = ["// generated by %s (write_sine_rom)" % GENERATOR,
             "module align_sine_rom (",
             "    input             clk,",
             "    input      [9:0]  addr,",
             "    output reg [16:0] data",
             ");",
             "    always @(posedge clk) begin",
             "        case (addr)"]
    lines += ["            10'd%d: data <= 17'd%d;" % (i, v) for i, v in enumerate(SINE)]
    lines += ["            default: data <= 17'd0;",
              "        endcase",
              "    end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if len(argv) > 1 and argv[1] == "rom":
        write_sine_rom(os.path.join(root, "rtl", "track", "align_sine_rom.v"))
    else:
        write_cases(argv[1] if len(argv) > 1 else os.path.join(root, "tests", "cases", "aligner"))


if __name__ == "__main__":
    main(sys.argv)
