"""Per-file and total line coverage of rtl/ from a verilator_coverage info file."""

import argparse
import os
import sys


def parse_info(path):
    """{source file: {line: count}} from the SF, DA and end_of_record lines."""
    files = {}
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA line outside a record")
                fields = line[3:].split(",")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(count, current.get(line_number, 0))
            elif line == "end_of_record":
                current = None
            elif line.split(":")[0] in ("FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line!r}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", type=float, required=True)
    args = parser.parse_args()

    try:
        files = parse_info(args.info)
    except (OSError, ValueError) as error:
        print(f"coverage_summary: {error}")
        return 2

    rtl = os.path.join(os.path.abspath(args.root), "rtl") + os.sep
    rows = []
    for source, lines in files.items():
        path = os.path.abspath(os.path.join(args.root, source))
        if path.startswith(rtl):
            hit = sum(1 for count in lines.values() if count > 0)
            rows.append((os.path.relpath(path, args.root), hit, len(lines)))
    if not rows:
        print("coverage_summary: no rtl/ file in the coverage data")
        return 2

    # files of rtl/ that were never elaborated carry no coverage points
    measured = {row[0] for row in rows}
    missing = []
    for folder, _, names in os.walk(rtl):
        for file_name in names:
            relative = os.path.relpath(os.path.join(folder, file_name), args.root)
            if file_name.endswith(".v") and relative not in measured:
                missing.append(relative)

    rows.sort(key=lambda row: (row[1] / row[2], row[0]))
    print(f"{'file':40s} {'lines':>7s} {'hit':>7s} {'cover':>7s}")
    for source, hit, total in rows:
        print(f"{source:40s} {total:7d} {hit:7d} {100.0 * hit / total:6.1f}%")
    hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * hit / total
    for source in sorted(missing):
        print(f"{source:40s} not in the elaborated design")
    # The case tables of the ROMs count one line per word, so the figure
    # without them is printed too. The target applies to the total.
    logic = [row for row in rows if not row[0].endswith("_rom.v")]
    logic_hit = sum(row[1] for row in logic)
    logic_total = sum(row[2] for row in logic)
    print(f"without the *_rom.v tables {100.0 * logic_hit / logic_total:.1f}% of {logic_total} lines")
    print(f"total {percent:.1f}% of {total} lines in {len(rows)} files, target {args.target:.1f}%")
    return 0 if percent >= args.target else 1


if __name__ == "__main__":
    sys.exit(main())
