#!/usr/bin/env python3
"""Writes the tracking unit-test cases and their expected reports from model/track.py."""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import gen_cases, sounding, track  # noqa: E402

GENERATOR = "tests/unit/track/make_cases.py"
UES = 8
SLOT_SECONDS = 0.5e-3


ROTATION = [(int(np.floor(16384 * np.cos(2 * np.pi * i / 16) + 0.5)),
             int(np.floor(16384 * np.sin(2 * np.pi * i / 16) + 0.5))) for i in range(16)]


def standin_align(window, shift, mu, phase):
    """Alignment of the testbench aligner stand-in.

    Linear interpolation between taps t + shift and t + shift + 1 (zero
    outside 0..31), then derotation by the nearest sixteenth of a turn, each
    rounded, saturated to 16 bits.
    """
    window = np.asarray(window)
    source_re = np.real(window).astype(np.int64)
    source_im = np.imag(window).astype(np.int64)
    re = np.zeros((8, 32), dtype=np.int64)
    im = np.zeros((8, 32), dtype=np.int64)
    for t in range(32):
        acc_re = np.zeros(8, dtype=np.int64)
        acc_im = np.zeros(8, dtype=np.int64)
        for offset, weight in ((0, 256 - mu), (1, mu)):
            index = t + shift + offset
            if 0 <= index < 32:
                acc_re += weight * source_re[:, index]
                acc_im += weight * source_im[:, index]
        re[:, t] = (acc_re + 128) >> 8
        im[:, t] = (acc_im + 128) >> 8
    cos, sin = ROTATION[((phase + 2048) >> 12) & 15]
    out_re = (re * cos + im * sin + 8192) >> 14
    out_im = (im * cos - re * sin + 8192) >> 14
    return np.clip(out_re, -32768, 32767) + 1j * np.clip(out_im, -32768, 32767)


def path_window(delay, start, turns, phases, amplitude, noise, rng):
    """Window of one path: the comb-transform kernel at delay taps, with Doppler and noise."""
    taps = np.arange(32) + start
    kernel = np.exp(2j * np.pi * np.outer(taps - delay, np.arange(153) - 76) / 256).sum(axis=1) / 153
    window = amplitude * np.outer(np.exp(1j * (phases + 2 * np.pi * turns)), kernel)
    window += noise * (rng.standard_normal(window.shape) + 1j * rng.standard_normal(window.shape)) / np.sqrt(2)
    return np.round(window.real) + 1j * np.round(window.imag)


def descriptor_word(d):
    word = d["ue"]
    for value, bits in ((d["slot"], 6), (d["symbol"], 2), (d["comb"], 2), (d["shift"], 1), (d["bank"], 1),
                        (d["window_start"], 8), (d["buffer_index"], 5), (d["lost"], 8), (d["dropped"], 1),
                        (d["tl_gen"], 4), (d["sf_count"], 16)):
        word = (word << bits) | value
    return word << 3


class Scenario:
    def __init__(self, name, params, seed, ues=UES):
        self.name = name
        self.params = params
        self.rng = np.random.default_rng(seed)
        self.tracker = track.Tracker(params, arithmetic="fixed", ues=ues, align=standin_align)
        self.farrow = track.Tracker(params, arithmetic="fixed", ues=ues)
        self.farrow_reports = []
        self.occasions = []
        self.reports = []
        self.buffer_index = 0
        self.gen_change = None
        self.edges = []

    def occasion(self, ue, period_index, delay, doppler, start, dropped=0, lost=0, tl_gen=1,
                 amplitude=3000.0, noise=60.0, phases=None, absolute_slot=None, symbol=None):
        if absolute_slot is None:
            absolute_slot = period_index * 3 + ue % 3
        sf_count, slot = divmod(absolute_slot, 60)
        if symbol is None:
            symbol = ue % 4
        seconds = (sf_count * 60 + slot) * SLOT_SECONDS
        if phases is None:
            phases = np.linspace(0, 2 * np.pi, 8, endpoint=False) + ue
        window = path_window(delay, start, doppler * seconds, phases, amplitude, noise, self.rng)
        d = {"ue": ue, "slot": slot, "symbol": symbol, "comb": 0, "shift": ue % 2, "bank": period_index % 2,
             "window_start": start, "buffer_index": 0 if dropped else self.buffer_index, "lost": lost,
             "dropped": dropped, "tl_gen": tl_gen, "sf_count": sf_count}
        if not dropped:
            self.buffer_index = (self.buffer_index + 1) % 32
        reports = self.tracker.process(d, window)
        self.farrow_reports.extend(self.farrow.process(d, window))
        self.occasions.append((d, window))
        self.reports.extend(reports)
        return reports

    def lose_history(self):
        """The last occasion meets a new generation: its history is gone and every UE restarts."""
        self.gen_change = len(self.occasions) - 1
        self.gen_change_report = len(self.reports) - 1
        self.gen_change_estimate = len(self.tracker.estimates) - 1
        for tracker in (self.tracker, self.farrow):
            tracker.restart()

    def memory_words(self):
        p = self.params
        gen_change = 255 if self.gen_change is None else self.gen_change
        words = [len(self.occasions),
                 (p["track_delay_gain"] << 16) | p["track_doppler_gain"],
                 (p["track_move_delay"] << 16) | p["track_move_doppler"],
                 (gen_change << 24) | (len(self.reports) << 8) | p["track_max_age"]]
        for d, window in self.occasions:
            value = descriptor_word(d)
            words += [value >> 32, value & 0xFFFFFFFF]
            for a in range(8):
                for t in range(32):
                    words.append(((int(window[a, t].real) & 0xFFFF) << 16) | (int(window[a, t].imag) & 0xFFFF))
        return words


def build_scenarios():
    params = dict(track.DEFAULT_PARAMS)
    scenarios = []

    # stationary pair of UEs on both aligners, slides once settled
    s = Scenario("slide", params, 1)
    for k in range(14):
        s.occasion(2, k, 20.4, 0.0, 12)
        s.occasion(3, k, 40.7, 0.0, 30)
    scenarios.append(s)

    # moving UE at 250 Hz, rebuilds as the estimate moves
    s = Scenario("rebuild", params, 2)
    for k in range(14):
        s.occasion(4, k, 18.0 + 0.05 * k, 250.0, 8)
        s.occasion(5, k, 22.5, -180.0, 10)
    scenarios.append(s)

    # stationary UE with a dropped occasion and a lost antenna pair
    s = Scenario("dropped", params, 3)
    for k in range(16):
        s.occasion(6, k, 25.3, 0.0, 16, dropped=int(k == 7), lost=0x30 if k == 9 else 0)
    scenarios.append(s)

    # window start moves by four taps
    s = Scenario("window_start", params, 4)
    for k in range(14):
        s.occasion(1, k, 30.2, 60.0, 20 if k < 7 else 24)
    scenarios.append(s)

    # history lost to a new generation during a slide, and a UE above the count
    s = Scenario("gen_change", params, 6)
    for k in range(8):
        s.occasion(2, k, 26.0, 20.0, 14)
        s.occasion(3, k, 28.5, -60.0, 16)
        if k == 5:
            s.lose_history()
        if k == 2:
            s.occasion(12, k, 20.0, 0.0, 10)
    scenarios.append(s)

    # timeline restart in the middle
    s = Scenario("tl_gen", params, 5)
    for k in range(12):
        gen = 1 if k < 6 else 2
        s.occasion(0, k, 21.0, 100.0, 12, tl_gen=gen)
        s.occasion(7, k, 33.0, -40.0, 24, tl_gen=gen)
    scenarios.append(s)

    # occasion 1 dropped, so the first near pair is occasions 2 and 3
    s = Scenario("early_drop", params, 8)
    for k in range(6):
        s.occasion(2, k, 20.4, 250.0, 12, dropped=int(k == 1))
    scenarios.append(s)

    # UE 1's path lies 0.69 tap past tap 30 of its window and UE 6's 0.31
    # tap past tap 0. The interpolation of each first occasion then puts the
    # path more than a tap outside taps 1 to 30.
    s = Scenario("edge_fraction", params, 10)
    for k in range(6):
        for ue, delay, doppler, start, edge in ((1, 42.69, 120.0, 12, 30), (6, 20.31, -80.0, 20, 1)):
            s.occasion(ue, k, delay, doppler, start)
            if k == 0:
                s.edges.append((ue, start, edge, [(tracker.ue[ue].sum, tracker.estimates[-1][0])
                                                  for tracker in (s.tracker, s.farrow)]))
    scenarios.append(s)

    # 104-UE schedule on symbol 13: UE 76 starts with a 3-slot gap and UE 97
    # with a 5-slot gap. The timeline restarts at slot 49, the worst clear for
    # UE 76, which then waits for its pair at slot 63.
    table = sounding.schedule_104()
    s = Scenario("acquire_104", params, 7, ues=104)
    events = []
    for ue, doppler, delay, start in ((97, -300.0, 19.6, 11), (76, 300.0, 23.2, 15)):
        for index, absolute in enumerate(slow_slots(table, ue, 72)):
            if absolute < 32 or absolute >= RESTART_104:
                events.append((absolute, ue, index, doppler, delay, start))
    for absolute, ue, index, doppler, delay, start in sorted(events):
        s.occasion(ue, index, delay, doppler, start, absolute_slot=absolute, symbol=3,
                   tl_gen=1 if absolute < RESTART_104 else 2)
    scenarios.append(s)

    # UEs 77, 10, 93 and 101 at +300 Hz get a planted phase error on the
    # second occasion of their first pair, which then acquires the alias. The
    # first tracked occasion must withdraw the Doppler and a later pair
    # acquire +300 Hz. UE 93 drops the occasion after its pair, so the check
    # bit has to pass a dropped occasion, and UE 101 drops the one after its
    # withdrawal, which holds four members. UE 84 acquires -300 Hz and keeps it.
    s = Scenario("alias_104", params, 9, ues=104)
    events = []
    for ue, doppler, delay, start, plant, planted, drop in (
            (77, 300.0, 21.4, 13, 24.0, 1, None), (84, -300.0, 17.8, 9, 0.0, 1, None),
            (10, 300.0, 24.6, 16, 20.0, 1, None), (93, 300.0, 18.9, 10, 24.0, 1, 2),
            (101, 300.0, 22.2, 14, 24.0, 2, 4)):
        for index, absolute in enumerate(slow_slots(table, ue, 48)):
            phases = np.linspace(0, 2 * np.pi, 8, endpoint=False) + ue
            if index == planted:
                phases = phases + np.radians(plant)
            symbol = 3 if ue >= 72 else (ue % 24) // 8
            dropped = int(index == drop)
            events.append((absolute, ue, index, doppler, delay, start, phases, symbol, dropped))
    for absolute, ue, index, doppler, delay, start, phases, symbol, dropped in sorted(events, key=lambda e: e[:2]):
        s.occasion(ue, index, delay, doppler, start, absolute_slot=absolute, symbol=symbol, phases=phases,
                   dropped=dropped)
    scenarios.append(s)
    return scenarios


RESTART_104 = 49


def slow_slots(table, ue, end):
    """Absolute slots of a UE's occasions before slot end, from superframe 0."""
    slots = [slot for slot, _ in sounding.occasions_of(table, ue)]
    return [60 * superframe + slot for superframe in range(end // 60 + 1) for slot in slots
            if 60 * superframe + slot < end]


def acquisition(reports, ue, first_slot=0):
    """Slot of a UE's acquiring report from first_slot on, or None if an earlier report breaks warm-up."""
    for r in reports:
        if r["ue"] != ue or r["sf_count"] * 60 + r["slot"] < first_slot:
            continue
        if r["occasions"] == 2 and not r["flags"] & track.FLAG_WITHDRAWN:
            return r["sf_count"] * 60 + r["slot"]
        if r["doppler"] != 0 or r["occasions"] > 1 or not r["flags"] & track.FLAG_WARMUP:
            return None
    return None


def worst_acquisition(table):
    """Slots from the first slot after a clear to the end of the acquiring occasion, worst over UEs and slots."""
    worst = 0
    for ue in range(104):
        slots = [slot for slot, _ in sounding.occasions_of(table, ue)]
        slots = [60 * superframe + slot for superframe in range(3) for slot in slots]
        for first in range(60):
            after = [slot for slot in slots if slot >= first]
            pair = next(index for index in range(1, len(after)) if after[index] - after[index - 1] == 3)
            worst = max(worst, after[pair] - first + 1)
    return worst


def check_scenarios(scenarios):
    """Conditions each scenario must show in the model before it is worth running."""
    by_name = {s.name: s for s in scenarios}
    problems = []

    worst = worst_acquisition(sounding.schedule_104())
    if worst != 15:
        problems.append("schedule_104: worst acquisition after a clear is %d slots, not 15" % worst)

    flags = [r["flags"] for r in by_name["slide"].reports]
    if sum(1 for f in flags[8:] if not f & track.FLAG_REBUILT and not f & track.FLAG_WARMUP) < 4:
        problems.append("slide: fewer than four slides after warm-up")

    flags = [r["flags"] for r in by_name["rebuild"].reports]
    if sum(1 for f in flags[4:] if f & track.FLAG_REBUILT) < 3:
        problems.append("rebuild: fewer than three rebuilds after warm-up")

    reports = by_name["dropped"].reports
    if not reports[7]["flags"] & track.FLAG_DROPPED or not reports[8]["flags"] & track.FLAG_REBUILT:
        problems.append("dropped: no dropped report or no rebuild after it")
    last = reports[-1]
    if last["occasions"] != 4 or abs(last["delay"] / 256 - 25.3) > 0.1:
        problems.append("dropped: sum or estimate did not recover")

    reports = by_name["window_start"].reports
    if not reports[7]["flags"] & track.FLAG_REBUILT or abs(reports[7]["delay"] / 256 - 30.2) > 0.2:
        problems.append("window_start: no rebuild at the change, or a stale peak")

    s = by_name["gen_change"]
    after = s.reports[s.gen_change_report + 1:s.gen_change_report + 3]
    if any(r["occasions"] != 1 for r in after):
        problems.append("gen_change: history survived the new generation")
    if len(s.reports) != len(s.occasions) - 1:
        problems.append("gen_change: the UE above the count produced a report")

    reports = by_name["tl_gen"].reports
    restart = [r for r in reports if r["sf_count"] * 60 + r["slot"] >= 18][:2]
    if any(r["occasions"] != 1 or not r["flags"] & track.FLAG_WARMUP for r in restart):
        problems.append("tl_gen: history survived the timeline restart")

    reports = by_name["early_drop"].reports
    if reports[2]["occasions"] != 1 or reports[2]["doppler"] != 0 or reports[3]["occasions"] != 2 \
            or abs(reports[3]["doppler"] / 16 - 250) > 30:
        problems.append("early_drop: Doppler not acquired from occasions 2 and 3")

    for ue, start, edge, trackers in by_name["edge_fraction"].edges:
        for (total, delay), aligner in zip(trackers, ("stand-in", "Farrow")):
            peak, larger, quotient, measured = gen_cases.edge_measurement(total, start)
            if peak != edge or not larger or quotient < 65536:
                problems.append("edge_fraction: UE %d (%s) peak on tap %d, quotient %d, not a whole tap past tap %d"
                                % (ue, aligner, peak, quotient, edge))
            elif delay != measured:
                problems.append("edge_fraction: UE %d (%s) delay %06x, the rule gives %06x"
                                % (ue, aligner, delay, measured))

    s = by_name["acquire_104"]
    for reports in (s.reports, s.farrow_reports):
        for ue, doppler, start, want in ((76, 300.0, 0, 3), (97, -300.0, 0, 9), (76, 300.0, RESTART_104, 63),
                                         (97, -300.0, RESTART_104, 57)):
            if acquisition(reports, ue, start) != want:
                problems.append("acquire_104: UE %d from slot %d does not acquire at slot %d" % (ue, start, want))
            late = [r for r in reports if r["ue"] == ue and r["sf_count"] * 60 + r["slot"] >= want
                    and (start or r["sf_count"] * 60 + r["slot"] < RESTART_104)]
            if any(abs(r["doppler"] / 16 - doppler) > 30 or r["flags"] & track.FLAG_WITHDRAWN for r in late):
                problems.append("acquire_104: UE %d from slot %d off %+.0f Hz after acquisition" % (ue, start, doppler))

    s = by_name["alias_104"]
    for reports in (s.reports, s.farrow_reports):
        for ue, alias, withdraw, acquire in ((77, 1, 2, 3), (10, 1, 2, 3), (93, 1, 3, 5), (101, 2, 3, 6)):
            mine = [r for r in reports if r["ue"] == ue]
            if not (mine[alias]["occasions"] == 2 and mine[alias]["doppler"] < 0):
                problems.append("alias_104: UE %d did not acquire the alias on its first pair" % ue)
            withdrawn = mine[withdraw]
            if any(r["flags"] & track.FLAG_WITHDRAWN for r in mine[:withdraw]) \
                    or not (withdrawn["flags"] & track.FLAG_WITHDRAWN and withdrawn["flags"] & track.FLAG_WARMUP
                            and withdrawn["doppler"] == 0):
                problems.append("alias_104: UE %d occasion %d did not withdraw the Doppler" % (ue, withdraw))
            if ue == 101 and not (withdrawn["occasions"] == 4 and mine[4]["flags"] & track.FLAG_WARMUP):
                problems.append("alias_104: UE 101 withdrawn from four members without warm-up on its drop")
            if mine[acquire]["occasions"] != 2 or abs(mine[-1]["doppler"] / 16 - 300.0) > 5 \
                    or any(abs(r["doppler"] / 16 - 300.0) > 30 or r["flags"] & track.FLAG_WITHDRAWN
                           for r in mine[acquire:]):
                problems.append("alias_104: UE %d did not recover +300 Hz on occasion %d" % (ue, acquire))
        mine = [r for r in reports if r["ue"] == 84]
        if any(r["flags"] & track.FLAG_WITHDRAWN for r in mine) or abs(mine[-1]["doppler"] / 16 + 300.0) > 5:
            problems.append("alias_104: UE 84 withdrawn or off -300 Hz")
    return problems


def write(directory):
    os.makedirs(directory, exist_ok=True)
    scenarios = build_scenarios()
    for s in scenarios:
        with open(os.path.join(directory, s.name + ".memh"), "w") as f:
            f.write("// generated by %s\n" % GENERATOR)
            for word in s.memory_words():
                f.write("%08x\n" % word)
        for suffix, tracker, reports in ((".expected", s.tracker, s.reports),
                                         (".farrow", s.farrow, s.farrow_reports)):
            with open(os.path.join(directory, s.name + suffix), "w") as f:
                f.write("# generated by %s\n" % GENERATOR)
                for index, r in enumerate(reports):
                    if index == getattr(s, "gen_change_report", None):
                        f.write("R late\n")
                    else:
                        f.write("R " + " ".join("%08x" % w for w in track.report_words(r)) + "\n")
                for index, estimate in enumerate(tracker.estimates):
                    if index == getattr(s, "gen_change_estimate", None):
                        f.write("E any\n")
                    else:
                        f.write("E %06x %06x %x %x\n" % estimate)
    return scenarios


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    args = parser.parse_args()
    scenarios = write(args.directory)
    problems = check_scenarios(scenarios)
    for problem in problems:
        print("FAIL model %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
