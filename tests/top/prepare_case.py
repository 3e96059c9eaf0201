"""Expand a top-level case for tb_receiver_top: port words, register lists, port settings, expected reports."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import chain, gen_cases, sounding, track, transceiver  # noqa: E402
import calibration_case  # noqa: E402
import front_case  # noqa: E402
import control_checks  # noqa: E402
import register_checks  # noqa: E402

HEADER = "# Written by tests/top/prepare_case.py"

# port clock phase, wander amplitude and wander period in port cycles
PORT_PHASE_NS = (1.0, 2.6, 4.1, 5.7)
WANDER_NS = 0.3
WANDER_CYCLES = (7000, 9000, 11000, 13000)

# SPI time of the configuration and the margin after the last sample
SETUP_US = 1500
TAIL_US = 2500

# one SPI frame at 144 ns SCK, for the register checks before the configuration
FRAME_US = 8.48

# bank switches: the apply must be written, and a released bank must still
# be held, this many samples before a slot boundary, and STATUS is checked
# this far into a slot
APPLY_MARGIN = 1024
CHECK_OFFSET = 3072

# host checks start this far into their slot, and the tone words are read
# this far into the tone slot, after a run of up to 2,048 samples
HOST_OFFSET = 1536
TONE_READ_OFFSET = 4096

# Tables written before the superframe phase is taken, as many as fit in the
# frame that the phase waits for. A longer schedule goes into the other bank
# while the first one runs. A planned write takes one SPI frame (8.4 us at
# 144 ns SCK) with some margin, and bank 1 is first written this far into the
# slot in which the phase is taken, after the host has seen it taken.
SETUP_WRITES = 1000
WRITE_SAMPLES = 270
FIRST_SWITCH_OFFSET = 7680

# events after which the timeline restarts and the host loads a new phase;
# dsp_pll is a dsp reset with a PLL A relock before the restart
RESTART_DOMAINS = ("dsp", "pll_a", "dsp_pll")

# Resets in mid-traffic. A record leaves within 1 ms of its window (the
# report requirement), which bounds the records a reset can take with it.
# The flag that a wrong record must carry, and the latest recovery after
# the release, are those of the interface chapter, "Resets in mid-traffic".
REPORT_LATENCY_SAMPLES = 30720
MID_FLAGS = {"dsp": 0, "pll_a": 0, "track": 0, "mem": 0x20, "pll_b": 0x20}
RECOVERY_SAMPLES = {"dsp": None, "pll_a": None, "track": 64, "mem": 64, "pll_b": 64}
CUT_FRAME_DOMAINS = ("track", "mem", "pll_b")

# Worst acquisition time after a clear, from the start of the first slot
# whose occasions come after it to the end of the acquiring occasion's
# window (tracking chapter, "Acquisition time after a clear"): 6 slots for a
# UE served every third slot, 15 slots for the slow UEs of the 104-UE
# schedule.
ACQUISITION_SLOTS = 15
FAST_ACQUISITION_SLOTS = 6

# Board timing of the capture cells in tests/sim/ecp5_models.v and of the
# driver, which launches each bit a quarter port period before its clock
# edge. A pair is clean at a tap when neither of its data edges falls inside
# the setup or hold time of the sampling edge.
TAP_NS = 0.025
CLOCK_INSERTION_NS = 1.2
SETUP_NS = 0.305 + 0.70
HOLD_NS = 0.197 + 0.70
QUARTER_PERIOD_NS = 1000.0 / 30.72 / 16
TRIM_MODES = {"restore": 0, "scan": 1, "fixed": 2}

# First zero sample at the correction input against the timeline's frame
# sample that the testbench prints at the rise of a port's lost flag. Both
# are taken in the same phase-0 cycle, so they are the same sample.
PORT_LOSS_OFFSET = 0


def extended_case(path, skew=0):
    """A case description with its stimulus started one frame earlier, and skew added to every port.

    The timeline starts at the first frame pulse and takes the superframe
    phase at the next one, so the ports must run one frame longer than the
    description before its first cut slot. The cut slots stay as described."""
    case = gen_cases.load_case(path)
    case["first_sample"] -= sounding.FRAME_SAMPLES
    case["samples"] += sounding.FRAME_SAMPLES
    case["chains"]["skew"] = [value + skew for value in case["chains"]["skew"]]
    return case


def register_writes(registers):
    """(address, data) writes of the calibration, tracking and mem fields."""
    cal = registers["calibration"]
    writes = []
    offsets = 0
    for port, value in enumerate(cal["port_offset"]):
        offsets |= (value & 0xFF) << (8 * port)
    writes.append((0x0010, offsets))
    for chain in range(8):
        writes.append((0x0020 + chain, cal["gain"][chain] & 0xFFFF))
        writes.append((0x0028 + chain, ((cal["offset_q"][chain] & 0xFFF) << 16) | (cal["offset_i"][chain] & 0xFFF)))
        writes.append((0x0030 + chain, ((cal["int_delay"][chain] & 0xF) << 16) | (cal["mu"][chain] & 0xFFFF)))

    params = track.DEFAULT_PARAMS
    for address, key in ((0x0040, "track_delay_gain"), (0x0041, "track_doppler_gain"),
                         (0x0042, "track_move_delay"), (0x0043, "track_move_doppler"),
                         (0x0044, "track_max_age")):
        writes.append((address, params[key]))

    mem = registers["mem"]
    writes += [
        (0x0050, mem["mac_source"] >> 32), (0x0051, mem["mac_source"] & 0xFFFFFFFF),
        (0x0052, mem["mac_destination"] >> 32), (0x0053, mem["mac_destination"] & 0xFFFFFFFF),
        (0x0054, mem["ip_source"]), (0x0055, mem["ip_destination"]),
        (0x0056, (mem["udp_source_port"] << 16) | mem["udp_destination_port"]),
        (0x0057, mem["flush_timeout"]),
        (0x000B, 0),
    ]
    return writes


def cell_writes(schedule, first_slot, last_slot):
    """Every schedule cell of the absolute slots first_slot to last_slot, empty ones included."""
    slots = sorted({absolute % sounding.SUPERFRAME_SLOTS for absolute in range(first_slot, last_slot + 1)})
    return [(0x1000 + cell, schedule[cell]) for slot in slots for cell in range(32 * slot, 32 * slot + 32)]


def table_writes(case, registers):
    """Roots, the window starts of scheduled UEs, and the schedule cells of the slots the case covers.

    The tables are never cleared, so every cell that the timeline can read
    while the case runs is written, empty ones included. A case with timeline
    restarts gets one list for each run of the timeline. The first holds the
    roots and window starts and the slots up to the first reset, and each
    later one the slots from its resume frame on, written while that
    timeline waits for its phase."""
    schedule = registers["schedule"]
    scheduled = sorted({word & 0x7F for word in schedule if word & 0x80})
    first = [(0x0900 + index, root) for index, root in enumerate(registers["roots"])]
    first += [(0x0800 + ue, registers["window_start"][ue]) for ue in scheduled]

    last = (case["first_sample"] + case["samples"]) // sounding.SLOT_SAMPLES
    bounds = [case["first_cut_slot"]]
    # A restart in mid-traffic meets occasions of its own slot, so that
    # slot's cells go into the first list as well.
    mid_slots = {event["slot"] for event in case.get("events", [])
                 if event["domain"] in RESTART_DOMAINS and event.get("trigger", "none") != "none"}
    for reset_slot, resume_frame in case["restarts"]:
        bounds += [reset_slot - (reset_slot not in mid_slots), resume_frame * sounding.SLOTS_PER_FRAME]
    bounds.append(last)
    lists = [cell_writes(schedule, bounds[2 * run], bounds[2 * run + 1]) for run in range(len(bounds) // 2)]
    lists[0] = first + lists[0]

    # a run that resumes on bank 1 gets that bank's cells and window starts
    restart_events = [event for event in case.get("events", []) if event["domain"] in RESTART_DOMAINS]
    for run, event in enumerate(restart_events, 1):
        if event.get("bank"):
            lists[run] = [(0x0880 + ue, registers["window_start"][ue]) for ue in scheduled] \
                + [(address + 0x0800, data) for address, data in lists[run]]
    return lists


def bank_slots(case, registers):
    """Covered slots of each bank: those it is in force in, and the slot before each switch to it."""
    last = (case["first_sample"] + case["samples"]) // sounding.SLOT_SAMPLES
    covered = range(case["first_cut_slot"], last + 1)
    starts = [case["first_cut_slot"]] + [rewrite["in_force"] for rewrite in registers["rewrites"]]
    banks = [0] + [rewrite["bank"] for rewrite in registers["rewrites"]]
    ends = starts[1:] + [last + 1]
    slots = ({}, {})
    for index, (first, bank, end) in enumerate(zip(starts, banks, ends)):
        for slot in range(first - (index > 0), end):
            if slot in covered:
                slots[bank][slot] = index
    return slots


def bank_writes(case, registers):
    """Setup list, and one list of writes before and one after the switch for each rewrite.

    Setup writes the roots, the window starts of every UE in both banks, and
    the cells of each bank's covered slots, all from the first schedule. A
    rewrite writes only what differs from what its bank holds, over the
    slots of its own period and the slot before it. A late rewrite writes
    the same after its switch, each write with the entry the bank keeps,
    because the receiver refuses them all. Its bank must then already hold
    the tables that the model keeps in force."""
    rewrites = registers["rewrites"]
    schedules = [registers["schedule"]] + [rewrite["schedule"] for rewrite in rewrites]
    starts = [registers["window_start"]] + [rewrite["window_start"] for rewrite in rewrites]
    scheduled = sorted({word & 0x7F for schedule in schedules + [rewrite["meant_schedule"] for rewrite in rewrites]
                        for word in schedule if word & 0x80})
    slots = bank_slots(case, registers)

    setup = [(0x0900 + index, root) for index, root in enumerate(registers["roots"])]
    held = ({}, {})
    for bank in (0, 1):
        for ue in scheduled:
            setup.append((0x0800 + 128 * bank + ue, starts[0][ue]))
            held[bank][("ue", ue)] = starts[0][ue]
        for slot in sorted(slots[bank]):
            cells = range(32 * (slot % sounding.SUPERFRAME_SLOTS), 32 * (slot % sounding.SUPERFRAME_SLOTS) + 32)
            for cell in cells:
                setup.append((0x1000 + 2048 * bank + cell, schedules[0][cell]))
                held[bank][("cell", cell)] = schedules[0][cell]

    def differences(index, bank, schedule, window_starts):
        """(address, data, held) of every entry in which the bank differs from the given tables."""
        found = []
        for slot in sorted(slot for slot, period in slots[bank].items() if period == index):
            for cell in range(32 * (slot % sounding.SUPERFRAME_SLOTS), 32 * (slot % sounding.SUPERFRAME_SLOTS) + 32):
                if held[bank][("cell", cell)] != schedule[cell]:
                    found.append((0x1000 + 2048 * bank + cell, schedule[cell], ("cell", cell)))
        for ue in scheduled:
            if held[bank][("ue", ue)] != window_starts[ue]:
                found.append((0x0800 + 128 * bank + ue, window_starts[ue], ("ue", ue)))
        return found

    lists = []
    late_lists = []
    for index, rewrite in enumerate(rewrites, 1):
        bank = rewrite["bank"]
        if rewrite["late"]:
            if differences(index, bank, schedules[index], starts[index]):
                raise SystemExit(f"prepare_case: bank {bank} of late rewrite {index} does not hold the tables "
                                 "that the model keeps in force")
            late = differences(index, bank, rewrite["meant_schedule"], rewrite["meant_window_start"])
            if not late:
                raise SystemExit(f"prepare_case: late rewrite {index} changes nothing")
            lists.append([])
            late_lists.append([(address, data, held[bank][key]) for address, data, key in late])
            continue
        writes = differences(index, bank, schedules[index], starts[index])
        for _, data, key in writes:
            held[bank][key] = data
        lists.append([(address, data) for address, data, _ in writes])
        late_lists.append([])
    return setup, lists, late_lists


def host_switches(case, ues):
    """Setup list and bank switches for a plain case whose tables do not fit before the phase is taken.

    Returns None when they fit, and for a case with host resets or bank
    rewrites, whose lists are made elsewhere. Otherwise the setup list holds
    the roots, the window starts in bank 0 and the cells of the first slots,
    up to the case's setup_writes (SETUP_WRITES). While bank 0 runs, the host writes
    bank 1 with its window starts and the cells from the slot before the one
    bank 0 lacks, as many as it can before it must switch, and applies
    ACTIVE_BANK two slots before that slot. The released bank is written
    again once it is free, with only the cells it does not hold yet, so a
    case longer than a superframe alternates until both banks hold every
    slot it needs. Each switch is a dict with the host's start sample, the
    apply slot, the bank and the writes. The model takes the switches as
    bank rewrites that change nothing."""
    if case["restarts"] or case.get("events") or case.get("rewrites"):
        return None
    schedule = sounding.table_words(gen_cases.image_table(gen_cases.schedule_table(case), ues))
    _, case_starts, _ = gen_cases.case_ues(case)
    starts = [case_starts.get(ue, 0) for ue in range(128)]
    scheduled = sorted({word & 0x7F for word in schedule if word & 0x80})
    first = case["first_cut_slot"]
    last = (case["first_sample"] + case["samples"]) // sounding.SLOT_SAMPLES
    budget = case.get("setup_writes", SETUP_WRITES)

    def cells(slot):
        base = 32 * (slot % sounding.SUPERFRAME_SLOTS)
        return [(cell, schedule[cell]) for cell in range(base, base + 32)]

    setup = [(0x0900 + index, root) for index, root in enumerate(case["roots"])]
    setup += [(0x0800 + ue, starts[ue]) for ue in scheduled]
    if len(setup) + 32 * (last - first + 1) <= budget:
        return None
    held = ({}, {})
    held_starts = ({ue: starts[ue] for ue in scheduled}, {})
    slot = first
    while len(setup) + 32 <= budget:
        for cell, word in cells(slot):
            setup.append((0x1000 + cell, word))
            held[0][cell] = word
        slot += 1
    if slot < first + 2 * gen_cases.BANK_DELAY_SLOTS:
        raise SystemExit("prepare_case: setup_writes leaves bank 0 too few slots for a switch")

    def holds(bank, slot):
        return all(held[bank].get(cell) == word for cell, word in cells(slot))

    switches = []
    bank = 0
    start = first * sounding.SLOT_SAMPLES + FIRST_SWITCH_OFFSET
    end = slot
    while end <= last:
        new = 1 - bank
        apply_slot = end - gen_cases.BANK_DELAY_SLOTS
        deadline = (apply_slot + 1) * sounding.SLOT_SAMPLES - APPLY_MARGIN
        room = (deadline - start) // WRITE_SAMPLES - 4
        writes = [(0x0800 + 128 * new + ue, starts[ue]) for ue in scheduled if held_starts[new].get(ue) != starts[ue]]
        slot = end - 1
        while slot <= last:
            missing = [(cell, word) for cell, word in cells(slot) if held[new].get(cell) != word]
            if len(writes) + len(missing) > room:
                break
            writes += [(0x1000 + 2048 * new + cell, word) for cell, word in missing]
            held[new].update(missing)
            slot += 1
        held_starts[new].update({ue: starts[ue] for ue in scheduled})
        if slot <= end:
            raise SystemExit(f"prepare_case: no time to write bank {new} before slot {end}")
        switches.append({"start": start, "slot": apply_slot, "bank": new, "writes": writes})

        # the released bank is free a slot after the switch
        bank = new
        start = (end + 1) * sounding.SLOT_SAMPLES + gen_cases.REWRITE_OFFSET
        switched = end
        while end <= last and holds(bank, end):
            end += 1
        if end <= last and end - gen_cases.BANK_DELAY_SLOTS < switched + 1:
            raise SystemExit(f"prepare_case: bank {bank} holds too few slots after slot {switched}")
    return setup, switches


def write_rewrites(path, case, registers, lists, starts=None, late_lists=None):
    """rewrites.txt: per rewrite a line of port-0 word counts and the bank, then its table writes.

    The line holds the word at which the host starts, the bank, the word at
    which it writes ACTIVE_BANK and APPLY and the word by which it must have
    done so, the words at which STATUS is checked in the two slots after the
    write and just before the third boundary, the number of writes before
    the switch and the number after it. A rewrite starts at its apply word
    unless starts gives an earlier sample. The writes before the switch are
    "address data" lines, those after it "address data held" lines, held
    being the entry that the bank must keep."""
    def word(sample):
        return 4 * (sample - case["first_sample"])

    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for index, (rewrite, writes) in enumerate(zip(registers["rewrites"], lists)):
            slot = rewrite["slot"]
            if rewrite["in_force"] != slot + gen_cases.BANK_DELAY_SLOTS:
                raise SystemExit("prepare_case: a rewrite is not in force two slots after its write")
            late = late_lists[index] if late_lists else []
            apply = slot * sounding.SLOT_SAMPLES + rewrite["offset"]
            handle.write(f"{word(starts[index] if starts else apply)} {rewrite['bank']} {word(apply)} "
                         f"{word((slot + 1) * sounding.SLOT_SAMPLES - APPLY_MARGIN)} "
                         f"{word((slot + 1) * sounding.SLOT_SAMPLES + CHECK_OFFSET)} "
                         f"{word((slot + 2) * sounding.SLOT_SAMPLES + CHECK_OFFSET)} "
                         f"{word((slot + 3) * sounding.SLOT_SAMPLES - APPLY_MARGIN)} {len(writes)} {len(late)}\n")
            for address, data in writes:
                handle.write(f"{address:04x} {data & 0xFFFFFFFF:08x}\n")
            for address, data, held in late:
                handle.write(f"{address:04x} {data & 0xFFFFFFFF:08x} {held & 0xFFFFFFFF:08x}\n")


def host_events(case, port_offsets):
    """Lines of events.txt: word index of port 0, domain, a third number and a bank.

    The third number is the superframe phase that the timeline takes after a
    dsp reset or a PLL A relock, the port-0 word of the frame pulse at which
    a reset port rejoins (-1 when the host does not wait for it), 1 for a
    PLL B loss with a slow lock detector, and -1 otherwise. The bank is the one the host writes to ACTIVE_BANK,
    without an apply, before a PLL A stop. The trigger names the traffic
    that the reset must meet, or none."""
    lines = []
    restarts = iter(case["restarts"])
    for event in case.get("events", []):
        sample = event["slot"] * sounding.SLOT_SAMPLES + event["offset"]
        if event["domain"] in RESTART_DOMAINS:
            third = next(restarts)[1] % 3
        elif event["domain"].startswith("port") and event.get("wait_rejoin", True):
            port = int(event["domain"][4:])
            third = 4 * (chain.port_rejoin(sample, port_offsets[port]) - case["first_sample"])
        elif event["domain"] == "pll_b":
            third = event.get("hold", 0)
        elif event["domain"] == "mem" and "release" in event:
            third = 4 * (event["release"] - case["first_sample"])
        else:
            third = -1
        lines.append(f"{4 * (sample - case['first_sample'])} {event['domain']} {third} {event.get('bank', 0)} "
                     f"{event.get('trigger', 'none')}")
    return lines


def mem_reset_plusargs(case):
    """Plusargs of a PLL B stop of its own length, of trim mode cleared after the configuration and of the
    check that mem takes no transfer from track during a mem reset."""
    stops = {event["stop_ns"] for event in case.get("events", []) if "stop_ns" in event}
    if len(stops) > 1:
        raise SystemExit("prepare_case: the PLL B stops of one case must have one length")
    return "".join(f" +osc_stop_ns={stop}" for stop in stops) \
        + (" +trim_clear_late" if case.get("trim_clear_late") else "") \
        + (" +link_check" if case.get("link_check") else "")


def write_tolerance(path, case, registers, reports, descriptors):
    """tolerance.json for compare_reports.py, and the least number of records that must arrive.

    Every expected record gets the timeline sample at which its window ends.
    Each reset in mid-traffic gets its domain, the index of the first record
    at or after its boundary occasion, the flag that a wrong record before
    it must carry and the latest recovery after the release. The records
    that may be lost are those before the boundary whose window ends within
    the report latency before the reset."""
    bases = [(case["first_cut_slot"] // sounding.SLOTS_PER_FRAME) // 3] \
        + [resume_frame // 3 for _, resume_frame in case["restarts"]]
    generations = {(entry["ue"], entry["sf_count"], entry["slot"], entry["symbol"] % 10): entry["tl_gen"]
                   for entry in descriptors}
    occasions = []
    for report in reports:
        symbol = report["symbol"] % 10
        generation = generations[(report["ue"], report["sf_count"], report["slot"], symbol)]
        absolute = (report["sf_count"] + bases[generation - 1]) * sounding.SUPERFRAME_SLOTS + report["slot"]
        occasions.append((absolute, 10 + symbol))
    ends = [slot * sounding.SLOT_SAMPLES + sounding.window_start(symbol) + sounding.FFT_SIZE
            for slot, symbol in occasions]

    # A dsp reset or PLL A loss clears the UE state at the first slot of the
    # restarted timeline, the other resets at their boundary occasion.
    events = []
    may_lose = 0
    restarts = iter(case["restarts"])
    for index, event in enumerate(case.get("events", []), 1):
        resume_frame = next(restarts)[1] if event["domain"] in RESTART_DOMAINS else None
        if "trigger" not in event or event["domain"].startswith("port"):
            continue
        boundary = tuple(event["boundary"])
        first = next((position for position, occasion in enumerate(occasions) if occasion >= boundary),
                     len(occasions))
        start = event["slot"] * sounding.SLOT_SAMPLES + event["offset"]
        may_lose += sum(1 for position in range(first) if ends[position] > start - REPORT_LATENCY_SAMPLES)
        clear_slot = boundary[0] if resume_frame is None else resume_frame * sounding.SLOTS_PER_FRAME
        events.append({"index": index, "domain": event["domain"], "boundary": list(boundary), "first": first,
                       "flags": MID_FLAGS[event["domain"]], "recovery": RECOVERY_SAMPLES[event["domain"]],
                       "restart": event["domain"] in ("dsp", "pll_a", "track"), "clear_slot": clear_slot})
        if event.get("at_recovery"):
            events[-1]["at_recovery"] = True
    slow = range(72, 104) if case["schedule"] == "104" else ()
    acquisition = {str(ue): ACQUISITION_SLOTS if ue in slow else FAST_ACQUISITION_SLOTS
                   for ue in sorted({report["ue"] for report in reports})}
    acquisition = {ue: case.get("acquisition_slots", slots) for ue, slots in acquisition.items()}
    if case["schedule"] not in ("96", "104") and events and "acquisition_slots" not in case:
        raise SystemExit("prepare_case: the acquisition time after a reset needs the 96-UE or 104-UE schedule")
    with open(path, "w") as handle:
        json.dump({"first_sample": case["first_sample"], "span_end": case["first_sample"] + case["samples"],
                   "window_ends": ends, "occasions": occasions, "superframe_bases": bases, "events": events,
                   "acquisition_slots": acquisition,
                   "cut_frames": sum(event["domain"] in CUT_FRAME_DOMAINS for event in events)}, handle, indent=1)
    return max(len(reports) - may_lose, 1), bool(events)


def host_line(case, registers):
    """The line of host.txt: port-0 words and expected values of the host checks, or None.

    The last four numbers are the refused writes that the host plants into
    bank 0 while it is in force: a schedule cell of the tone slot, which
    must be empty, with an entry for the first scheduled UE, and that UE's
    window start."""
    if "host_slot" not in case:
        return None

    def word(sample):
        return 4 * (sample - case["first_sample"])

    slot = case["host_slot"]
    superframe = slot // sounding.SUPERFRAME_SLOTS - (case["first_cut_slot"] // sounding.SLOTS_PER_FRAME) // 3
    tone = case["tone"]
    schedule = registers["schedule"]
    cell = 32 * (tone["slot"] % sounding.SUPERFRAME_SLOTS)
    if any(schedule[cell:cell + 32]):
        raise SystemExit("prepare_case: the tone slot of the host checks carries occasions")
    ue = min(word & 0x7F for word in schedule if word & 0x80)
    return (f"{word(slot * sounding.SLOT_SAMPLES + HOST_OFFSET)} {slot % sounding.SUPERFRAME_SLOTS} {superframe} "
            f"{word((tone['slot'] - 1) * sounding.SLOT_SAMPLES + gen_cases.RESET_OFFSET)} "
            f"{word(tone['slot'] * sounding.SLOT_SAMPLES + TONE_READ_OFFSET)} {tone['step']} {tone['length_log2']} "
            f"{0x1000 + cell} {0x80 | ue} {0x0800 + ue} {registers['window_start'][ue]}")


def clean_taps(skew_ns):
    """Taps at which a pair with this board skew (ns, positive late) takes its own bit cleanly."""
    lowest = HOLD_NS - QUARTER_PERIOD_NS + CLOCK_INSERTION_NS
    highest = QUARTER_PERIOD_NS + CLOCK_INSERTION_NS - SETUP_NS
    return [tap for tap in range(128) if lowest <= tap * TAP_NS + skew_ns <= highest]


def trim_window(skew_ns):
    """First and last tap of the clean run and its middle, as the host's eye scan takes them.

    The run that contains 54 wins, then the longest, then the one nearest 54,
    then the lower. Returns None for a pair without a clean tap."""
    taps = clean_taps(skew_ns)
    runs = []
    for tap in taps:
        if runs and runs[-1][1] == tap - 1:
            runs[-1][1] = tap
        else:
            runs.append([tap, tap])
    if not runs:
        return None
    first, last = min(runs, key=lambda run: (not run[0] <= 54 <= run[1], run[0] - run[1],
                                             max(run[0] - 54, 54 - run[1], 0), run[0]))
    return first, last, (first + last) // 2


def trim_losses(case, pattern):
    """Port losses of ports that send the test pattern from the start until the given sample.

    Such a port misses every frame pulse during its pattern and rejoins at
    the first one after it."""
    offsets = transceiver.ideal_calibration(transceiver.Chains.from_dict(case["chains"]))["port_offset"]
    losses = []
    for port, end in pattern.items():
        port = int(port)
        losses.append([port, case["first_sample"]])
        pulse = chain.port_rejoin(case["first_sample"], offsets[port])
        while pulse < end:
            losses.append([port, pulse])
            pulse += sounding.FRAME_SAMPLES
    return losses


def write_trim(path, case, plant):
    """trim.txt for the testbench host: mode and words, then per pair the board skew and the window.

    The first line holds the host's mode (0 restore the stored taps, 1 eye
    scan, 2 clear trim mode at the power-up taps), the dwell k, the port-0
    word of a board reset or -1, and the mask and end word of the ports that
    send the test pattern from the start. The next four lines give, for
    pair 7p + j, the board skew in ns and the first, last and middle tap of
    its clean run from the board timing. The stored taps that a restore
    writes are those middles. Returns a note for the log."""
    trim = case["trim"]
    skews = list(trim["pair_skew_ns"])
    if len(skews) != 28:
        raise SystemExit("prepare_case: a trim case needs 28 pair skews")
    if plant in ("trim_refused", "trim_window") and trim["host"] != "scan":
        raise SystemExit(f"prepare_case: --plant {plant} needs a trim case with an eye scan")
    if plant == "trim_refused":
        skews[20] = -1.50
    windows = [trim_window(skew) for skew in skews]
    if None in windows:
        raise SystemExit("prepare_case: a pair of the trim case has no clean tap")
    if plant == "trim_window":
        windows[20] = (windows[20][0] + 1,) + windows[20][1:]
    mode = "fixed" if plant == "no_scan" else trim["host"]

    def word(sample):
        return 4 * (sample - case["first_sample"])

    board_reset = word(trim["board_reset_sample"]) if "board_reset_sample" in trim else -1
    pattern = trim.get("pattern", {})
    mask = sum(1 << int(port) for port in pattern)
    end = word(max(pattern.values())) if pattern else -1
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(f"{TRIM_MODES[mode]} {trim['dwell']} {board_reset} {mask} {end}\n")
        handle.write(" ".join(f"{skew:.3f}" for skew in skews) + "\n")
        for field in range(3):
            handle.write(" ".join(str(window[field]) for window in windows) + "\n")
    moved = sorted({(window[0], window[1], window[2]) for window in windows})
    return f"trim by {mode}, clean runs " + ", ".join(f"{first}-{last} (middle {middle})"
                                                       for first, last, middle in moved)


def measured_event(event):
    """A port reset in mid-window or one whose rejoin the host leaves to the reports, or trim mode set
    in mid-traffic: the run places its loss."""
    return (event["domain"].startswith("port")
            and (event.get("trigger", "none") != "none" or not event.get("wait_rejoin", True))) \
        or event["domain"].startswith("trim")


def measured_port_losses(case, log_path):
    """Place every port loss of a case at the sample where the run lost the port.

    The log gives the timeline's frame sample at each rise of a port's lost
    flag, which is the first zero sample at the correction input, moved by
    PORT_LOSS_OFFSET. A port reset in mid-window takes it as loss_sample.
    A clock stop takes it as well, in port_losses, because the reader
    faults with the words of about 17 samples still in its FIFO and drops
    them, so the run loses the port before the first word that the stop
    removes, where the model's fill rule places it. Returns a note for the
    log."""
    pattern = re.compile(r"^TB PORT (\d) LOST at frame sample (\d+), port-0 word (\d+)$")
    losses = []
    with open(log_path) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                losses.append(tuple(int(value) for value in found.groups()))

    def absolute(frame_sample, word):
        near = case["first_sample"] + word // 4
        return round((near - frame_sample) / sounding.FRAME_SAMPLES) * sounding.FRAME_SAMPLES + frame_sample

    def first_loss(port, after_word):
        later = [absolute(sample, word) + PORT_LOSS_OFFSET for lost_port, sample, word in losses
                 if lost_port == port and word >= after_word]
        if not later:
            raise SystemExit(f"prepare_case: no loss of port {port} in {log_path}")
        return later[0]

    notes = []
    for event in case.get("events", []):
        if measured_event(event):
            start = event["slot"] * sounding.SLOT_SAMPLES + event["offset"]
            event["loss_sample"] = first_loss(int(event["domain"][4:]), 4 * (start - case["first_sample"]))
            notes.append(f"{event['domain']} lost from sample {event['loss_sample']} "
                         f"({event['loss_sample'] - start} after the host started)")

    # clock stops
    case["port_losses"] = []
    for port, stops in enumerate(case["chains"]["stops"]):
        for sample, _ in stops:
            loss = first_loss(port, 4 * (sample - case["first_sample"]) - 4096)
            case["port_losses"].append([port, loss])
            notes.append(f"port{port} lost from sample {loss} ({sample - loss} before its clock stop)")
    return ", ".join(notes)


def flow_ues():
    """UES of scripts/flow.env, the UE count with which the release is built."""
    path = os.path.join(ROOT, "scripts", "flow.env")
    with open(path) as handle:
        values = [line.strip()[4:] for line in handle if line.startswith("UES=")]
    if len(values) != 1 or not values[0].isdigit():
        raise SystemExit(f"prepare_case: no single UES=<count> line in {path}")
    return int(values[0])


def acquisitions(case, reports):
    """Check that every UE in the case's acquire list reaches the report of its acquiring occasion.

    That report is the UE's first with two occasions in the sum (tracking
    chapter, "Doppler acquisition"), and an earlier report of the UE must
    show one occasion, so the acquisition happens inside the case. Returns
    a note, or None for a case without the list."""
    notes = []
    for ue in case.get("acquire", []):
        own = [report for report in reports if report["ue"] == ue]
        acquiring = next((report for report in own if report["occasions"] >= 2), None)
        if not own or own[0]["occasions"] != 1 or acquiring is None:
            raise SystemExit(f"prepare_case: UE {ue} does not reach Doppler acquisition inside the case")
        notes.append(f"UE {ue} in slot {acquiring['slot']}")
    return "acquisition of " + ", ".join(notes) if notes else None


def write_list(path, writes):
    """A register list, closed by an end line that the testbench requires."""
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for address, data in writes:
            handle.write(f"{address:04x} {data & 0xFFFFFFFF:08x}\n")
        handle.write("ffffffff ffffffff\n")


def plant_boundary(case, ues):
    """Move the boundary of the first reset in mid-traffic to the next occasion of the schedule."""
    event = next((event for event in case.get("events", [])
                  if event.get("trigger", "none") != "none" and not event["domain"].startswith("port")), None)
    if event is None or "boundary" not in event:
        raise SystemExit("prepare_case: --plant boundary needs a reset in mid-traffic with a boundary")
    table = gen_cases.image_table(gen_cases.schedule_table(case), ues)
    slot, symbol = event["boundary"]
    for later in range(slot * 4 + symbol - 10 + 1, (slot + sounding.SUPERFRAME_SLOTS) * 4):
        cells = sounding.slot_cells(table, (later // 4) % sounding.SUPERFRAME_SLOTS)
        if any(cell_symbol == 10 + later % 4 for _, cell_symbol, _, _ in cells):
            event["boundary"] = [later // 4, 10 + later % 4]
            return f"boundary of the {event['domain']} reset in slot {event['slot']} moved from slot {slot} " \
                f"symbol {symbol} to slot {later // 4} symbol {10 + later % 4}"
    raise SystemExit("prepare_case: no occasion after the boundary to move it to")


def plant_report(folder):
    """Change the delay of the third expected report by one LSB."""
    path = os.path.join(folder, "expected.txt")
    with open(path) as handle:
        lines = handle.read().split("\n")
    if len(lines) < 3 or not lines[2]:
        raise SystemExit("prepare_case: fewer than three expected reports, nothing to plant")
    words = lines[2].split()
    words[2] = f"{(int(words[2], 16) + 0x10000) & 0xFFFFFFFF:08x}"
    lines[2] = " ".join(words)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return "delay of report 2 raised by one LSB in expected.txt"


def plant_stimulus(case, folder):
    """Add 300 LSB to antenna 2's I samples over the first sounding window that carries a UE."""
    table = gen_cases.schedule_table(case)
    for absolute in range(case["first_cut_slot"], case["first_cut_slot"] + sounding.SUPERFRAME_SLOTS):
        cells = sounding.slot_cells(table, absolute % sounding.SUPERFRAME_SLOTS)
        if cells:
            symbol = min(symbol for _, symbol, _, _ in cells)
            break
    else:
        raise SystemExit("prepare_case: the case schedules no UE")
    start = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol) - case["first_sample"]
    path = os.path.join(folder, "port1.hex")
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    for sample in range(start, start + sounding.FFT_SIZE):
        word = words[4 * sample]
        words[4 * sample] = (word & 0x3000) | ((word + 300) & 0xFFF)
    with open(path, "w") as handle:
        handle.write("".join(f"{word:04x}\n" for word in words))
    return f"antenna 2 I raised by 300 LSB in slot {absolute} symbol {symbol}, after the expected reports were made"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case description in tests/cases/top")
    parser.add_argument("--out", required=True, help="folder for the expanded case")
    parser.add_argument("--plant", choices=("none", "report", "stimulus", "bank_early", "bank_in_use", "boundary",
                                            "no_scan", "trim_refused", "trim_window"),
                        default="none",
                        help="plant an error after the expected reports are written, let the model apply every "
                             "rewritten bank one slot early (bank_early), add to the last bank rewrite a write "
                             "of an unchanged cell into the bank in force (bank_in_use), move the boundary of "
                             "the first reset in mid-traffic one occasion later (boundary), clear trim mode at the "
                             "power-up taps without the eye scan (no_scan), move the frame pair of port 2 1.50 ns "
                             "early, where its run fails the acceptance rule (trim_refused), or expect its run one "
                             "tap later than the board gives (trim_window)")
    parser.add_argument("--skew", type=int, default=0,
                        help="samples added to every port's frame-pulse skew and port offset")
    parser.add_argument("--port-loss", metavar="LOG",
                        help="simulation log whose port losses place the port resets in mid-window")
    parser.add_argument("--ues", type=int, default=None,
                        help="UE count of the image under test, by default UES of scripts/flow.env")
    args = parser.parse_args(argv)

    ues = args.ues if args.ues is not None else flow_ues()
    case = extended_case(args.case, args.skew)
    loss_note = measured_port_losses(case, args.port_loss) if args.port_loss else None
    boundary_note = plant_boundary(case, ues) if args.plant == "boundary" else None
    if args.plant == "bank_early" and not case.get("rewrites"):
        raise SystemExit("prepare_case: --plant bank_early needs a case with bank rewrites")

    # A schedule too long for the first frame is written bank by bank, and
    # the model takes each switch as a rewrite that changes nothing.
    switched = host_switches(case, ues)
    if switched:
        case["rewrites"] = [{"slot": switch["slot"], "offset": gen_cases.REWRITE_OFFSET, "bank": switch["bank"],
                             "cells": [], "window_starts": []} for switch in switched[1]]
    if args.plant == "bank_in_use" and not case.get("rewrites"):
        raise SystemExit("prepare_case: --plant bank_in_use needs a case with bank switches")

    if args.plant == "no_scan":
        if case.get("trim", {}).get("host") != "scan":
            raise SystemExit("prepare_case: --plant no_scan needs a trim case with an eye scan")
        # Without the scan the stimulus needs only the usual lead before the
        # frame pulse that starts the timeline.
        first = (case["first_cut_slot"] // sounding.SLOTS_PER_FRAME - 1) * sounding.FRAME_SAMPLES - gen_cases.LEAD
        case["samples"] -= first - case["first_sample"]
        case["first_sample"] = first
    if case.get("trim", {}).get("pattern"):
        case["trim_losses"] = trim_losses(case, case["trim"]["pattern"])
    reports = gen_cases.expand(case, args.out, bank_shift=-1 if args.plant == "bank_early" else 0, ues=ues)
    if reports is None:
        raise SystemExit("prepare_case: the model wrote no expected reports")
    acquired = acquisitions(case, reports)
    with open(os.path.join(args.out, "registers.json")) as handle:
        registers = json.load(handle)
    # dropped occasions come from holds of the descriptor handshake
    drop_plan = None
    if registers["dropped"]:
        drop_plan = os.path.join(args.out, "drop_plan.txt")
        try:
            gen_cases.write_drop_plan(case, registers["dropped"], drop_plan)
        except ValueError as error:
            raise SystemExit(f"prepare_case: {error}") from None
    dsp_events = [event for event in registers["events"] if event["domain"] in RESTART_DOMAINS]
    if [[event["slot"], event["slot"] // sounding.SLOTS_PER_FRAME + 2] for event in dsp_events] \
            != registers["restarts"]:
        raise SystemExit("prepare_case: every timeline restart must be a dsp reset or PLL A event that resumes "
                         "two frames later")
    known = ("track", "mem", "pll_b", "port0", "port1", "port2", "port3", "trim0", "trim1", "trim2", "trim3") \
        + RESTART_DOMAINS
    if any(event["domain"] not in known for event in registers["events"]):
        raise SystemExit("prepare_case: unknown event domain")

    write_list(os.path.join(args.out, "registers.txt"), register_writes(registers))
    rewrite_lists = []
    late_lists = None
    rewrite_starts = None
    if switched:
        setup = switched[0]
        rewrite_lists = [switch["writes"] for switch in switched[1]]
        rewrite_starts = [switch["start"] for switch in switched[1]]
        write_list(os.path.join(args.out, "tables.txt"), setup)
    elif registers["rewrites"]:
        if registers["restarts"] or registers["events"]:
            raise SystemExit("prepare_case: bank rewrites cannot be combined with host resets")
        setup, rewrite_lists, late_lists = bank_writes(case, registers)
        write_list(os.path.join(args.out, "tables.txt"), setup)
    else:
        for run, writes in enumerate(table_writes(case, registers)):
            write_list(os.path.join(args.out, f"tables{run or ''}.txt"), writes)
    if args.plant == "bank_in_use":
        bank = registers["rewrites"][-1]["bank"]
        cell = next(cell for cell, word in enumerate(registers["schedule"]) if word & 0x80)
        rewrite_lists[-1] = rewrite_lists[-1] + [(0x1000 + 2048 * (1 - bank) + cell, registers["schedule"][cell])]
    write_rewrites(os.path.join(args.out, "rewrites.txt"), case, registers, rewrite_lists, rewrite_starts,
                   late_lists)
    with open(os.path.join(args.out, "events.txt"), "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("".join(line + "\n" for line in host_events(case, registers["calibration"]["port_offset"])))
    mem_resets = sum(event["domain"] in ("mem", "pll_b") for event in registers["events"])
    with open(os.path.join(args.out, "compare_args.txt"), "w") as handle:
        last_load = registers["restarts"][-1][1] if registers["restarts"] \
            else case["first_cut_slot"] // sounding.SLOTS_PER_FRAME
        handle.write(f"--frame-restarts {mem_resets} --superframe-base {last_load // 3}")
        if any("trigger" in event and not event["domain"].startswith("port") for event in registers["events"]):
            handle.write(f" --tolerance {os.path.join(args.out, 'tolerance.json')} "
                         f"{os.path.join(args.out, 'events_seen.txt')} "
                         f"--frame-words {os.path.join(args.out, 'frame_words.txt')}")
        handle.write("\n")
    with open(os.path.join(args.out, "ports.txt"), "w") as handle:
        handle.write(HEADER + "\n")
        for port in range(4):
            handle.write(f"{PORT_PHASE_NS[port]} {WANDER_NS} {WANDER_CYCLES[port]} {registers['drift'][port]!r}\n")

    line = host_line(case, registers)
    with open(os.path.join(args.out, "host.txt"), "w") as handle:
        handle.write(HEADER + "\n" + (line + "\n" if line else ""))

    with open(os.path.join(args.out, "span.txt"), "w") as handle:
        handle.write(f"{case['first_sample']} {case['samples']}\n")

    with open(os.path.join(args.out, "descriptors.json")) as handle:
        descriptors = json.load(handle)
    least, mid_traffic = write_tolerance(os.path.join(args.out, "tolerance.json"), case, registers, reports,
                                         descriptors)
    wait_words = 4 * case["samples"] if mid_traffic else 0

    limit = SETUP_US + int(case["samples"] / 30.72) + TAIL_US
    register_note = None
    if case.get("register_map"):
        steps = register_checks.write_checks(os.path.join(args.out, "register_checks.txt"), ues, HEADER)
        limit += int(len(steps) * FRAME_US)
        register_note = f"{len(steps)} register checks from the register map"
    with open(os.path.join(args.out, "plusargs.txt"), "w") as handle:
        handle.write(f"+expected={least} +wait_words={wait_words} +sf_phase={registers['sf_phase']} +limit_us={limit} "
                     f"+events={len(registers['events'])} +rewrites={len(registers['rewrites'])} "
                     f"+host={int(line is not None)} +ues={ues} +trim={int('trim' in case)}"
                     + (" +bank_checks" if case.get("bank_checks") else "")
                     + (f" +drop_plan={drop_plan}" if drop_plan else "")
                     + (" +register_map" if register_note else "")
                     + (" +relock_only" if case.get("relock_only") else "")
                     + mem_reset_plusargs(case) + "\n")

    note = "no planted error"
    if case.get("trim"):
        note = write_trim(os.path.join(args.out, "trim.txt"), case, args.plant) + ", " + note
    if case.get("calibration"):
        note = calibration_case.write(case, args.out, registers) + ", " + note
    if case.get("front"):
        note = front_case.write(case, args.out) + ", " + note
    if case.get("control"):
        note = control_checks.write(case, args.out, HEADER) + ", " + note
    if args.plant == "report":
        note = plant_report(args.out)
    elif args.plant == "stimulus":
        note = plant_stimulus(case, args.out)
    elif args.plant == "bank_early":
        note = "every rewritten bank applied one slot early in the model"
    elif args.plant == "bank_in_use":
        note = "one unchanged cell of the bank in force written with the last bank switch"
    elif args.plant == "boundary":
        note = boundary_note
    elif args.plant == "no_scan":
        note = note.replace("no planted error", "trim mode cleared at the power-up taps without the eye scan")
    elif args.plant == "trim_refused":
        note = note.replace("no planted error", "frame pair of port 2 1.50 ns early")
    elif args.plant == "trim_window":
        note = note.replace("no planted error", "run of the frame pair of port 2 expected from one tap later")
    if switched:
        note += f", {len(switched[0])} table writes before the phase and {len(rewrite_lists)} bank switches of " \
            + "/".join(str(len(writes)) for writes in rewrite_lists) + " writes"
    elif registers["rewrites"]:
        note += f", {len(registers['rewrites'])} bank rewrites of " \
            + "/".join(str(len(writes)) for writes in rewrite_lists) + " writes"
        if any(late_lists):
            note += " and " + "/".join(str(len(late)) for late in late_lists) + " after the switch"
    if register_note:
        note += ", " + register_note
    if acquired:
        note += ", " + acquired
    if loss_note:
        note += ", " + loss_note
    elif any(measured_event(event) for event in registers["events"]):
        with open(os.path.join(args.out, "port_events.txt"), "w") as handle:
            handle.write(HEADER + "\nexpected reports to be made again from the port losses of the run\n")
    print(f"{case['name']}: {case['samples']} samples, {len(reports)} reports on {ues} UEs, limit {limit} us, {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
