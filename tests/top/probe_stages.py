"""Compare the correction and FFT streams probed in tb_receiver_top with the bit-exact model."""

import argparse
import json
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import chain, fft, gen_cases, sounding, transceiver  # noqa: E402
from prepare_case import extended_case  # noqa: E402


def signed16(values):
    values = np.asarray(values, dtype=np.int64)
    return np.where(values >= 32768, values - 65536, values)


DESCRIPTOR_FIELDS = (("ue", 7), ("slot", 6), ("symbol", 2), ("comb", 2), ("shift", 1), ("bank", 1),
                     ("window_start", 8), ("buffer_index", 5), ("lost", 8), ("dropped", 1), ("tl_gen", 4),
                     ("sf_count", 16))


def unpack_descriptor(word):
    """Fields of a 64-bit descriptor, packed from the top in the order of doc/formats.rst."""
    fields = {}
    position = 64
    for name, width in DESCRIPTOR_FIELDS:
        position -= width
        fields[name] = (word >> position) & ((1 << width) - 1)
    return fields


def read_probe(path):
    """(stage, half, slot, symbol, sf_count, lost, (4, 1024) complex) per probed symbol."""
    symbols = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] in ("desc", "window", "hcmd", "hw", "hr"):
                continue
            if len(fields) != 6 + 4096:
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            words = np.array([int(word, 16) for word in fields[6:]], dtype=np.int64)
            samples = (signed16(words >> 16) + 1j * signed16(words & 0xFFFF)).reshape(1024, 4).T
            symbols.append((fields[0], int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                            int(fields[5]), samples))
    return symbols


def read_track(path):
    """Descriptors and window-buffer reads from the probe file."""
    descriptors = []
    windows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "desc":
                descriptors.append(unpack_descriptor(int(fields[1], 16)))
            elif fields and fields[0] == "window":
                address = int(fields[1], 16)
                index, antenna, tap = address >> 7, (address >> 5) & 3, address & 31
                window = windows.setdefault(index, {})
                for half, word in enumerate(fields[2:4]):
                    value = int(word, 16)
                    window.setdefault((4 * half + antenna, tap), complex(*signed16([value >> 16, value & 0xFFFF])))
    return descriptors, windows


def read_history(path):
    """History commands, write words and read words with their header flags, in probe order."""
    commands, written, read = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "hcmd":
                commands.append((int(fields[1], 16), len(written), len(read)))
            elif fields and fields[0] == "hw":
                written.append(int(fields[1], 16))
            elif fields and fields[0] == "hr":
                read.append((int(fields[1], 16), int(fields[2])))
    return commands, written, read


def check_history(path, model_windows):
    """Problems of the history round trip: each write burst against the window
    of its occasion, and each read burst against the last write of its entry."""
    commands, written, read = read_history(path)
    problems = []
    stored = {}
    writes = 0
    occasions = {}
    for command, _, _ in commands:
        ue, entry = (command >> 11) & 0x7F, (command >> 8) & 7
        if command >> 23:
            continue
        burst = written[256 * writes:256 * writes + 256]
        writes += 1
        if len(burst) < 256:
            problems.append(f"write {writes - 1} (UE {ue} entry {entry}) has {len(burst)} data words")
            continue
        stored[(ue, entry)] = burst
        occasion = occasions.get(ue, 0)
        occasions[ue] = occasion + 1
        model = model_windows.get((ue, occasion))
        if model is not None:
            words = [((int(v.real) & 0xFFFF) << 16) | (int(v.imag) & 0xFFFF) for v in model.reshape(-1)]
            equal = sum(a == b for a, b in zip(words, burst))
            if equal < 256:
                problems.append(f"write of UE {ue} occasion {occasion} entry {entry}: {equal}/256 words equal "
                                f"to the window")

    reads = 0
    index = 0
    while index < len(read):
        word, header = read[index]
        if not header:
            problems.append(f"read word {index} without a header")
            index += 1
            continue
        ue, entry = (word >> 3) & 0x7F, word & 7
        burst = [value for value, _ in read[index + 1:index + 257]]
        index += 257
        reads += 1
        want = stored.get((ue, entry))
        if want is None:
            problems.append(f"read of UE {ue} entry {entry} before any write of it")
        elif burst != want:
            equal = sum(a == b for a, b in zip(want, burst))
            problems.append(f"read of UE {ue} entry {entry}: {equal}/256 words equal to the last write")
    return writes, reads, problems


def model_corrected(case):
    """Corrected (8, N) samples of the bit-exact chain over the case span."""
    i_part, q_part, chains, _, _ = gen_cases.stimulus(case)
    cal = transceiver.ideal_calibration(chains)
    first = case["first_sample"]
    streams = [chain.port_stream(i_part, q_part, port, first, chains.skew[port], chains.drift[port],
                                 chains.stops[port]) for port in range(transceiver.PORTS)]
    i_line, q_line, port_lost = chain.timeline_samples(streams, cal["port_offset"], first, case["samples"])
    receiver = gen_cases.calibration_change(case, chain.BitExactChain(cal, case["roots"]))
    return receiver, receiver.corrected(i_line, q_line, np.repeat(port_lost, 2, axis=0))


def best_lag(rtl, model, centre, span=6):
    """Sample lag of one antenna that matches best, and its count of equal samples."""
    best = (0, -1)
    for lag in range(-span, span + 1):
        segment = model[centre + lag:centre + lag + 1024]
        if segment.size == 1024:
            equal = int(np.sum(segment == rtl))
            if equal > best[1]:
                best = (lag, equal)
    return best


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case description in tests/cases/top")
    parser.add_argument("probe", help="probe file written with +probe")
    parser.add_argument("--skew", type=int, default=0, help="the skew given to prepare_case.py")
    args = parser.parse_args(argv)

    case = extended_case(args.case, args.skew)
    receiver, corrected = model_corrected(case)
    rtl_corrected = {}
    mismatches = 0
    for stage, half, slot, symbol, sf_count, lost, samples in read_probe(args.probe):
        absolute = sf_count * sounding.SUPERFRAME_SLOTS + slot
        offset = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol) - case["first_sample"]
        model_block = corrected[4 * half:4 * half + 4, offset:offset + 1024]
        name = f"slot {slot} symbol {symbol} half {half}"
        if stage == "corr":
            rtl_corrected[(half, slot, symbol)] = samples
            notes = []
            for antenna in range(4):
                equal = int(np.sum(samples[antenna] == model_block[antenna]))
                if equal < 1024:
                    lag, lag_equal = best_lag(samples[antenna], corrected[4 * half + antenna], offset)
                    worst = np.max(np.abs(samples[antenna] - model_block[antenna]))
                    note = f"antenna {4 * half + antenna} {equal}/1024 equal, largest difference {worst:.0f}"
                    if lag_equal > equal:
                        note += f", {lag_equal} equal when moved by {lag} samples"
                    notes.append(note)
            mismatches += len(notes)
            print(f"correction {name}: " + ("; ".join(notes) if notes else "all 4 antennas equal"))
        else:
            # the stream holds bin bitrev10(j) of antenna a at word 4j + a
            natural = np.empty_like(samples)
            natural[:, fft.BITREV] = samples
            model_bins = np.asarray(fft.fft1024(model_block))
            equal = int(np.sum(natural == model_bins))
            line = f"fft {name}: {equal}/4096 bins equal"
            own = rtl_corrected.get((half, slot, symbol))
            if own is not None and equal < 4096:
                own_bins = np.asarray(fft.fft1024(own))
                line += (f", {int(np.sum(natural == own_bins))}/4096 equal to the model of the RTL's own input, "
                         f"RMS {np.sqrt(np.mean(np.abs(natural) ** 2)):.0f} against {np.sqrt(np.mean(np.abs(own_bins) ** 2)):.0f}")
            if equal < 4096:
                mismatches += 1
            print(line)

    # descriptors in issue order, and the windows that track read
    with open(os.path.join(os.path.dirname(os.path.abspath(args.probe)), "descriptors.json")) as handle:
        expected = json.load(handle)
    descriptors, windows = read_track(args.probe)
    outputs = {}
    model_windows = {}
    occasion_count = {}
    equal_descriptors = 0
    equal_windows = 0
    # descriptors are matched by occasion, because the UE order within a
    # symbol is free; windows only for the first 32, before buffer entries
    # are used again
    by_occasion = {(d["sf_count"], d["slot"], d["symbol"], d["ue"]): d for d in descriptors}
    for position, want in enumerate(expected):
        got = by_occasion.get((want["sf_count"], want["slot"], want["symbol"], want["ue"]))
        if got is None:
            print(f"descriptor {position} (UE {want['ue']} slot {want['slot']}): missing")
            mismatches += 1
            continue
        diff = [f"{name} {got[name]} (model {want[name]})" for name, _ in DESCRIPTOR_FIELDS
                if name != "buffer_index" and got[name] != want[name]]
        if diff:
            print(f"descriptor {position}: " + ", ".join(diff))
            mismatches += 1
        else:
            equal_descriptors += 1
        if want["dropped"] or position >= 32:
            continue
        absolute = want["sf_count"] * sounding.SUPERFRAME_SLOTS + want["slot"]
        symbol = want["symbol"] + 10
        if (absolute, symbol) not in outputs:
            offset = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol) - case["first_sample"]
            outputs[(absolute, symbol)] = receiver.comb_outputs(corrected, offset, symbol)
        model_window = np.asarray(receiver.cut(outputs[(absolute, symbol)], want["comb"], want["shift"],
                                               want["window_start"]))
        occasion = occasion_count.get(want["ue"], 0)
        occasion_count[want["ue"]] = occasion + 1
        model_windows[(want["ue"], occasion)] = model_window
        read = windows.get(got["buffer_index"], {})
        if len(read) < 256:
            print(f"window {position} (UE {want['ue']}): {len(read)} of 256 taps read")
            mismatches += 1
            continue
        rtl_window = np.array([[read[(antenna, tap)] for tap in range(32)] for antenna in range(8)])
        equal = int(np.sum(rtl_window == model_window))
        if equal == 256:
            equal_windows += 1
        else:
            print(f"window {position} (UE {want['ue']} slot {want['slot']} symbol {symbol}): {equal}/256 taps equal")
            mismatches += 1
    print(f"descriptors: {equal_descriptors}/{len(expected)} equal, {len(descriptors)} seen; "
          f"windows: {equal_windows} equal")

    writes, reads, problems = check_history(args.probe, model_windows)
    for problem in problems[:8]:
        print("history " + problem)
    print(f"history: {writes} writes, {reads} reads, {len(problems)} problems")
    mismatches += len(problems)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
