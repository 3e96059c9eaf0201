#!/usr/bin/env python3
"""Compares testbench report records with the expected records of the model."""

import sys

FIELDS = ["ue/flags/occasions/lost", "sf_count/slot/symbol", "delay/doppler", "peak_power/sequence",
          "phase 0/1", "phase 2/3", "phase 4/5", "phase 6/7"]


def read_records(path):
    """Report records (R lines) and estimator results (E lines) of a file."""
    records, estimates = [], []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if line.startswith("#"):
                continue
            if words == ["R", "late"] or words == ["E", "any"]:
                (records if words[0] == "R" else estimates).append(words[1])
            elif words and words[0] == "R" and len(words) == 9:
                records.append([int(w, 16) for w in words[1:]])
            elif words and words[0] == "E" and len(words) == 5:
                estimates.append([int(w, 16) for w in words[1:]])
            else:
                raise ValueError("%s:%d: unparsed line" % (path, number))
    return records, estimates


def main():
    name, expected_path, actual_path, log_path = sys.argv[1:5]
    try:
        with open(log_path) as f:
            log = f.read()
        results = [line for line in log.splitlines() if line.startswith("RESULT ")]
        if len(results) != 1 or "errors=0" not in results[0]:
            reason = next((line for line in log.splitlines() if line.startswith("ERROR")), "no clean RESULT line")
            print("FAIL %s: %s" % (name, reason))
            return 1
        expected, expected_estimates = read_records(expected_path)
        actual, actual_estimates = read_records(actual_path)
    except (OSError, ValueError) as error:
        print("FAIL %s: %s" % (name, error))
        return 1
    if not expected:
        print("FAIL %s: no expected records" % name)
        return 1
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want == "late":
            if not (got[0] >> 16) & 0x20:
                print("FAIL %s: record %d lacks the history-late flag" % (name, index))
                return 1
            continue
        if want != got:
            field = next(i for i in range(8) if want[i] != got[i])
            print("FAIL %s: record %d %s is %08x, model %08x" % (name, index, FIELDS[field], got[field], want[field]))
            return 1
    if len(actual) != len(expected):
        print("FAIL %s: %d records, model %d" % (name, len(actual), len(expected)))
        return 1
    late = [w for w in results[0].split() if w.startswith("late=")]
    want_late = sum(1 for r in expected if r == "late" or (r[0] >> 16) & 0x20)
    if len(late) != 1 or int(late[0][5:]) != want_late:
        print("FAIL %s: history_late pulses %s, model %d" % (name, late[0][5:] if late else "missing", want_late))
        return 1
    names = ["delay", "doppler", "acquired", "moved"]
    for index, (want, got) in enumerate(zip(expected_estimates, actual_estimates)):
        if want != "any" and want != got:
            field = next(i for i in range(4) if want[i] != got[i])
            print("FAIL %s: estimate %d %s is %x, model %x" % (name, index, names[field], got[field], want[field]))
            return 1
    if len(actual_estimates) != len(expected_estimates):
        print("FAIL %s: %d estimates, model %d" % (name, len(actual_estimates), len(expected_estimates)))
        return 1
    print("PASS %s (%d records, %d estimates)" % (name, len(expected), len(expected_estimates)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
