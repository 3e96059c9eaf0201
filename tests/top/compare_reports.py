"""Compare the report records received on RGMII with the bit-exact model's reports."""

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import chain, report, sounding  # noqa: E402

FIELDS = ("ue", "flags", "occasions", "antenna_lost", "sf_count", "slot", "symbol", "delay", "doppler",
          "peak_power", "sequence", "phase")


def read_expected(path):
    """Records of expected.txt, eight hexadecimal words a line."""
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = line.split()
            if len(words) != 8:
                raise ValueError(f"{path} line {number}: {len(words)} words instead of 8")
            records.append([int(word, 16) for word in words])
    return records


def read_received(path):
    """Records of the monitor's frame log, one frame in hexadecimal a line, and the frame sequence numbers."""
    records = []
    sequences = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                frame = bytes.fromhex(line.strip())
                records += report.parse_frame(frame)
            except ValueError as error:
                raise ValueError(f"{path} frame {number}: {error}") from None
            sequences.append(report.frame_sequence(frame))
    return records, sequences


def key(record):
    fields = report.unpack_record(record)
    return fields["ue"], fields["sf_count"], fields["slot"], fields["symbol"]


def describe(record):
    fields = report.unpack_record(record)
    return f"UE {fields['ue']} superframe {fields['sf_count']} slot {fields['slot']} symbol {fields['symbol']}"


def differences(expected, received):
    """Names and values of the fields that differ between two records."""
    want = report.unpack_record(expected)
    got = report.unpack_record(received)
    return [f"{name} {got[name]} (model {want[name]})" for name in FIELDS if want[name] != got[name]]


def symbol_of(record):
    return key(record)[1:]


def beyond_stimulus(record, span, superframe_base=0):
    """True when the occasion's window does not lie inside the stimulus span,
    so the model never cuts it. superframe_base is the superframe that the
    last timeline run counts as 0."""
    if span is None:
        return False
    first, count = span
    fields = report.unpack_record(record)
    absolute = (fields["sf_count"] + superframe_base) * sounding.SUPERFRAME_SLOTS + fields["slot"]
    offset = absolute * sounding.SLOT_SAMPLES + sounding.window_start(fields["symbol"]) - first
    return offset < chain.MARGIN_BEFORE or offset + sounding.FFT_SIZE + chain.MARGIN_AFTER > count


def frame_runs(sequences):
    """Runs of consecutive frame sequence numbers, as (first index, first number)."""
    runs = []
    for index, number in enumerate(sequences):
        if not runs or number != (sequences[index - 1] + 1) & 0xFFFF:
            runs.append((index, number))
    return runs


def compare(expected, received, sequences, span=None, frame_restarts=0, superframe_base=0):
    """Problems and notes. The records of one symbol may come in any UE order,
    every other field must equal the model's, and the sequence field must count
    the records as they arrive, starting again from 0 where the model's does
    after a track reset. The frame sequence numbers must be consecutive apart
    from frame_restarts restarts at 0, one after each mem reset."""
    problems = []
    notes = []
    runs = frame_runs(sequences)
    if sequences and len(runs) != 1 + frame_restarts:
        problems.append(f"frame sequence numbers make {len(runs)} runs, expected {1 + frame_restarts}: "
                        + ", ".join(f"{number} at frame {index}" for index, number in runs[:6]))
    elif any(number != 0 for _, number in runs[1:]):
        problems.append("a frame sequence restart does not start at 0")
    elif frame_restarts:
        notes.append("frame sequence restarts at 0 at frames " + ", ".join(str(index) for index, _ in runs[1:]))

    # Only the records after the last one the model expects can belong to
    # occasions beyond the stimulus, because the records come in time order.
    # Their time is taken in the last timeline run.
    expected_keys = {key(record) for record in expected}
    tail = max([position for position, record in enumerate(received) if key(record) in expected_keys],
               default=-1) + 1
    inside = [position < tail or not beyond_stimulus(record, span, superframe_base)
              for position, record in enumerate(received)]
    outside = [record for position, record in enumerate(received) if not inside[position]]
    if outside:
        notes.append(f"{len(outside)} records of occasions beyond the end of the stimulus are not compared")

    # Within a symbol the RTL numbers records in arrival order and the model
    # in its own order, so position i carries the model's i-th number.
    want = received[0][3] & 0xFFFF if received else 0
    for position, record in enumerate(received):
        if position < len(expected):
            want = expected[position][3] & 0xFFFF
        if record[3] & 0xFFFF != want:
            problems.append(f"report {position} ({describe(record)}): sequence {record[3] & 0xFFFF}, "
                            f"expected {want} from its position")
            break
        want = (want + 1) & 0xFFFF

    # match by occasion, so that a wrong field is named rather than shown as
    # one missing and one extra record
    wanted = {}
    for index, record in enumerate(expected):
        wanted.setdefault(key(record), []).append(index)
    matched = set()
    received_symbols = []
    for position, record in enumerate(received):
        if not inside[position]:
            continue
        if not received_symbols or received_symbols[-1] != symbol_of(record):
            received_symbols.append(symbol_of(record))
        indices = wanted.get(key(record))
        if not indices:
            problems.append(f"extra report {position}: {describe(record)}")
            continue
        index = indices.pop(0)
        matched.add(index)
        diff = [item for item in differences(expected[index], record) if not item.startswith("sequence ")]
        if diff:
            problems.append(f"report {position} ({describe(record)}): " + ", ".join(diff))
    for index, record in enumerate(expected):
        if index not in matched:
            problems.append(f"missing report {index}: {describe(record)}")

    # symbols in the model's order, UEs within a symbol in any order
    expected_symbols = []
    for record in expected:
        if not expected_symbols or expected_symbols[-1] != symbol_of(record):
            expected_symbols.append(symbol_of(record))
    if received_symbols != expected_symbols[:len(received_symbols)]:
        problems.append("occasions arrive in a different symbol order than the model's")
    reordered = 0
    position = 0
    for index, record in enumerate(received):
        if inside[index] and position < len(expected):
            reordered += key(record) != key(expected[position])
            position += 1
    if reordered:
        notes.append(f"{reordered} records come in another UE order within their symbol than the model's")
    return problems, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="expected.txt of the expanded case")
    parser.add_argument("received", help="frame log of the RGMII monitor")
    parser.add_argument("--show", type=int, default=10, help="problems to print")
    parser.add_argument("--span", type=int, nargs=2, metavar=("FIRST", "SAMPLES"),
                        help="timeline span of the stimulus; records of occasions outside it are not compared")
    parser.add_argument("--superframe-base", type=int, default=0,
                        help="superframe of the stimulus that the last timeline run counts as 0")
    parser.add_argument("--frame-restarts", type=int, default=0,
                        help="mem resets, after each of which the frame sequence starts again at 0")
    args = parser.parse_args(argv)

    try:
        expected = read_expected(args.expected)
        received, sequences = read_received(args.received)
    except (OSError, ValueError) as error:
        print(f"compare_reports: {error}")
        return 2
    if not expected:
        print("compare_reports: the model expects no reports, which checks nothing")
        return 2

    problems, notes = compare(expected, received, sequences, args.span, args.frame_restarts,
                              args.superframe_base)
    print(f"compare_reports: {len(expected)} expected, {len(received)} received in {len(sequences)} frames, "
          f"{len(problems)} problems")
    for note in notes:
        print("  note: " + note)
    for problem in problems[:args.show]:
        print("  " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
