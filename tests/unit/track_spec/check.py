#!/usr/bin/env python3
"""Compares a track_spec testbench run with the expected lines of its case."""

import sys


def streams(lines):
    """Reports, and per segment the writes, reads and passes of each aligner."""
    reports = []
    segments = [{"W": [], "Q": [], "P0": [], "P1": []}]
    skipping = [False]
    errors = []
    done = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "R":
            reports.append(fields[1:])
        elif kind == "X":
            if fields[1] == "skip":
                segments.append({"W": [], "Q": [], "P0": [], "P1": []})
                skipping.append(True)
            elif fields[1] == "resume":
                segments.append({"W": [], "Q": [], "P0": [], "P1": []})
                skipping.append(False)
        elif kind in ("W", "Q"):
            segments[-1][kind].append(" ".join(fields[1:]))
        elif kind == "P":
            segments[-1]["P" + fields[1]].append(fields[2])
        elif kind == "E":
            errors.append(line.strip())
        elif kind == "DONE":
            done = True
        elif kind == "S":
            pass
        else:
            errors.append("unparsed line: " + line.strip())
    return reports, segments, skipping, errors, done


def report_matches(expected, actual):
    if expected[0] == "late":
        word0 = int(actual[0], 16)
        word3 = int(actual[3], 16)
        return (word0 >> 24 == int(expected[1], 16) and word0 >> 21 & 1 == 1
                and word3 & 0xFFFF == int(expected[2], 16))
    return expected == actual


def compare(expect_path, out_path, name):
    with open(expect_path) as handle:
        expect = streams(handle.read().splitlines())
    try:
        with open(out_path) as handle:
            actual = streams(handle.read().splitlines())
    except OSError:
        return ["no output file"], 0
    problems = list(actual[3])
    if expect[3]:
        problems += ["expected file: " + e for e in expect[3]]
    if not actual[4]:
        problems.append("testbench did not finish")

    expected_reports, actual_reports = expect[0], actual[0]
    for index, (want, got) in enumerate(zip(expected_reports, actual_reports)):
        if not report_matches(want, got):
            problems.append("report %d differs\n- expected %s\n- got      %s" % (index, " ".join(want), " ".join(got)))
            break
    if len(expected_reports) != len(actual_reports):
        problems.append("%d reports, %d expected" % (len(actual_reports), len(expected_reports)))

    if len(expect[1]) != len(actual[1]):
        problems.append("%d segments, %d expected" % (len(actual[1]), len(expect[1])))
    else:
        for number, (want, got, skip) in enumerate(zip(expect[1], actual[1], actual[2])):
            if skip:
                continue
            for kind, label in (("W", "history write"), ("Q", "history read"),
                                ("P0", "aligner 0 pass"), ("P1", "aligner 1 pass")):
                for index, (w, g) in enumerate(zip(want[kind], got[kind])):
                    if w != g:
                        problems.append("segment %d %s %d differs\n- expected %s\n- got      %s"
                                        % (number, label, index, w, g))
                        break
                if len(want[kind]) != len(got[kind]):
                    problems.append("segment %d: %d of %s, %d expected"
                                    % (number, len(got[kind]), label, len(want[kind])))
    return problems, len(actual_reports)


def main():
    expect_path, out_path, name = sys.argv[1:4]
    problems, reports = compare(expect_path, out_path, name)
    if problems:
        print("FAIL track_spec_%s: %s" % (name, problems[0]))
        for problem in problems[1:6]:
            print("- " + problem.replace("\n", "\n- "))
        return 1
    print("PASS track_spec_%s (%d reports)" % (name, reports))
    return 0


if __name__ == "__main__":
    sys.exit(main())
