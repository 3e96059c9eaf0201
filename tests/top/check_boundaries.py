"""Check the boundary of every reset in mid-traffic against the occasions of the run."""

import argparse
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import sounding  # noqa: E402
import compare_reports  # noqa: E402

RESTART_DOMAINS = ("dsp", "pll_a")
TRACE_FIELDS = {"take": 7, "drain": 7, "record": 5, "clear": 1}


def read_trace(path):
    """Lines of track_trace.txt in the order of their clock edges, as (kind, numbers)."""
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if fields[0] not in TRACE_FIELDS or len(fields) != 1 + TRACE_FIELDS[fields[0]] \
                    or not all(field.isdigit() for field in fields[1:]):
                raise ValueError(f"{path} line {number}: unparsed line")
            entries.append((fields[0], [int(field) for field in fields[1:]]))
            # The testbench writes a take before a clear of the same clock
            # edge, which can only be the first IDLE cycle after the clear.
            if fields[0] == "clear" and len(entries) > 1 and entries[-2][0] == "take" \
                    and entries[-2][1][0] == entries[-1][1][0]:
                entries[-2:] = [entries[-1], entries[-2]]
    if not entries:
        raise ValueError(f"{path}: no occasion at the scheduler")
    return entries


def occasions_of(entries, tolerance):
    """(absolute slot, symbol) and UE of every take and record line, by line position.

    A take carries its timeline generation, and a record takes the
    generation of the last take of its occasion."""
    bases = tolerance["superframe_bases"]
    first = tolerance["first_sample"]
    generations = {}
    found = {}
    for position, (kind, values) in enumerate(entries):
        # a descriptor retired unread in a history link reset starts nothing
        if kind in ("clear", "drain"):
            continue
        word, ue, sf_count, slot, symbol = values[:5]
        key = (ue, sf_count, slot, symbol)
        if kind == "take":
            generations[key] = values[5]
        if key not in generations:
            raise ValueError(f"record of UE {ue} superframe {sf_count} slot {slot} symbol {symbol} without its "
                             "descriptor")
        generation = generations[key]
        if not 1 <= generation <= len(bases):
            raise ValueError(f"timeline generation {generation} of UE {ue} slot {slot} has no superframe base")
        absolute = (sf_count + bases[generation - 1]) * sounding.SUPERFRAME_SLOTS + slot
        found[position] = ((absolute, symbol), ue, first + word // 4)
    return found


def describe(occasion):
    return "none" if occasion is None else f"slot {occasion[0]} symbol {occasion[1]}"


def recovery_boundary(event, occasions, ends):
    """The boundary of an event that lasts past a window end must be the recovery point of the run's
    release, because track may take and lose occasions between its clear and that point."""
    label = f"event {event['index']} ({event['domain']})"
    recovery = next((index for index, end in enumerate(ends) if end >= event["release_sample"] + event["recovery"]),
                    None)
    run = tuple(occasions[recovery]) if recovery is not None else None
    boundary = f"boundary slot {event['boundary'][0]} symbol {event['boundary'][1]}"
    if event["first"] != recovery:
        return [f"{label}: the {boundary} is not the recovery point of the run's release, {describe(run)}"], []
    return [], [f"{label}: {boundary} agrees with the recovery point of the run's release"]


def check(tolerance, entries):
    """Problems and notes, one note per event.

    After a track, mem or PLL B reset the scheduler clears every UE's state
    and then takes its next descriptor, whose occasion must be the first
    that the model starts from a cleared state. Descriptors that it retires
    unread while the history link is in reset (drain lines) do not count. After a dsp reset or PLL A
    loss the last record that the scheduler sends before its clear must be
    of the last occasion that the model cuts before the restart."""
    problems = []
    notes = []
    occasions = tolerance["occasions"]
    found = occasions_of(entries, tolerance)
    for event in tolerance["events"]:
        label = f"event {event['index']} ({event['domain']})"
        clear = next((position for position, (kind, values) in enumerate(entries) if kind == "clear"
                      and tolerance["first_sample"] + values[0] // 4 >= event["assert_sample"]), None)
        if clear is None:
            problems.append(f"{label}: no clear of the scheduler state after the reset")
            continue
        first = event["first"]
        if event.get("at_recovery"):
            found_problems, found_notes = recovery_boundary(event, occasions, tolerance["window_ends"])
            problems += found_problems
            notes += found_notes
            continue
        if event["domain"] in RESTART_DOMAINS:
            model = tuple(occasions[first - 1]) if first > 0 else None
            last = max((position for position in found if position < clear and entries[position][0] == "record"),
                       default=None)
            run, ue, _ = found[last] if last is not None else (None, None, None)
            what = "last occasion cut before the restart"
            seen = f"last record before the clear, {describe(run)}" + (f" (UE {ue})" if ue is not None else "")
        else:
            model = tuple(occasions[first]) if first < len(occasions) else None
            take = min((position for position in found if position > clear and entries[position][0] == "take"),
                       default=None)
            run, ue, sample = found[take] if take is not None else (None, None, None)
            what = "first occasion from a cleared state"
            seen = f"first descriptor after the clear, {describe(run)}" \
                + (f" (UE {ue}, {sample - event['release_sample']} samples after the release)" if ue is not None
                   else "")
        boundary = f"boundary slot {event['boundary'][0]} symbol {event['boundary'][1]}"
        if model is None or model != run:
            problems.append(f"{label}: the {boundary} makes {describe(model)} the {what}, the run's {seen}")
        else:
            notes.append(f"{label}: {boundary} agrees with the run's {seen}")
    return problems, notes


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tolerance", help="tolerance.json of the expansion")
    parser.add_argument("seen", help="events_seen.txt of the testbench")
    parser.add_argument("trace", help="track_trace.txt of the testbench")
    args = parser.parse_args(argv)

    try:
        tolerance = compare_reports.read_tolerance(args.tolerance, args.seen)
        entries = read_trace(args.trace)
        if not tolerance["events"]:
            raise ValueError(f"{args.tolerance}: no reset in mid-traffic to check")
        problems, notes = check(tolerance, entries)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_boundaries: {error}")
        return 2
    print(f"check_boundaries: {len(tolerance['events'])} resets, {len(problems)} problems")
    for note in notes:
        print("  " + note)
    for problem in problems:
        print("  " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
