"""Compare the tone correlator words read over SPI with the bit-exact model, run by run."""

import argparse
import sys

WORDS = 34


def read_rows(path, with_slot):
    """Data lines of a word file after its header line, as lists of integers."""
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# Written by"):
            raise ValueError(f"{path}: first line is not a generator header")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != WORDS + with_slot:
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            try:
                rows.append([int(fields[0])] + [int(field, 16) for field in fields[1:]] if with_slot
                            else [int(field, 16) for field in fields])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed field") from None
    if not rows:
        raise ValueError(f"{path}: no data line")
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", help="tone_expected.txt of the case expansion, one line per run")
    parser.add_argument("read", help="tone_read.txt written by the testbench, one line per run")
    args = parser.parse_args(argv)
    try:
        expected = read_rows(args.expected, True)
        read = read_rows(args.read, False)
    except (OSError, ValueError) as error:
        print(f"check_tone: {error}")
        return 2
    if len(read) != len(expected):
        print(f"check_tone: {len(read)} runs read, the model has {len(expected)}")
        return 1

    problems = 0
    for (slot, *want), got in zip(expected, read):
        differ = [index for index in range(WORDS) if got[index] != want[index]]
        for index in differ[:4]:
            print(f"tone run of slot {slot}, word {index % 17} of the {'left' if index < 17 else 'right'} half: "
                  f"{got[index]:08x} (model {want[index]:08x})")
        if differ:
            print(f"check_tone: run of slot {slot}: {len(differ)} of {WORDS} words differ from the model")
        problems += len(differ)
    if problems:
        return 1
    print(f"check_tone: {len(read)} runs, {WORDS} of {WORDS} words each equal to the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
