"""Comb de-spread, 256-point inverse FFT and window cutting, bit-exact with the RTL."""

import math
import os
import sys

import numpy as np

ZC_LENGTH = 151
COMB_BINS = 256
COMB_ORDER = (0, 2, 1, 3)
TAPS = 32
ANTENNAS = 4

COEF_BITS = 16
DESPREAD_SHIFT = 15
TWIDDLE_SHIFT = 16


def _round_int(value):
    return int(math.floor(value + 0.5))


def zc_rom():
    """Entry p holds round(65536 * (cos, sin)(2 pi p / 151)), the conjugate of z for phase index p."""
    scale = 1 << COEF_BITS
    return [(_round_int(scale * math.cos(2 * math.pi * p / ZC_LENGTH)),
             _round_int(scale * math.sin(2 * math.pi * p / ZC_LENGTH))) for p in range(ZC_LENGTH)]


def twiddle_rom(size):
    """Entry e holds round(65536 * (cos, sin)(2 pi e / size)), the inverse-transform twiddle."""
    scale = 1 << COEF_BITS
    return [(_round_int(scale * math.cos(2 * math.pi * e / size)),
             _round_int(scale * math.sin(2 * math.pi * e / size))) for e in range(size)]


ZC = zc_rom()
TWIDDLE = {size: twiddle_rom(size) for size in (16, 64, 256)}


def bitrev(value, bits):
    """Bit-reversed value of a bits-wide index."""
    out = 0
    for _ in range(bits):
        out = (out << 1) | (value & 1)
        value >>= 1
    return out


def phase_indices(root):
    """p(n) = q n (n+1)/2 mod 151 for n = 0..152, by the recursion the RTL runs."""
    q = root % ZC_LENGTH if root >= ZC_LENGTH else root
    p, step = 0, q
    out = []
    for _ in range(153):
        out.append(p)
        p = (p + step) % ZC_LENGTH
        step = (step + q) % ZC_LENGTH
    return out


def comb_offset(comb):
    """n = (m + offset) mod 256 for bin 4m + comb."""
    return 76 if comb < 2 else 77


def despread_int(re, im, comb, root):
    """De-spread one comb: int64 (4, 1024) bins in, int64 (4, 256) natural-order m out."""
    p = phase_indices(root)
    out_re = np.zeros((re.shape[0], COMB_BINS), dtype=np.int64)
    out_im = np.zeros((re.shape[0], COMB_BINS), dtype=np.int64)
    half = 1 << (DESPREAD_SHIFT - 1)
    for m in range(COMB_BINS):
        n = (m + comb_offset(comb)) % 256
        if n > 152:
            continue
        c_re, c_im = ZC[p[n]]
        x_re = re[:, 4 * m + comb]
        x_im = im[:, 4 * m + comb]
        out_re[:, m] = (x_re * c_re - x_im * c_im + half) >> DESPREAD_SHIFT
        out_im[:, m] = (x_re * c_im + x_im * c_re + half) >> DESPREAD_SHIFT
    return out_re, out_im


def _twiddle(re, im, size):
    """Radix-2^2 pre-twiddle on a bit-reversed stream, blocks of size points."""
    table = TWIDDLE[size]
    quarter = size // 4
    half = 1 << (TWIDDLE_SHIFT - 1)
    out_re = re.copy()
    out_im = im.copy()
    for position in range(COMB_BINS):
        within = position % size
        r = (0, 2, 1, 3)[within // quarter]
        w_re, w_im = table[(r * (within % quarter)) % size]
        a, b = re[:, position], im[:, position]
        out_re[:, position] = (a * w_re - b * w_im + half) >> TWIDDLE_SHIFT
        out_im[:, position] = (a * w_im + b * w_re + half) >> TWIDDLE_SHIFT
    return out_re, out_im


def _half(a, y, negate, last):
    """One butterfly output: a + y or a - y, halved or saturated as the RTL does."""
    if last:
        return np.clip(a - y if negate else a + y, -32768, 32767)
    # halved sums round half up, halved differences round half down
    return (a - y) >> 1 if negate else (a + y + 1) >> 1


def _butterfly(re, im, span, rotate, last):
    """One radix-2 stage over blocks of 2*span; rotate applies +j to the second quarter."""
    out_re = re.copy()
    out_im = im.copy()
    for base in range(0, COMB_BINS, 2 * span):
        for k in range(span):
            a_re, a_im = re[:, base + k], im[:, base + k]
            b_re, b_im = re[:, base + span + k], im[:, base + span + k]
            turn = rotate and k >= span // 2
            if turn:
                # a + j b and a - j b
                s_re, s_im = _half(a_re, b_im, True, last), _half(a_im, b_re, False, last)
                d_re, d_im = _half(a_re, b_im, False, last), _half(a_im, b_re, True, last)
            else:
                s_re, s_im = _half(a_re, b_re, False, last), _half(a_im, b_im, False, last)
                d_re, d_im = _half(a_re, b_re, True, last), _half(a_im, b_im, True, last)
            out_re[:, base + k], out_im[:, base + k] = s_re, s_im
            out_re[:, base + span + k], out_im[:, base + span + k] = d_re, d_im
    return out_re, out_im


def ifft256_int(re, im):
    """Scaled 256-point inverse FFT as the RTL pipeline computes it: natural order in and out."""
    order = [bitrev(i, 8) for i in range(COMB_BINS)]
    s_re, s_im = re[:, order], im[:, order]
    for group in range(4):
        size = 4 ** (group + 1)
        if size > 4:
            s_re, s_im = _twiddle(s_re, s_im, size)
        s_re, s_im = _butterfly(s_re, s_im, size // 4, False, False)
        s_re, s_im = _butterfly(s_re, s_im, size // 2, True, group == 3)
    return s_re, s_im


def _split(values):
    values = np.asarray(values)
    re = np.real(values)
    im = np.imag(values)
    if not (np.all(re == np.round(re)) and np.all(im == np.round(im))):
        raise ValueError("fixed-point input must hold integers")
    return re.astype(np.int64), im.astype(np.int64)


def _join(re, im):
    return np.asarray(re, dtype=np.int64) + 1j * np.asarray(im, dtype=np.int64)


def comb_transform(bins, roots):
    """Comb taps from FFT bins.

    bins is (4, 1024) complex int16 in natural bin order, roots the root of
    each comb 0..3 for this symbol. Returns (4 combs, 4 antennas, 256) complex
    int16 taps, about x[t]/64 of the de-spread comb.
    """
    re, im = _split(bins)
    out = np.zeros((4, re.shape[0], COMB_BINS), dtype=np.complex128)
    for comb in range(4):
        d_re, d_im = despread_int(re, im, comb, roots[comb])
        t_re, t_im = ifft256_int(d_re, d_im)
        out[comb] = _join(t_re, t_im)
    return out


def cut_window(taps_of_comb, shift, start):
    """Window of one (comb, shift): tap t is comb output (128 shift + start + t) mod 256."""
    taps_of_comb = np.asarray(taps_of_comb)
    index = (128 * shift + start + np.arange(TAPS)) % COMB_BINS
    return taps_of_comb[:, index]


def fft_stream(bins):
    """FFT output order of one half: word 4j + a holds bin bitrev10(j) of antenna a."""
    bins = np.asarray(bins)
    order = [bitrev(j, 10) for j in range(1024)]
    return bins[:, order].T.reshape(-1)


# descriptor of the window allocator

DESCRIPTOR_FIELDS = (("ue", 7), ("slot", 6), ("symbol", 2), ("comb", 2), ("shift", 1),
                     ("bank", 1), ("window_start", 8), ("buffer_index", 5), ("lost", 8),
                     ("dropped", 1), ("tl_gen", 4), ("sf_count", 16))


def pack_descriptor(fields):
    """64-bit descriptor word, fields in table order from bit 63 down, bits 2..0 zero."""
    word = 0
    for name, bits in DESCRIPTOR_FIELDS:
        word = (word << bits) | (int(fields.get(name, 0)) & ((1 << bits) - 1))
    return word << 3


def unpack_descriptor(word):
    """Fields of a 64-bit descriptor word."""
    word >>= 3
    fields = {}
    for name, bits in reversed(DESCRIPTOR_FIELDS):
        fields[name] = word & ((1 << bits) - 1)
        word >>= bits
    return fields


def symbol_descriptors(tag, schedule, starts):
    """Descriptors (without buffer_index and dropped) of one symbol, in allocation order.

    tag holds slot, symbol, bank, tl_gen, sf_count, sf_valid and lost (8 bits);
    schedule[bank] is the 1,920-entry table of UE or None, starts[bank][ue]
    the window starts. No occasion is produced without sf_valid.
    """
    if not tag["sf_valid"]:
        return []
    out = []
    bank = tag["bank"]
    for comb in COMB_ORDER:
        for shift in (0, 1):
            cell = ((tag["slot"] * 4 + tag["symbol"] - 10) * 4 + comb) * 2 + shift
            ue = schedule[bank][cell]
            if ue is None:
                continue
            out.append({"ue": ue, "slot": tag["slot"], "symbol": tag["symbol"] - 10, "comb": comb,
                        "shift": shift, "bank": bank, "window_start": starts[bank][ue],
                        "lost": tag["lost"], "tl_gen": tag["tl_gen"], "sf_count": tag["sf_count"]})
    return out


# unit test cases

CASE_SLOTS = ((0, 0), (1, 1), (2, 1))


def _case_tables(rng):
    """Root table, schedules of both banks and window starts for the unit test."""
    from model import sounding
    roots = [int(r) for r in sounding.DEFAULT_ROOTS]
    # symbols 12 and 13 reuse the roots of 10 and 11, so two stored symbols serve all four
    roots[8:16] = roots[0:8]
    schedule = [[None] * 2048 for _ in range(2)]
    starts = [[0] * 128 for _ in range(2)]
    ue = 0
    for slot, bank in CASE_SLOTS:
        for local in range(32):
            cell = slot * 32 + local
            if slot == 2 and local % 5 == 3:
                continue
            schedule[bank][cell] = ue
            ue += 1
    for bank in range(2):
        for index in range(128):
            starts[bank][index] = int(rng.integers(0, 24))
    # a window that wraps, and shift pairs whose windows overlap or coincide
    starts[0][0] = 250
    starts[0][2], starts[0][3] = 130, 2
    starts[0][10], starts[0][11] = 120, 250
    starts[0][21] = 255
    starts[1][33] = 100
    starts[1][40], starts[1][41] = 140, 20
    return roots, schedule, starts


def _case_bins(rng, roots, symbol, large):
    """FFT bins of one half for one symbol: every comb and shift carries a UE, plus noise."""
    from model import sounding
    bins = np.zeros((4, 1024), dtype=np.complex128)
    for antenna in range(4):
        signal = np.zeros(1024, dtype=np.complex128)
        for comb in range(4):
            root = roots[(symbol - 10) * 4 + comb]
            for shift in range(2):
                delay = rng.uniform(2.0, 20.0)
                gain = rng.uniform(0.3, 1.0) * np.exp(2j * np.pi * rng.uniform())
                signal += gain * sounding.symbol_waveform(root, comb, shift, delay)
        signal += (rng.normal(size=1024) + 1j * rng.normal(size=1024)) * 0.05
        amplitude = 9000.0 if (large and antenna == 3) else 1500.0
        spectrum = np.fft.fft(signal * amplitude) / 32.0
        bins[antenna] = np.clip(np.round(spectrum.real), -32768, 32767) + \
            1j * np.clip(np.round(spectrum.imag), -32768, 32767)
    return bins


def _tag(slot, symbol, bank, sf_valid, lost, tl_gen=3, sf_count=0x1234):
    return {"slot": slot, "symbol": symbol, "bank": bank, "sf_valid": sf_valid,
            "lost": lost, "tl_gen": tl_gen, "sf_count": sf_count}


def _tag_word(tag, lost4):
    return (tag["slot"] | tag["symbol"] << 6 | tag["bank"] << 10 | tag["tl_gen"] << 11 |
            tag["sf_count"] << 15 | lost4 << 31 | tag["sf_valid"] << 35)


def _case_sequence():
    """Symbols fed to both halves with the track-side retire mode of each.

    Modes: 0 retire at once, 1 hold retires, 2 retire one entry at the given
    offset in ns after the symbol starts, 3 release every held entry.
    """
    sequence = []
    for symbol in range(10, 14):
        sequence.append((_tag(0, symbol, 0, 1, 0x00 if symbol != 11 else 0x30), 0, 0))
    sequence.append((_tag(0, 10, 0, 0, 0), 0, 0))
    for index in range(6):
        slot = 1 if index < 4 else 2
        sequence.append((_tag(slot, 10 + index % 4, 1, 1, 0x05 if index == 2 else 0, sf_count=0x1235),
                         1, 0))
    for index in range(8):
        sequence.append((_tag(1, 10 + index % 4, 1, 1, 0, sf_count=0x1236), 2, 20 + 7 * index))
    sequence.append((_tag(2, 12, 1, 1, 0x80, sf_count=0x1236), 3, 0))
    for symbol in range(10, 13):
        sequence.append((_tag(0, symbol, 0, 1, 0, sf_count=0x1237), 0, 0))
    return sequence


def _hex_file(path, generator, words, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/comb.py (%s)\n" % generator)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_cases(directory):
    """Write the comb unit test case into directory."""
    rng = np.random.default_rng(20261220)
    roots, schedule, starts = _case_tables(rng)
    generator = "python3 -m model.comb cases"
    os.makedirs(directory, exist_ok=True)

    stream = {"left": [], "right": []}
    taps = []
    for data, symbol in enumerate((10, 11)):
        symbol_roots = [roots[(symbol - 10) * 4 + comb] for comb in range(4)]
        for half in ("left", "right"):
            bins = _case_bins(rng, roots, symbol, large=(half == "right" and data == 1))
            re, im = _split(fft_stream(bins))
            stream[half] += [((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b in zip(re, im)]
            stream[half + "_taps"] = comb_transform(bins, symbol_roots)
        for comb in range(4):
            for antenna in range(8):
                half = "left" if antenna < 4 else "right"
                t_re, t_im = _split(stream[half + "_taps"][comb, antenna % 4])
                taps += [((int(a) & 0xFFFF) << 16) | (int(b) & 0xFFFF) for a, b in zip(t_re, t_im)]
    _hex_file(os.path.join(directory, "bins_left.hex"), generator, stream["left"], 8)
    _hex_file(os.path.join(directory, "bins_right.hex"), generator, stream["right"], 8)
    _hex_file(os.path.join(directory, "taps.hex"), generator, taps, 8)

    tables = list(roots)
    for bank in range(2):
        tables += [0 if entry is None else 0x80 | entry for entry in schedule[bank]]
    for bank in range(2):
        tables += starts[bank]
    _hex_file(os.path.join(directory, "tables.hex"), generator, tables, 2)

    words = []
    expected = []
    for tag, mode, offset in _case_sequence():
        lost = tag["lost"]
        words.append(mode << 52 | offset << 44 | (lost >> 4) << 36 | _tag_word(tag, lost & 15))
        for fields in symbol_descriptors(tag, schedule, starts):
            expected.append(pack_descriptor(fields))
    # entries with the top bit set mark the end for the testbench
    words += [1 << 56] * (64 - len(words))
    expected += [1 << 64] * (256 - len(expected))
    _hex_file(os.path.join(directory, "sequence.hex"), generator, words, 15)
    _hex_file(os.path.join(directory, "descriptors.hex"), generator, expected, 17)


# RTL tables

def _rom_module(name, table, address_bits, banner):
    lines = ["module %s (" % name,
             "    input             clk,",
             "    input      [%d:0]  address," % (address_bits - 1),
             "    output reg [35:0] data",
             ");",
             "    always @(posedge clk) begin",
             "        case (address)"]
    for index, (c, s) in enumerate(table):
        lines.append("            %d'd%d: data <= {18'h%05x, 18'h%05x};"
                     % (address_bits, index, c & 0x3FFFF, s & 0x3FFFF))
    lines += ["            default: data <= 36'd0;",
              "        endcase",
              "    end",
              "endmodule",
              ""]
    return banner + lines


def write_roms(path):
    """Write rtl/dsp/comb_rom.v, the cosine and sine tables as registered ROMs."""
    text = ["// generated by model/comb.py (python3 -m model.comb roms), do not edit",
            "// entries are {cos, sin} in Q2.16, 65536 = 1.0",
            "// the four tables share one file, so its name matches none of them",
            "// verilator lint_off DECLFILENAME",
            ""]
    text += _rom_module("comb_zc_rom", ZC, 8, [])
    for size, bits in ((16, 4), (64, 6), (256, 8)):
        text += _rom_module("comb_twiddle%d_rom" % size, TWIDDLE[size], bits, [])
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main(argv):
    if len(argv) == 3 and argv[1] == "roms":
        write_roms(argv[2])
        return 0
    if len(argv) == 3 and argv[1] == "cases":
        write_cases(argv[2])
        return 0
    sys.stderr.write("usage: python3 -m model.comb roms FILE | cases DIR\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
