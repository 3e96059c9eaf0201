"""Top-level test cases: descriptions in tests/cases/top/ and their expansion into stimulus."""

import argparse
import json
import os
import sys

import numpy as np

from model import channel, sounding, transceiver

CASE_FOLDER = os.path.normpath(os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "top"))
HEADER = "# Written by python3 -m model.gen_cases"
FRAME = sounding.FRAME_SAMPLES
SLOT = sounding.SLOT_SAMPLES
LEAD = 400
TAIL_SLOTS = 2
RESET_OFFSET = 9830
BANK_DELAY_SLOTS = 2
WORST_LOOP_RATE = 100.0
REWRITE_OFFSET = 1536
LATE_REWRITE_OFFSET = 13312
TONE_MARGIN = 64
WINDOW_ENTRIES = 32
DROP_HOLD_START = 6144
DROP_HOLD_END = 3072
DROP_HOLD_DESCRIPTORS = 56
MEM_CONFIG = {
    "mac_destination": 0x020000000001,
    "mac_source": 0x020000000002,
    "ip_source": 0xC0A80002,
    "ip_destination": 0xC0A80001,
    "udp_source_port": 50000,
    "udp_destination_port": 50001,
    "flush_timeout": 100,
}


def _chains(rng, level_dbfs):
    """Random chain errors, rounded for the description."""
    scale = transceiver.FULL_SCALE * 10 ** (level_dbfs / 20)
    chains = transceiver.random_chains(rng, scale)
    values = chains.to_dict()
    for key in ("gain", "timing"):
        values[key] = [round(v, 6) for v in values[key]]
    values["scale"] = round(values["scale"], 6)
    return values


def _ue(rng, ue, doppler, moving=True, delay_rate=None):
    """One UE entry with a random delay and antenna phases.

    A delay_rate (samples per second) replaces the drift that the Doppler
    implies, which lets a case move a path faster than any real UE."""
    delay = round(float(rng.uniform(4.0, 40.0)), 4)
    entry = {"ue": ue, "delay": delay, "doppler": doppler, "moving": moving,
             "phases": [round(float(v), 6) for v in rng.uniform(0, 2 * np.pi, 8)]}
    if delay_rate is not None:
        entry["delay_rate"] = delay_rate
    return entry


def _case(name, description, seed, level_dbfs, snr_db, first_frame, slots, schedule, ues, **extra):
    """A description that starts LEAD samples before frame first_frame and runs slots slots."""
    rng = np.random.default_rng(seed + 1)
    first_sample = first_frame * FRAME - LEAD
    case = {
        "name": name,
        "description": description,
        "seed": seed,
        "first_sample": first_sample,
        "samples": LEAD + slots * SLOT + TAIL_SLOTS * SLOT,
        "first_cut_slot": first_frame * sounding.SLOTS_PER_FRAME,
        "sf_phase": first_frame % 3,
        "snr_db": snr_db,
        "ue_level_dbfs": level_dbfs,
        "schedule": schedule,
        "roots": list(sounding.DEFAULT_ROOTS),
        "chains": _chains(rng, level_dbfs),
        "ues": ues,
        "dropped": [],
        "restarts": [],
    }
    case.update(extra)
    return case


def default_cases():
    """The committed case descriptions."""
    cases = []

    rng = np.random.default_rng(101)
    ues = [_ue(rng, ue, doppler) for ue, doppler in ((0, 300.0), (9, -300.0), (34, 150.0), (75, -220.0))]
    cases.append(_case(
        "moving_ues", "four moving single-path UEs at up to 300 Hz on the 96-UE schedule, 0 dB SNR",
        101, -24.0, 0.0, 1, 20, "96", ues))

    rng = np.random.default_rng(102)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(96)]
    cases.append(_case(
        "full_96", "all 96 UEs of the default schedule over one radio frame, 10 dB SNR",
        102, -30.0, 10.0, 1, 20, "96", ues))

    # Every UE of the full grid moves 0.15 tap per 3-slot period, more than
    # twice track_move_delay, so once the delay loop has settled (from each
    # UE's seventh occasion) every occasion rebuilds from three entries. The
    # paths move about 7 taps later in the window over the two superframes.
    rng = np.random.default_rng(120)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1)), delay_rate=WORST_LOOP_RATE)
           for ue in range(96)]
    cases.append(_case(
        "worst_loop", "all 96 UEs moving 0.15 tap per occasion over two superframes, every occasion rebuilds",
        120, -30.0, 10.0, 1, 2 * sounding.SUPERFRAME_SLOTS, "96", ues))

    # eight UEs, each on two symbols of slots 0 and 1, four UEs per symbol.
    # A UE keeps its comb and shift, because both set the phase of its taps.
    rng = np.random.default_rng(103)
    cells = []
    for slot in (0, 1):
        for ue in range(8):
            for symbol in ((10, 12) if ue < 4 else (11, 13)):
                cells.append([slot, symbol, (ue // 2) % 4, ue % 2, ue])
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    cases.append(_case(
        "short_schedule", "eight UEs with their four occasions in two slots, four UEs per symbol",
        103, -26.0, 10.0, 0, 2, {"cells": cells}, ues))
    cases.append(dict(cases[-1], name="register_map", register_map=True,
                      description="every register read and written against the register map after the board "
                                  "reset, then short_schedule"))
    cases += control_cases(cases)

    cases += dropped_cases()

    rng = np.random.default_rng(105)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (4, 12, 37, 45, 70, 78)]
    case = _case(
        "lost_port", "port 1 stops for 40 cycles in symbol 3 of slot 16 and rejoins at the next frame pulse",
        105, -24.0, 10.0, 1, 27, "96", ues)
    case["chains"]["stops"][1] = [[FRAME + 16 * SLOT + sounding.window_start(3) + 200, 40]]
    cases.append(case)

    # dsp restarts that resume on each of the three superframe phases
    rng = np.random.default_rng(107)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 38, 70)]
    cases.append(_case(
        "dsp_restarts", "three timeline restarts that resume on frames of phase 2, 0 and 1",
        107, -24.0, 10.0, 1, 68, "96", ues, restarts=[[30, 2], [50, 3], [70, 4]]))

    rng = np.random.default_rng(106)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (1, 33, 66)]
    case = _case(
        "port_offset", "port 3 runs 200 ppm slow and must be lost on every sounding symbol",
        106, -24.0, 10.0, 1, 6, "96", ues)
    case["chains"]["drift"][3] = 200e-6
    cases.append(case)

    # soft resets driven by the host in the slots of phase 2, which carry no
    # occasion of these UEs, late enough for the last frame to have left
    reset_cases = (
        ("resets_phase0", "track, mem and dsp soft resets in frame 1, the timeline resumes on frame 3 (phase 0)",
         1, (("track", 29), ("mem", 35), ("dsp", 38))),
        ("dsp_reset_phase1", "dsp soft reset late in frame 2, the timeline resumes on frame 4 (phase 1)",
         2, (("dsp", 56),)),
        ("dsp_reset_phase2", "dsp soft reset late in frame 3, the timeline resumes on frame 5 (phase 2)",
         3, (("dsp", 77),)),
    )
    for seed, (name, description, first_frame, resets) in enumerate(reset_cases, 108):
        rng = np.random.default_rng(seed)
        ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
        events = [{"domain": domain, "slot": slot, "offset": RESET_OFFSET} for domain, slot in resets]
        restarts = [[slot, slot // sounding.SLOTS_PER_FRAME + 2] for domain, slot in resets if domain == "dsp"]
        cases.append(_case(name, description, seed, -24.0, 10.0, first_frame, 43, "96", ues,
                           events=events, restarts=restarts))
    cases.append(_bank_rewrite_case())

    # PLL A loses its reference in a quiet slot of frame 1 and relocks, so
    # dsp and track restart together and the timeline resumes on frame 3.
    # ACTIVE_BANK is set to 1 without an apply just before, so only the
    # reload after the relock can bring bank 1 into force.
    rng = np.random.default_rng(112)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
    cases.append(_case("pll_a_relock", "the 30.72 MHz reference stops for 30 us in slot 29 and PLL A relocks, "
                       "the timeline resumes on frame 3 (phase 0)", 112, -24.0, 10.0, 1, 43, "96", ues,
                       events=[{"domain": "pll_a", "slot": 29, "offset": RESET_OFFSET, "bank": 1}],
                       restarts=[[29, 3]]))

    # The same stop, ended once the restarted timeline has asked for its
    # phase (slot 40), for CI; the full case also checks the records and the
    # bank after the restart.
    rng = np.random.default_rng(112)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
    cases.append(_case("pll_a_relock_ci", "pll_a_relock up to the superframe-phase interrupt of the restarted "
                       "timeline in slot 40", 112, -24.0, 10.0, 1, 21, "96", ues,
                       events=[{"domain": "pll_a", "slot": 29, "offset": RESET_OFFSET, "bank": 1}],
                       restarts=[[29, 3]], relock_only=True))

    # soft reset of port 1 before the sounding symbols of slot 34; the port
    # is lost until the frame pulse of slot 40, and the sums are clean again
    # from slot 49
    rng = np.random.default_rng(113)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (4, 12, 37, 45, 70, 78)]
    cases.append(_case("port_reset", "soft reset of port 1 in slot 34, lost until it rejoins on the frame pulse "
                       "of slot 40", 113, -24.0, 10.0, 1, 33, "96", ues,
                       events=[{"domain": "port1", "slot": 34, "offset": RESET_OFFSET}]))

    # The same reset, ended two slots after the rejoin, for CI; the full
    # case also follows the flagged sums to slot 49.
    rng = np.random.default_rng(113)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (4, 12, 37, 45, 70, 78)]
    cases.append(_case("port_reset_ci", "port_reset up to two slots after the rejoin on the frame pulse of "
                       "slot 40", 113, -24.0, 10.0, 1, 22, "96", ues,
                       events=[{"domain": "port1", "slot": 34, "offset": RESET_OFFSET}]))

    # Host checks while reports flow: every status word in slot 23, MDIO,
    # then the calibration tone over slot 26, which carries no occasion of
    # these UEs. The tone is on the 15 kHz grid (m = 67, 1.005 MHz).
    rng = np.random.default_rng(114)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
    cases.append(_case("host_checks", "status words, interrupts and MDIO in slot 23, the calibration tone "
                       "over slot 26", 114, -24.0, 10.0, 1, 12, "96", ues, host_slot=23,
                       tone={"slot": 26, "step": 67 << 21, "length_log2": 11, "amplitude": 6.0}))
    cases.append(_calibration_case())
    cases += mid_traffic_cases()
    cases += worst_clear_cases()
    cases += cases_104()
    cases += bank_cases()
    cases += trim_cases()
    cases += front_cases()
    cases += mem_reset_cases()
    cases += edge_cases()
    return cases


def edge_cases():
    """Stale window starts that leave a path at the edge of the peak search.

    A path of delay d lies on tap d + 2 - window start. UE 74 of the 104-UE
    schedule, first served on symbol 13 of slot 0, keeps a window start 23
    taps early, which puts its path 0.7 tap after tap 30. UE 66 of the 96-UE
    schedule, first served on symbol 10 of slot 2, keeps one 8 taps late,
    which puts its path 0.28 tap after tap 0. Each first peak is then on tap
    30 or 1 with the outer tap larger, and the interpolation quotient
    exceeds two taps, which the expansion checks (edge_fraction). The other
    UEs of each case share a symbol or a slot with it and keep their own
    window starts."""
    cases = []

    rng = np.random.default_rng(170)
    ues = [_ue(rng, ue, doppler) for ue, doppler in ((3, 140.0), (74, -150.0), (77, 210.0))]
    ues[1].update(delay=10.7, window_start=238)
    cases.append(_case("edge_fraction_104", "UE 74 of the 104-UE schedule with a window start 23 taps early, so "
                       "its first peak is on tap 30 with tap 31 larger", 170, -24.0, 10.0, 0, 4, "104", ues,
                       edge_fraction=[[74, 30]]))

    rng = np.random.default_rng(171)
    ues = [_ue(rng, ue, doppler) for ue, doppler in ((0, -60.0), (64, 250.0), (66, 90.0))]
    ues[2].update(delay=20.28, window_start=22)
    cases.append(_case("edge_fraction_96", "UE 66 of the 96-UE schedule with a window start 8 taps late, so its "
                       "first peak is on tap 1 with tap 0 larger", 171, -24.0, 10.0, 0, 6, "96", ues,
                       edge_fraction=[[66, 1]]))
    return cases


def cases_104():
    """Cases on the 104-UE schedule.

    acquire_104_pins is short enough for CI. Four slow UEs (two groups of
    the symbol-13 rotation) and three fast ones run from frame 0, and each
    slow UE listed in acquire must reach the report of its acquiring
    occasion inside the case. The host writes only the first slots before
    the superframe phase is taken (setup_writes), the next ones into bank 1
    while bank 0 runs and the last ones into bank 0 again, so the case also
    switches banks twice. full_104 runs
    every UE over a whole superframe, and worst_loop_104 loads the loop as
    worst_loop does on the 96-UE schedule."""
    cases = []
    rng = np.random.default_rng(140)
    ues = [_ue(rng, ue, doppler) for ue, doppler in ((3, 120.0), (29, -260.0), (60, 35.0), (72, 280.0),
                                                     (77, -240.0), (90, 190.0), (95, -300.0))]
    cases.append(_case("acquire_104_pins", "slow UEs 72, 77, 90 and 95 of the 104-UE schedule through Doppler "
                       "acquisition from frame 0, with the schedule written into both banks", 140, -24.0, 10.0, 0,
                       8, "104", ues, acquire=[72, 77, 90, 95], setup_writes=200))

    rng = np.random.default_rng(141)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(104)]
    cases.append(_case("full_104", "all 104 UEs of the 104-UE schedule at up to 300 Hz over a whole superframe, "
                       "10 dB SNR", 141, -30.0, 10.0, 1, sounding.SUPERFRAME_SLOTS, "104", ues))

    rng = np.random.default_rng(142)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1)), delay_rate=WORST_LOOP_RATE)
           for ue in range(104)]
    cases.append(_case("worst_loop_104", "all 104 UEs of the 104-UE schedule moving 100 samples per second over "
                       "two superframes, every occasion rebuilds once acquired", 142, -30.0, 10.0, 1,
                       2 * sounding.SUPERFRAME_SLOTS, "104", ues))
    return cases


# Capture trim at the pins. The board puts data pair 2 of port 1 late and
# the frame pair of port 2 early (pair 7p + j, ns, positive late), so that
# both miss at the 54 taps of the power-up setting.
TRIM_PAIR_SKEW_NS = {9: 0.94, 20: -1.35}
TRIM_DWELL = 8
# The eye scan runs before the frame pulse that starts the timeline, which
# comes this many samples (11.5 ms) after the ports start.
TRIM_SCAN_LEAD = 353280
# The board reset case starts its ports 3 ms before that frame pulse.
TRIM_BOARD_LEAD = 92160


def _short_cells(slots):
    """Eight UEs on two symbols of each given slot, four UEs per symbol, as in short_schedule."""
    cells = []
    for slot in slots:
        for ue in range(8):
            for symbol in ((10, 12) if ue < 4 else (11, 13)):
                cells.append([slot, symbol, (ue // 2) % 4, ue % 2, ue])
    return cells


def trim_cases():
    """Cases of the capture trim on the skewed board.

    trim_skewed scans the eye at power-up and must come out bit-exact with
    every pair centred. trim_resets restores the stored taps and then resets
    track and mem, puts port 1 into trim mode for a move and back, resets
    port 2, and resets dsp with a PLL A relock before the timeline restarts
    (dsp_pll), which the model sees as one restart. trim_board_reset restores the taps, takes a board
    reset before the timeline has started and restores them again. In
    trim_pattern_hold port 1 still sends the test pattern when trim mode
    ends and stops it in slot 30, so it rejoins at the frame pulse of
    slot 40."""
    skews = [TRIM_PAIR_SKEW_NS.get(pair, 0.0) for pair in range(28)]
    cases = []

    rng = np.random.default_rng(150)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    case = _case("trim_skewed", "eye scan at power-up on a board with data pair 2 of port 1 0.94 ns late and the "
                 "frame pair of port 2 1.35 ns early, then eight UEs in slots 20 and 21", 150, -26.0, 10.0, 1, 2,
                 {"cells": _short_cells((20, 21))}, ues,
                 trim={"host": "scan", "pair_skew_ns": skews, "dwell": TRIM_DWELL})
    case["first_sample"] = FRAME - TRIM_SCAN_LEAD
    case["samples"] += TRIM_SCAN_LEAD - LEAD
    cases.append(case)

    rng = np.random.default_rng(151)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
    events = [{"domain": "track", "slot": 21, "offset": RESET_OFFSET},
              {"domain": "mem", "slot": 23, "offset": RESET_OFFSET},
              {"domain": "trim1", "slot": 25, "offset": RESET_OFFSET},
              {"domain": "port2", "slot": 27, "offset": RESET_OFFSET, "wait_rejoin": False},
              {"domain": "dsp_pll", "slot": 29, "offset": RESET_OFFSET, "bank": 1}]
    cases.append(_case("trim_resets", "stored taps on the skewed board, then a track and a mem reset, port 1 in trim "
                       "mode for a move and back, a port 2 reset, and a dsp reset followed by a PLL A relock in "
                       "frame 1; every tap must stay and the timeline resumes on frame 3", 151, -24.0, 10.0,
                       1, 43, "96", ues, events=events, restarts=[[29, 3]],
                       trim={"host": "restore", "pair_skew_ns": skews, "dwell": TRIM_DWELL}))

    # The ports start 3 ms before the frame pulse of slot 0 and the board
    # reset comes 0.5 ms after they start, so the timeline starts only after
    # the host has restored the taps again.
    rng = np.random.default_rng(152)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    case = _case("trim_board_reset", "stored taps on the skewed board, a board reset 0.5 ms after the ports start, "
                 "the ports lost until the host restores the taps, then eight UEs in slots 20 and 21", 152, -26.0,
                 10.0, 1, 2, {"cells": _short_cells((20, 21))}, ues,
                 trim={"host": "restore", "pair_skew_ns": skews, "dwell": TRIM_DWELL,
                       "board_reset_sample": -TRIM_BOARD_LEAD + SLOT})
    case["first_sample"] = FRAME - TRIM_BOARD_LEAD
    case["samples"] += TRIM_BOARD_LEAD - LEAD
    cases.append(case)

    rng = np.random.default_rng(153)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    cases.append(_case("trim_pattern_hold", "stored taps on the skewed board, trim mode cleared while port 1 still "
                       "sends the test pattern until slot 30, eight UEs in slots 20, 21, 40 and 41", 153, -26.0,
                       10.0, 1, 22, {"cells": _short_cells((20, 21, 40, 41))}, ues,
                       trim={"host": "restore", "pair_skew_ns": skews, "dwell": TRIM_DWELL,
                             "pattern": {"1": 30 * SLOT}}))
    return cases


# Front-end cases. In early_port ports 0 and 1 mark true sample -128 as the
# frame and ports 2 and 3 true sample -120, and ports 0 and 1 deliver every
# sample FRONT_LAG samples after ports 2 and 3.
FRONT_LAG = 5
FRONT_CHANGE_OFFSET = 1024


def front_cases():
    """Cases of the port alignment at the start and of a calibration change in mid-slot.

    early_port starts the timeline from port 0, whose pulse comes first,
    although ports 2 and 3 reach their release earlier after their offsets.
    power_up_offsets writes PORT_OFFSET -100 on every port after the board
    reset and applies it with APPLY, as the power-up order of the interface
    document has it, without a soft reset. mid_slot_calibration moves every
    chain's delay, gain and offsets in the middle of slot 1, with four UEs
    on symbol 13, whose window ends with the slot."""
    cases = []

    rng = np.random.default_rng(160)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    case = _case("early_port", "PORT_OFFSET 0x88888080 with ports 0 and 1 five samples behind ports 2 and 3, "
                 "so port 0 starts the timeline and ports 2 and 3 reach their release first, then eight UEs "
                 "in slots 0 and 1", 160, -26.0, 10.0, 0, 2, {"cells": _short_cells((0, 1))}, ues,
                 front={"port_lag": [FRONT_LAG, FRONT_LAG, 0, 0]})
    case["chains"]["skew"] = [-128, -128, -120, -120]
    cases.append(case)

    rng = np.random.default_rng(161)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    case = _case("power_up_offsets", "PORT_OFFSET 0x9C9C9C9C written after the board reset and applied with "
                 "APPLY 0x7 before the ports start, no soft reset, then eight UEs in slots 0 and 1", 161, -26.0,
                 10.0, 0, 2, {"cells": _short_cells((0, 1))}, ues, front={"power_up_order": True})
    case["chains"]["skew"] = [-100] * transceiver.PORTS
    cases.append(case)

    # Delays move by 0.3 to 1.7 samples, gains by 3 % and offsets by 4 LSB.
    rng = np.random.default_rng(162)
    cells = [[slot, 13, ue % 4, ue % 2, ue] for slot in (0, 1, 2) for ue in range(4)]
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(4)]
    case = _case("mid_slot_calibration", "four UEs on symbol 13 of slots 0 to 2, and new gains, offsets and "
                 "delays for every chain applied 1,024 samples into slot 1", 162, -26.0, 10.0, 0, 3,
                 {"cells": cells}, ues)
    cal = transceiver.ideal_calibration(transceiver.Chains.from_dict(case["chains"]))
    sign = np.array([1, -1] * (transceiver.CHAINS // 2))
    delay = np.array(cal["int_delay"]) + np.array(cal["mu"]) / 65536.0 + rng.uniform(0.3, 1.7, transceiver.CHAINS)
    int_delay = np.floor(delay).astype(int)
    mu = np.round((delay - int_delay) * 65536).astype(int)
    int_delay[mu >= 65536] += 1
    mu[mu >= 65536] = 0
    case["front"] = {"calibration_change": {
        "slot": 1, "offset": FRONT_CHANGE_OFFSET,
        "gain": [int(round(gain * (1 + 0.03 * side))) for gain, side in zip(cal["gain"], sign)],
        "offset_i": [int(value + 4 * side) for value, side in zip(cal["offset_i"], sign)],
        "offset_q": [int(value - 4 * side) for value, side in zip(cal["offset_q"], sign)],
        "int_delay": [int(value) for value in int_delay],
        "mu": [int(value) for value in mu]}}
    cases.append(case)
    return cases


def calibration_change(case, receiver):
    """The bit-exact receiver with the case's calibration change, if it has one.

    dsp takes the new copy at the slot boundary after the host's apply, and
    every window of a slot is corrected with that slot's own copy. Samples
    from the boundary on therefore come from a second chain with the new
    registers. No window starts within the first int_delay + 3 samples of a
    slot, where the delay line still holds samples of the old copy."""
    change = case.get("front", {}).get("calibration_change")
    if not change:
        return receiver
    from model import chain
    keys = ("gain", "offset_i", "offset_q", "int_delay", "mu")
    later = chain.BitExactChain(dict(receiver.cal, **{key: change[key] for key in keys}), receiver.roots)
    split = (change["slot"] + 1) * SLOT - case["first_sample"]
    earlier = receiver.corrected

    def corrected(i_part, q_part, lost=None):
        if np.shape(i_part)[1] != case["samples"]:
            raise ValueError("a calibration change is modelled over the whole span only")
        before = earlier(i_part, q_part, lost)
        after = later.corrected(i_part, q_part, lost)
        return np.concatenate([before[:, :split], after[:, split:]], axis=1)

    receiver.corrected = corrected
    return receiver


def _calibration_case():
    """Eight chains with their own errors, calibrated by the host from the tone and disturbed afterwards.

    Tone runs 1 and 2 (slots -12 and -8) give the calibration and its
    residual in the frame that the expansion adds before the description,
    while no superframe phase is loaded. A dsp reset in slot -5 restarts the
    timeline at frame 0, a PLL A relock in slot 3 restarts it at frame 1, and
    port 1 loses its clock in slot 23 and rejoins at frame 2. Runs 3 to 5
    follow each of them on the same tone and noise record as run 2. The
    phase is loaded again after the relock and taken at frame 2, and eight
    UEs in slots 43 and 44 are reported through the calibrated chains."""
    rng = np.random.default_rng(121)
    cells = []
    for slot in (43, 44):
        for ue in range(8):
            for symbol in ((10, 12) if ue < 4 else (11, 13)):
                cells.append([slot, symbol, (ue // 2) % 4, ue % 2, ue])
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8)]
    case = _case("calibration", "host calibration from the tone through SPI, then a dsp reset, a PLL A relock "
                 "and a port loss with the tone run again after each", 121, -24.0, 10.0, 0, 45,
                 {"cells": cells}, ues)
    case["first_cut_slot"] = 2 * sounding.SLOTS_PER_FRAME
    case["sf_phase"] = 2

    # gain within 1 dB, offsets within 20 LSB, timing spread of at least 0.4 sample
    scale = transceiver.FULL_SCALE * 10 ** (-24.0 / 20)
    timing = rng.uniform(-0.35, 0.35, transceiver.CHAINS)
    if np.ptp(timing) < 0.4:
        raise ValueError("calibration case: timing spread below 0.4 sample")
    chains = transceiver.Chains(scale, gain=10 ** (rng.uniform(-1.0, 1.0, transceiver.CHAINS) / 20),
                                offset_i=np.round(rng.uniform(-20, 20, transceiver.CHAINS), 2),
                                offset_q=np.round(rng.uniform(-20, 20, transceiver.CHAINS), 2),
                                timing=timing, skew=[int(v) for v in rng.integers(-3, 4, transceiver.PORTS)])
    chains.stops[1] = [[23 * SLOT + 2000, 40]]
    values = chains.to_dict()
    for key in ("gain", "timing"):
        values[key] = [round(v, 6) for v in values[key]]
    values["scale"] = round(values["scale"], 6)
    case["chains"] = values
    case["calibration"] = {"step": 67 << 21, "length_log2": 14, "amplitude": 6.0, "noise_lsb": 10.0,
                           "noise_seed": 1210, "runs": [[-12, 0], [-8, 1], [1, 1], [21, 1], [41, 1]],
                           "dsp_reset": [-5, 2000], "pll_a": [3, 2000]}
    return case


def _bank_rewrite_case():
    """All 96 UEs with the bank that is not in force rewritten every third slot.

    Rewrite k is written in slot m = 21 + 3k, and its bank is in force from
    slot m + 2, so n = m + 1 is the last slot cut with the old bank. Each
    rewrite moves two cells of slot n on symbols 12 and 13, which are cut
    after the boundary and take effect only in the next superframe, two cells
    of slot n + 1 and one of slot n + 2 to a UE of another slot group, and
    moves the window start of four UEs served in slot n (one per symbol)
    four taps earlier. The first rewrite moves UE 17's cell in slot n + 2 to
    UE 40."""
    rng = np.random.default_rng(111)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(96)]
    case = _case("r2_bank_rewrites", "all 96 UEs, the idle bank rewritten every third slot with moved cells "
                 "and window starts", 111, -30.0, 10.0, 1, 14, "96", ues)

    table = schedule_table(case)
    _, starts, _ = case_ues(case)
    rewrites = []
    for k in range(5):
        write_slot = 21 + 3 * k
        last_old = write_slot + 1
        cells = []
        receivers = set()

        def move(slot, local, receiver_group, receiver_local):
            cell = sounding.cell_index(slot, 10 + local // 8, (local % 8) // 2, local % 2)
            receiver = 32 * receiver_group + receiver_local
            if receiver in receivers or any(entry == receiver for entry in table[32 * slot:32 * slot + 32]):
                raise ValueError(f"UE {receiver} would have two cells in slot {slot}")
            receivers.add(receiver)
            table[cell] = receiver
            cells.append([slot, 10 + local // 8, (local % 8) // 2, local % 2, receiver])

        group = last_old % 3
        move(last_old, 16 + (5 * k) % 8, (group + 1) % 3, 16 + (5 * k) % 8)
        move(last_old, 24 + (5 * k + 3) % 8, (group + 1) % 3, 24 + (5 * k + 3) % 8)
        move(last_old + 1, (3 * k + 1) % 8, (group + 2) % 3, 8 + (3 * k + 1) % 8)
        move(last_old + 1, 24 + (3 * k + 6) % 8, (group + 2) % 3, 16 + (3 * k + 6) % 8)
        if k == 0:
            move(last_old + 2, 17, (group + 3) % 3, 8)
        else:
            move(last_old + 2, 8 + (7 * k) % 8, (group + 3) % 3, (7 * k + 2) % 8)

        moved = []
        for symbol in sounding.SOUNDING_SYMBOLS:
            ue = 32 * group + 8 * (symbol - 10) + (3 * k + symbol) % 8
            starts[ue] = (starts[ue] - 4) % 256
            moved.append([ue, starts[ue]])
        rewrites.append({"slot": write_slot, "offset": REWRITE_OFFSET, "bank": (k + 1) % 2,
                         "cells": cells, "window_starts": moved})
    case["rewrites"] = rewrites
    return case


def bank_cases():
    """Bank-free status across dsp and track resets, and a bank rewrite that misses its slot.

    bank_free_resets places a track reset and a dsp reset in quiet slots, as
    resets_phase0 does, while bank 0 is in force and bank 1 is free
    (bank_checks). late_rewrite keeps six UEs on comb 3, shift 0, so a moved
    cell goes to a UE with the same comb and shift. Rewrite 1 moves two cells
    and a window start in bank 1 before its switch. Rewrite 2 is applied late
    in slot 24 and its table writes follow the switch (late), so the
    receiver refuses them and bank 0 comes into force with its old tables."""
    cases = []
    rng = np.random.default_rng(150)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 20, 38, 50)]
    cases.append(_case("bank_free_resets", "track and dsp soft resets with bank 0 in force and bank 1 free: "
                       "bank-free bits and table writes during and after each reset", 150, -24.0, 10.0, 1, 43,
                       "96", ues, bank_checks=True,
                       events=[{"domain": "track", "slot": 29, "offset": RESET_OFFSET},
                               {"domain": "dsp", "slot": 38, "offset": RESET_OFFSET}],
                       restarts=[[38, 3]]))

    rng = np.random.default_rng(151)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in (6, 14, 38, 46, 70, 78)]
    case = _case("late_rewrite", "bank 1 rewritten before its switch, then bank 0 switched late in slot 24 "
                 "with its rewrite written after the switch, which the receiver refuses", 151, -24.0, 10.0, 1, 10,
                 "96", ues)
    _, starts, _ = case_ues(case)
    case["rewrites"] = [
        {"slot": 21, "offset": REWRITE_OFFSET, "bank": 1,
         "cells": [[23, 10, 3, 0, 6], [24, 11, 3, 0, 46]], "window_starts": [[38, (starts[38] - 4) % 256]]},
        {"slot": 24, "offset": LATE_REWRITE_OFFSET, "bank": 0, "late": True,
         "cells": [[26, 11, 3, 0, 14], [27, 10, 3, 0, 70], [28, 11, 3, 0, 78], [29, 10, 3, 0, 38]],
         "window_starts": [[70, (starts[70] - 4) % 256]]},
    ]
    cases.append(case)
    return cases


def mid_traffic_cases():
    """Resets placed while their domain is busy.

    The six UEs of port_reset give occasions on symbols 10 and 11 of every
    slot. The host starts each reset early and holds the last SCK edge of
    the SOFT_RESET write until the trigger traffic is seen, so the reset
    meets it. boundary names the first occasion that starts from a cleared
    state (track, mem, PLL B) or that is not cut (dsp, PLL A), by absolute
    slot and symbol. A mem or PLL B reset lets the occasion that track holds
    finish with flag bit 5, so its boundary is the occasion after that one,
    not the one whose history burst the trigger meets. A PLL B loss also
    waits for an AUTO REFRESH, and the first one followed by a read burst
    comes in slot 28."""
    ues = (4, 12, 37, 45, 70, 78)
    descriptions = (
        ("mid_dsp", "dsp reset in the middle of the slot 24 symbol 11 window, with symbol 10 in the FFT and "
         "comb transforms; the timeline resumes on frame 3", 130, 43,
         [{"domain": "dsp", "slot": 24, "offset": 12100, "trigger": "window", "boundary": [24, 10]}],
         [[24, 3]], {}),
        ("mid_dsp_busy", "dsp reset in slot 24 while track writes UE 4's window to the history with half the "
         "burst pushed; the timeline resumes on frame 3", 136, 43,
         [{"domain": "dsp", "slot": 24, "offset": 12300, "trigger": "write", "boundary": [24, 10]}],
         [[24, 3]], {}),
        ("mid_track", "track resets during an aligner pass (slot 24) and a history read burst (slot 29)", 131, 14,
         [{"domain": "track", "slot": 24, "offset": 12300, "trigger": "pass", "boundary": [25, 10]},
          {"domain": "track", "slot": 29, "offset": 12300, "trigger": "read", "boundary": [30, 10]}], [], {}),
        ("mid_mem", "mem resets during the report frame at the end of slot 22, during an MDIO frame (slot 25), "
         "with a history write burst half pushed (slot 29) and during a read burst (slot 33)", 132, 20,
         [{"domain": "mem", "slot": 22, "offset": 12300, "trigger": "frame", "boundary": [23, 10]},
          {"domain": "mem", "slot": 25, "offset": 2000, "trigger": "mdio", "boundary": [25, 10]},
          {"domain": "mem", "slot": 29, "offset": 12300, "trigger": "write", "boundary": [29, 11]},
          {"domain": "mem", "slot": 33, "offset": 12300, "trigger": "read", "boundary": [34, 10]}], [], {}),
        ("mid_pll_b", "25 MHz oscillator stopped during a history read burst with a slow lock detector "
         "(status-read time-out), and again early in slot 32", 133, 16,
         [{"domain": "pll_b", "slot": 27, "offset": 12300, "trigger": "read", "hold": 1, "boundary": [28, 11]},
          {"domain": "pll_b", "slot": 32, "offset": 4000, "trigger": "none", "boundary": [32, 10]}], [], {}),
        ("mid_pll_a", "30.72 MHz reference stopped in the middle of the slot 25 symbol 11 window, PLL A relocks "
         "and the timeline resumes on frame 3", 134, 43,
         [{"domain": "pll_a", "slot": 25, "offset": 10800, "trigger": "window", "bank": 1, "boundary": [25, 10]}],
         [[25, 3]], {}),
        ("mid_port", "port 1 soft reset in the middle of the slot 24 symbol 10 window, port 2 clock stopped for "
         "2,000 cycles inside the slot 27 symbol 11 window", 135, 33,
         [{"domain": "port1", "slot": 24, "offset": 10600, "trigger": "symbol"}], [],
         {2: [[27 * SLOT + sounding.window_start(11) + 300, 2000]]}),
    )
    cases = []
    for name, description, seed, slots, events, restarts, stops in descriptions:
        rng = np.random.default_rng(seed)
        ue_list = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in ues]
        case = _case(name, description, seed, -24.0, 10.0, 1, slots, "96", ue_list, events=events,
                     restarts=restarts)
        for port, port_stops in stops.items():
            case["chains"]["stops"][port] = port_stops
        cases.append(case)

    # Slow group 0 (UEs 72 to 79) loses its slot 48 occasion to a track reset
    # that meets the aligner pass of slot 48 symbol 13 early in slot 49. Its
    # next occasions (51, 56 and 60) rebuild alone and slot 63 acquires, which
    # is the worst case of the 104-UE schedule, 15 slots from slot 49 on.
    rng = np.random.default_rng(137)
    ue_list = [_ue(rng, ue, doppler) for ue, doppler in ((2, 240.0), (30, -170.0), (57, 95.0), (74, -300.0),
                                                         (77, 285.0), (83, 150.0), (93, -250.0), (98, 300.0))]
    cases.append(_case("mid_track_104", "track reset early in slot 49 during the aligner pass of a slot 48 symbol "
                       "13 occasion, so slow group 0 of the 104-UE schedule waits the worst 15 slots across the "
                       "superframe wrap", 137, -24.0, 10.0, 2, 25, "104", ue_list,
                       events=[{"domain": "track", "slot": 49, "offset": 300, "trigger": "pass",
                                "boundary": [49, 10]}]))
    return cases


def mem_reset_cases():
    """PLL B losses and a held mem reset on short schedules of their own, and mid_pll_b at its earlier phase.

    Every UE is served in every slot, so an occasion after the first reads
    its k - 1 entry from the slot before. A reset that lasts past a window
    end puts its boundary at the recovery point (at_recovery), the first
    occasion whose window ends 64 samples after the release, because the
    occasions that track takes before then may be lost. The boundaries of
    the mid_pll_b_shifted losses are those of its run, one occasion earlier
    than in mid_pll_b for the first loss."""
    cases = []
    window_end = {symbol: sounding.window_start(symbol) + sounding.FFT_SIZE for symbol in sounding.SOUNDING_SYMBOLS}

    # UE 20 + j on symbol 10 + j, the oscillator stopped for 1 us during a
    # read burst of a slot 2 occasion early in slot 3. The host starts just
    # before slot 3, because the symbol 13 window ends with its slot.
    rng = np.random.default_rng(141)
    slots = 5
    cells = [[slot, 10 + j, j, 0, 20 + j] for slot in range(slots) for j in range(4)]
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(20, 24)]
    cases.append(_case("mid_pll_b_read", "25 MHz oscillator stopped for 1 us during a history read burst of slot 2 "
                       "early in slot 3, with one of four UEs on each symbol of every slot", 141, -26.0, 10.0, 0, slots,
                       {"cells": cells}, ues, acquisition_slots=6, link_check=True,
                       events=[{"domain": "pll_b", "slot": 2, "offset": 15000, "trigger": "read", "stop_ns": 1000,
                                "boundary": [3, 10]}]))

    # UEs 8 to 15 on symbol 13 at +100 Hz, the oscillator stopped from a
    # quiet time of slot 2 until about 100 us after the slot 2 window end.
    # The stop starts about 25 us after the host does, behind two SPI
    # frames and the wait for a refresh.
    rng = np.random.default_rng(142)
    slots = 5
    cells = [[slot, 13, j // 2, j % 2, 8 + j] for slot in range(slots) for j in range(8)]
    ues = [_ue(rng, ue, 100.0) for ue in range(8, 16)]
    start = 2 * SLOT + 7680
    stop_ns = round((2 * SLOT + window_end[13] + 3072 - start - 768) / 30.72e-3)
    cases.append(_case("mid_pll_b_stopped", "25 MHz oscillator stopped from 270 us into slot 2 until 100 us after "
                       "the slot 2 symbol 13 window, with eight UEs on symbol 13 of every slot", 142, -26.0, 10.0,
                       0, slots, {"cells": cells}, ues, acquisition_slots=6, link_check=True,
                       events=[{"domain": "pll_b", "slot": 2, "offset": 7680, "trigger": "none",
                                "stop_ns": stop_ns, "boundary": [3, 13], "at_recovery": True}]))

    # UEs 8 to 15 on symbol 11, mem held in reset from a quiet time of
    # slot 2 until 30 us before the slot 7 symbol 11 window end
    rng = np.random.default_rng(143)
    slots = 9
    cells = [[slot, 11, j // 2, j % 2, 8 + j] for slot in range(slots) for j in range(8)]
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1))) for ue in range(8, 16)]
    cases.append(_case("mid_mem_held", "mem soft reset from a quiet time of slot 2, released 30 us before the "
                       "slot 7 symbol 11 window end, with eight UEs on symbol 11 of every slot", 143, -26.0, 10.0,
                       0, slots, {"cells": cells}, ues, acquisition_slots=6, link_check=True,
                       events=[{"domain": "mem", "slot": 2, "offset": 6000, "trigger": "none",
                                "release": 7 * SLOT + window_end[11] - 922, "boundary": [7, 11],
                                "at_recovery": True}]))

    base = next(case for case in mid_traffic_cases() if case["name"] == "mid_pll_b")
    events = [dict(event) for event in base["events"]]
    events[0]["boundary"] = [27, 11]
    cases.append(dict(base, name="mid_pll_b_shifted", trim_clear_late=True, events=events,
                      description=base["description"] + ", with trim mode cleared after the configuration"))
    return cases


def worst_clear_cases():
    """Track and dsp resets at the worst clear slots of the 104-UE schedule.

    Slow group g is served on symbol 13 of slots 48 + 2g and 51 + 2g, and a
    clear whose first slot is 49 + 2g makes it wait the tracking chapter's
    15 slots. Each reset starts 300 samples into that slot and meets the
    aligner pass of the slot before's symbol 13 occasion, as in
    mid_track_104. A dsp reset in frame 2 restarts the timeline on frame 4,
    whose phase is 1, so its clear lands on slot 20 of the next superframe
    whatever slot the reset is in. The occasion in the pass never reaches
    mem's report queue, so a dsp case cuts it: its boundary is that
    occasion, and the last record sent before the clear is of symbol 10."""
    cases = []
    for domain, slots, seed in (("track", (51, 53, 55), 143), ("dsp", (49, 51, 53, 55), 146)):
        for index, slot in enumerate(slots):
            group = (slot - 49) // 2
            rng = np.random.default_rng(seed + index)

            # three fast UEs, two of the worst group at the Doppler limits, one of each other group
            chosen = [(24 * phase + (5 * index + 7 * phase + 1) % 24, float(np.round(rng.uniform(-300, 300), 1)))
                      for phase in range(3)]
            chosen += [(72 + 8 * group + index % 4, -300.0), (79 + 8 * group - index % 4, 300.0)]
            chosen += [(72 + 8 * other + (3 * other + index) % 8, float(np.round(rng.uniform(-300, 300), 1)))
                       for other in range(4) if other != group]
            ue_list = [_ue(rng, ue, doppler) for ue, doppler in sorted(chosen)]

            boundary = [slot, 10] if domain == "track" else [slot - 1, 13]
            event = {"domain": domain, "slot": slot, "offset": 300, "trigger": "pass", "boundary": boundary}
            if domain == "track":
                acquiring = slot + 14
                name = f"mid_track_104_{slot}"
                description = (f"track reset early in slot {slot} during the aligner pass of a slot {slot - 1} "
                               f"symbol 13 occasion, so slow group {group} of the 104-UE schedule waits the worst "
                               "15 slots")
                restarts = []
            else:
                # after the clear at slot 80, group 1 acquires last, in slot 89
                acquiring = 89
                name = f"mid_dsp_104_{slot}"
                description = (f"dsp reset early in slot {slot} during the aligner pass of a slot {slot - 1} symbol "
                               f"13 occasion of slow group {group}; the timeline resumes on frame 4 and the clear "
                               "lands on slot 20")
                restarts = [[slot, slot // sounding.SLOTS_PER_FRAME + 2]]
            # one slot past the last acquisition
            cases.append(_case(name, description, seed + index, -24.0, 10.0, 2, acquiring - 39, "104", ue_list,
                               events=[event], restarts=restarts))
    return cases


def allocation_order():
    """(symbol, comb, shift) of a slot's cells in the order in which window_alloc decides them."""
    return [(symbol, 2 * ((cell >> 1) & 1) + ((cell >> 2) & 1), cell & 1)
            for symbol in sounding.SOUNDING_SYMBOLS for cell in range(8)]


def dropped_cases():
    """Occasions dropped at a full window buffer, with stationary and with moving UEs.

    The testbench holds the descriptor handshake over the slots of each
    hold, so track retires no window-buffer entry and the allocator takes
    the first WINDOW_ENTRIES occasions of the hold and drops the rest. The
    four tracked UEs sit in the last four cells of symbol 13 and are served
    in every slot. A hold that leaves room for j of them starts on a slot
    of 32 - j occasions, the rest filler UEs, so the tracked UEs after the
    j-th are dropped in the next slot, and a third held slot is dropped
    whole. The slot after a hold carries only the tracked UEs while track
    works off its backlog."""
    tracked = (2, 3, 40, 41)
    fillers = tuple(range(64, 64 + WINDOW_ENTRIES - len(tracked)))
    holds = ((20, 21, 3), (23, 24, 2), (26, 28, 3), (30, 31, 3), (33, 34, 1))
    order = allocation_order()
    cells = []
    for slot in range(20, 40):
        held = [room for first, _, room in holds if first == slot]
        served = list(fillers[:len(fillers) - held[0]]) if held else []
        for ue, (symbol, comb, shift) in zip(served, order):
            cells.append([slot, symbol, comb, shift, ue])
        for ue, (symbol, comb, shift) in zip(tracked, order[-len(tracked):]):
            cells.append([slot, symbol, comb, shift, ue])

    served_ues = {cell[4] for cell in cells}

    cases = []
    for name, description, seed, moving in (
            ("dropped_occasions", "stationary UEs, four of them served in every slot, with occasions dropped at a "
             "full window buffer in five holds, which must leave no lasting error", 104, False),
            ("dropped_moving", "the holds and drops of dropped_occasions with moving UEs at up to 300 Hz", 150,
             True)):
        rng = np.random.default_rng(seed)
        ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1)) if moving else 0.0, moving=moving)
               for ue in tracked + fillers if ue in served_ues]
        case = _case(name, description, seed, -24.0, 10.0, 1, 20, {"cells": cells}, ues,
                     drop_holds=[[first, last] for first, last, _ in holds])
        case["dropped"] = held_drops(case)
        cases.append(case)

    # A hold that opens after symbol 12 or 13 of a held slot lets count
    # descriptors through to track, which frees as many buffer entries
    # before the next symbol is decided. UEs 2 and 3 sit in the last cells
    # of symbol 12 and UEs 40 and 41 in those of symbol 13, so a drop on
    # symbol 12 is followed by a kept occasion on symbol 13 of the same
    # hold, or a drop in one slot by a kept occasion in the next.
    mid_tracked = ((2, 22), (3, 23), (40, 30), (41, 31))
    mid_holds = ((20, 21, 21, 12, 1), (23, 24, 24, 12, 2), (26, 28, 27, 13, 2))
    free_positions = [position for position in range(WINDOW_ENTRIES)
                      if position not in {place for _, place in mid_tracked}]
    cells = []
    for slot in range(20, 32):
        if any(hold[0] == slot for hold in mid_holds):
            for ue, position in zip(fillers, free_positions):
                cells.append([slot, *order[position], ue])
        for ue, position in mid_tracked:
            cells.append([slot, *order[position], ue])
    rng = np.random.default_rng(151)
    ues = [_ue(rng, ue, float(np.round(rng.uniform(-300, 300), 1)))
           for ue in [ue for ue, _ in mid_tracked] + list(fillers)]
    case = _case("dropped_mid_hold", "occasions dropped in the middle of a hold while a later occasion of the same "
                 "hold is kept, because the hold lets one or two descriptors through to track after a held "
                 "symbol", 151, -24.0, 10.0, 1, 12, {"cells": cells}, ues,
                 drop_holds=[list(hold) for hold in mid_holds])
    case["dropped"] = held_drops(case)
    cases.append(case)
    return cases


def held_drops(case):
    """(absolute slot, UE) of every occasion that the case's holds drop.

    A hold is [first slot, last slot], or [first slot, last slot, slot,
    symbol, count] for one that lets count descriptors through to track
    once the allocator has decided that symbol. Track takes the oldest
    descriptors, which the hold accepted first, and retires their entries
    before the next symbol is decided."""
    table = schedule_table(case)
    dropped = []
    for hold in case["drop_holds"]:
        first, last = hold[:2]
        opening = tuple(hold[2:4]) if len(hold) == 5 else None
        if len(hold) not in (2, 5) or opening and not (
                (first, sounding.SOUNDING_SYMBOLS[0]) <= opening < (last, sounding.SOUNDING_SYMBOLS[-1])
                and 1 <= hold[4] <= WINDOW_ENTRIES):
            raise ValueError(f"{case['name']}: hold {hold} is not [first, last] or opens outside its slots")
        taken = 0
        decided = 0
        for absolute in range(first, last + 1):
            slot = absolute % sounding.SUPERFRAME_SLOTS
            for symbol in sounding.SOUNDING_SYMBOLS:
                for _, comb, shift in [cell for cell in allocation_order() if cell[0] == symbol]:
                    ue = table[sounding.cell_index(slot, symbol, comb, shift)]
                    if ue is None:
                        continue
                    decided += 1
                    if taken < WINDOW_ENTRIES:
                        taken += 1
                    else:
                        dropped.append([absolute, ue])
                if opening == (absolute, symbol):
                    if hold[4] > min(decided, WINDOW_ENTRIES):
                        raise ValueError(f"{case['name']}: hold {hold} lets through more than it accepted")
                    taken -= hold[4]
    return dropped


def write_drop_plan(case, dropped, path):
    """drop_plan.txt for the testbench: the holds in port-0 words and the occasions that must be dropped.

    A line with the numbers of holds and drops comes first. Each hold then
    gives the word from which it may begin, the word by which the buffer
    must be empty and the hold begun, the word at which it ends, the
    occasions that the allocator must accept and drop in it, and the
    superframe count, slot, symbol and descriptor count of its opening
    (four zeros for none). Each drop gives its superframe count, slot and
    UE, and an end line closes the list.
    dropped is the list given to the model, so a list that differs from the
    holds makes the run fail."""
    holds = case.get("drop_holds", [])
    if not holds:
        raise ValueError(f"{case['name']}: dropped occasions listed but no hold to cause them")
    table = schedule_table(case)
    base = (case["first_cut_slot"] // sounding.SLOTS_PER_FRAME) // 3

    def word(sample):
        return 4 * (sample - case["first_sample"])

    lines = []
    inside = 0
    for hold in holds:
        first, last = hold[:2]
        opening = "0 0 0 0"
        if len(hold) == 5:
            superframe, slot = divmod(hold[2], sounding.SUPERFRAME_SLOTS)
            opening = f"{superframe - base} {slot} {hold[3]} {hold[4]}"
        occasions = sum(1 for absolute in range(first, last + 1)
                        for cell in range(32) if table[32 * (absolute % sounding.SUPERFRAME_SLOTS) + cell] is not None)
        listed = sum(1 for absolute, _ in dropped if first <= absolute <= last)
        if occasions > DROP_HOLD_DESCRIPTORS:
            raise ValueError(f"{case['name']}: {occasions} occasions in the hold from slot {first}, "
                             f"more than the {DROP_HOLD_DESCRIPTORS} the descriptor FIFO takes")
        inside += listed
        lines.append(f"{word(first * SLOT + DROP_HOLD_START)} {word(first * SLOT + sounding.window_start(10))} "
                     f"{word((last + 1) * SLOT + DROP_HOLD_END)} {occasions - listed} {listed} {opening}")
    if inside != len(dropped):
        raise ValueError(f"{case['name']}: a listed drop lies outside every hold")
    for absolute, ue in dropped:
        lines.append(f"{absolute // sounding.SUPERFRAME_SLOTS - base} {absolute % sounding.SUPERFRAME_SLOTS} {ue}")
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(f"{len(holds)} {len(dropped)}\n")
        handle.write("".join(line + "\n" for line in lines))
        handle.write("-1 -1 -1\n")


def control_cases(cases):
    """short_schedule after host steps at the SPI, interrupt and MDIO corners of ctrl and mem."""
    base = next(case for case in cases if case["name"] == "short_schedule")
    result = []

    # The MDIO-done cause is set from 1 us before to 5.4 us after bit 15 of
    # a clearing write to IRQ_STATUS, across the whole span between the
    # frame's read and its commit. An offset is bit 15 less the cause.
    steps = 48
    first, last = -5400.0, 1000.0
    offsets = [int(round(first + step * (last - first) / (steps - 1))) for step in range(steps)]
    result.append(dict(base, name="irq_clear_race", seed=160,
                       description="a write of all ones to IRQ_STATUS with the MDIO-done cause set from 1 us "
                                   "before to 5.4 us after its bit 15, then short_schedule",
                       control={"check": "irq_clear", "offsets_ns": offsets}))

    # Each abort lands after the start bits, for a read before the PHY
    # drives the turnaround, and is followed by a read of an identifier.
    rng = np.random.default_rng(161)
    aborts = []
    for index in range(8):
        write = index % 2 == 0
        aborts.append({"write": write, "register": int(rng.integers(4, 16)),
                       "data": int(rng.integers(0, 1 << 16)) if write else 0,
                       "bit": int(rng.integers(34, 64 if write else 46)),
                       "fraction": round(float(rng.uniform(0.0, 0.7)), 3),
                       "next_register": 2 + index // 2 % 2})
    result.append(dict(base, name="mdio_abort_resync", seed=161,
                       description="eight MDIO commands cut by a mem soft reset after their start bits, each "
                                   "followed by a read of a PHY identifier, then short_schedule",
                       control={"check": "mdio_abort", "aborts": aborts}))

    # PLL A loss inside a write frame at the fastest legal SCK
    rng = np.random.default_rng(162)
    targets = [(0x0010, 0xFFFFFFFF), (0x0012, 0xFFFFFFFF), (0x0054, 0xFFFFFFFF), (0x0055, 0xFFFFFFFF),
               (0x0056, 0xFFFFFFFF), (0x0051, 0xFFFFFFFF), (0x0033, 0x000FFFFF), (0x002E, 0x0FFF0FFF)]
    frames = [{"address": address, "mask": mask, "data": int(rng.integers(0, 1 << 32)),
               "bit": round(float(rng.uniform(0.0, 56.0)), 3), "stop_ns": int(rng.integers(300, 3001)),
               "old": int(rng.integers(0, 1 << 32)) & mask}
              for address, mask in targets]
    result.append(dict(base, name="spi_pll_a_loss", seed=162,
                       description="write frames of random data over random old values, cut by a stop of the "
                                   "reference for 0.3 to 3 us, each register read back once SPI answers, then "
                                   "short_schedule",
                       control={"check": "spi_loss", "frames": frames}))
    return result


def write_case(case, folder):
    """Write one description with its header line."""
    path = os.path.join(folder, case["name"] + ".case")
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write(json.dumps(case, indent=1) + "\n")
    return path


def load_case(path):
    """Read a description, checking its header line."""
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != HEADER:
            raise ValueError(f"{path}: first line is not the generator header")
        return json.loads(handle.read())


def schedule_table(case):
    """1,920-entry schedule of a case, holding only the UEs that the case lists."""
    schedule = case["schedule"]
    present = {entry["ue"] for entry in case["ues"]}
    if schedule in ("96", "104"):
        table = sounding.schedule_96() if schedule == "96" else sounding.schedule_104()
        return [entry if entry in present else None for entry in table]
    table = [None] * sounding.CELLS
    for slot, symbol, comb, shift, ue in schedule["cells"]:
        cell = sounding.cell_index(slot, symbol, comb, shift)
        if table[cell] is not None:
            raise ValueError(f"cell {cell} is given twice")
        table[cell] = ue
    return table


def bank_periods(case, shift=0, refused=True):
    """(first absolute slot, bank, table, window starts) of every bank period of a case.

    The host writes ACTIVE_BANK and applies it in the slot of a rewrite. dsp
    takes the copy at the next slot boundary and the timeline at the one
    after (registers chapter, Configuration copies), so the bank is in force
    from BANK_DELAY_SLOTS slots after the write. shift moves every switch by
    that many slots, for the planted check. The first period has no first
    slot.

    A late rewrite is written after its ACTIVE_BANK write, so the receiver
    refuses all of it and its bank comes into force with what it held from
    its last period (the first period's tables for a bank not used yet).
    With refused False its period holds the tables the host meant to write.
    Later rewrites build on the tables the host meant to write in either
    case."""
    table = schedule_table(case)
    present = {entry["ue"] for entry in case["ues"]}
    _, starts, _ = case_ues(case)
    starts = {ue: starts.get(ue, 0) for ue in range(128)}
    periods = [(None, 0, table, starts)]
    for rewrite in case.get("rewrites", []):
        table = list(table)
        starts = dict(starts)
        for slot, symbol, comb, shift_bit, ue in rewrite["cells"]:
            if ue not in present:
                raise ValueError(f"rewrite in slot {rewrite['slot']} moves a cell to UE {ue}, which the case lacks")
            table[sounding.cell_index(slot, symbol, comb, shift_bit)] = ue
        for ue, start in rewrite["window_starts"]:
            starts[ue] = start
        held_table, held_starts = table, starts
        if refused and rewrite.get("late"):
            held = next((period for period in reversed(periods) if period[1] == rewrite["bank"]), periods[0])
            held_table, held_starts = held[2], held[3]
        periods.append((rewrite["slot"] + BANK_DELAY_SLOTS + shift, rewrite["bank"], held_table, held_starts))
    return periods


def period_of(periods, absolute):
    """The bank period in force in an absolute slot."""
    current = periods[0]
    for period in periods[1:]:
        if absolute >= period[0]:
            current = period
    return current


def edge_measurement(total, start):
    """Peak, whether its outer neighbour is larger, quotient and measured delay of a one-member sum.

    The estimator rule of the tracking chapter written out for the first
    occasion of a UE, whose applied delay is tap 8 of its window."""
    power = (np.real(total).astype(np.int64) ** 2 + np.imag(total).astype(np.int64) ** 2).sum(axis=0)
    peak = 1 + int(np.argmax(power[1:31]))
    left, centre, right = (int(value) for value in power[peak - 1:peak + 2])
    curvature = 2 * centre - left - right
    quotient = abs(right - left) * 2 ** 15 // curvature if curvature > 0 else 0
    fraction = quotient if right > left else -quotient
    outer = {1: left, 30: right}.get(peak)
    measured = (((start + 8) << 16) + ((peak - 8) << 16) + fraction) % 2 ** 24
    return peak, outer is not None and outer > centre, quotient, measured


def case_ues(case):
    """channel.UE objects and window starts of a case.

    A UE's window start puts its path on tap 8 unless its entry gives a
    window_start of its own."""
    variance = channel.noise_power(case["snr_db"], 1.0)
    ues = {}
    starts = {}
    for entry in case["ues"]:
        if "delay_rate" in entry:
            ue = channel.UE(entry["ue"], entry["delay"], entry["delay_rate"], entry["doppler"], entry["phases"])
        elif entry["moving"]:
            ue = channel.moving_ue(entry["ue"], entry["delay"], entry["doppler"], entry["phases"])
        else:
            ue = channel.UE(entry["ue"], entry["delay"], 0.0, entry["doppler"], entry["phases"])
        ues[entry["ue"]] = ue
        starts[entry["ue"]] = entry.get("window_start", (int(round(entry["delay"] + 2.0)) - 8) % 256)
    return ues, starts, variance


def stimulus(case):
    """12-bit samples (8, N) of a case; also returns the chains and UE data."""
    chains = transceiver.Chains.from_dict(case["chains"])
    ues, starts, variance = case_ues(case)
    table = schedule_table(case)
    first, count = case["first_sample"], case["samples"]
    first_slot = first // SLOT
    slots = (first + count) // SLOT - first_slot + 1
    periods = bank_periods(case)
    occasions = []
    for absolute in range(first_slot, first_slot + slots):
        occasions += channel.schedule_occasions(period_of(periods, absolute)[2], case["roots"], absolute, 1,
                                                present=set(ues))
    rng = np.random.default_rng(case["seed"])
    signal = channel.render(occasions, ues, first, count, timing=chains.timing, drift=chains.chain_drift(),
                            noise_variance=variance, rng=rng)
    if case.get("tone"):
        add_tone(signal, case["tone"], first, chains.timing)
    if case.get("calibration"):
        place_tone_runs(signal, case["calibration"], first, chains)
    i_part, q_part = transceiver.quantize(signal, chains)
    return i_part, q_part, chains, table, starts


def add_tone(signal, tone, first, timing):
    """Add the calibration tone over one slot, sampled by each chain with its own timing error."""
    samples = first + np.arange(signal.shape[1])
    inside = (samples >= tone["slot"] * SLOT) & (samples < (tone["slot"] + 1) * SLOT)
    omega = 2 * np.pi * tone["step"] / 2.0 ** 32
    for antenna in range(signal.shape[0]):
        signal[antenna, inside] += tone["amplitude"] * np.exp(1j * omega * (samples[inside] + timing[antenna]))


def place_tone_runs(signal, tone, first, chains):
    """Replace the input around each tone run of a calibration case by the tone and a noise record.

    Each block covers the run and TONE_MARGIN samples either side. Runs that
    name the same record get identical blocks, so two runs at the same
    alignment must read identical words."""
    from model import front
    length = (1 << front.tone_length(tone["length_log2"])) + 2 * TONE_MARGIN
    omega = 2 * np.pi * tone["step"] / 2.0 ** 32
    times = np.arange(length)[None, :] + chains.timing[:, None]
    sigma = tone["noise_lsb"] / chains.scale
    for slot, record in tone["runs"]:
        start = slot * SLOT + front.TONE_RUN_START - TONE_MARGIN - first
        if start < 0 or start + length > signal.shape[1]:
            raise ValueError(f"tone run in slot {slot} is not inside the stimulus")
        rng = np.random.default_rng(tone["noise_seed"] + record)
        noise = rng.standard_normal((signal.shape[0], length)) + 1j * rng.standard_normal((signal.shape[0], length))
        signal[:, start:start + length] = tone["amplitude"] * np.exp(1j * omega * times) + sigma * noise


def tone_words(case, i_part, q_part, chains, starts, tone=None):
    """Correlator words of both halves for runs that start at each of the given timeline samples."""
    from model import chain, front
    tone = case["tone"] if tone is None else tone
    cal = transceiver.ideal_calibration(chains)
    first = case["first_sample"]
    streams = [chain.port_stream(i_part, q_part, port, first, chains.skew[port], chains.drift[port],
                                 chains.stops[port]) for port in range(transceiver.PORTS)]
    raw_i, raw_q, lost = chain.timeline_samples(streams, cal["port_offset"], first, case["samples"])
    antenna_lost = np.repeat(lost, 2, axis=0)
    rows = []
    for start in starts:
        offset = start - first
        words = []
        for half in range(2):
            chains_of_half = slice(4 * half, 4 * half + 4)
            samples = raw_i[chains_of_half, offset:] + 1j * raw_q[chains_of_half, offset:]
            words += front.tone_correlate(samples, tone["step"], tone["length_log2"],
                                          antenna_lost[chains_of_half, offset:])[:17]
        rows.append(words)
    return rows


def setup_calibration(case, chains):
    """Calibration registers written at setup: ideal, or nominal for a case that calibrates through the host."""
    cal = transceiver.ideal_calibration(chains)
    if case.get("calibration"):
        from model import front
        cal.update({"gain": [16384] * transceiver.CHAINS, "offset_i": [0] * transceiver.CHAINS,
                    "offset_q": [0] * transceiver.CHAINS,
                    "int_delay": [front.CALIBRATION_BASE_DELAY] * transceiver.CHAINS, "mu": [0] * transceiver.CHAINS})
    return cal


def applied_calibration(case, i_part, q_part, chains):
    """Calibration in force for the reports: ideal, or what the host computes from the first tone run."""
    cal = transceiver.ideal_calibration(chains)
    if case.get("calibration"):
        from model import front
        tone = case["calibration"]
        words = tone_words(case, i_part, q_part, chains, [tone["runs"][0][0] * SLOT + front.TONE_RUN_START], tone)
        cal.update(front.calibration_registers(words[0], tone["step"], tone["length_log2"]))
    return cal


def schedule_ues(case):
    """UE count of the image that a case was written for: 104 for the 104-UE schedule, else 96."""
    return 104 if case["schedule"] == "104" else 96


def image_table(table, ues):
    """A schedule as the image holds it. Cells of UEs at or above its UE count are left empty,
    because the host does not write them."""
    return [entry if entry is None or entry < ues else None for entry in table]


def expected_reports(case, i_part, q_part, chains, table, starts, arithmetic="fixed", dropped=None,
                     bank_shift=0, ues=None):
    """Receiver, descriptors and reports of the bit-exact (or float) chain for a case.

    table and starts are those of the first bank period, and the case's
    rewrites give the later ones, moved by bank_shift slots. ues is the UE
    count of the image, by default that of the case's schedule."""
    from model import chain
    from model.float_chain import FloatChain
    cal = applied_calibration(case, i_part, q_part, chains)
    ues = ues or schedule_ues(case)
    table = image_table(table, ues)
    if arithmetic == "fixed":
        receiver = chain.BitExactChain(cal, case["roots"], ues=ues)
        receiver = calibration_change(case, receiver)
    else:
        receiver = FloatChain(chains, case["roots"], ues=ues)
    first = case["first_sample"]
    streams = []
    for port in range(transceiver.PORTS):
        streams.append(chain.port_stream(i_part, q_part, port, first, chains.skew[port],
                                         chains.drift[port], chains.stops[port]))
    window_starts = {ue: starts.get(ue, 0) for ue in range(128)}
    banks = [(None, 0, table, window_starts)] + [(first, bank, image_table(period_table, ues), period_starts)
                                                 for first, bank, period_table, period_starts
                                                 in bank_periods(case, bank_shift)[1:]]
    restarts = iter(case["restarts"])
    for event in case.get("events", []):
        if event["domain"] in ("dsp", "pll_a", "dsp_pll"):
            resume_frame = next(restarts)[1]
            if event.get("bank"):
                banks.append((resume_frame * sounding.SLOTS_PER_FRAME, event["bank"], table, window_starts))
    dropped = {tuple(entry) for entry in (case["dropped"] if dropped is None else dropped)}
    events = case.get("events", [])
    port_resets = [(int(event["domain"][4:]), event.get("loss_sample", event["slot"] * SLOT + event["offset"]))
                   for event in events if event["domain"].startswith(("port", "trim"))]
    # losses measured in a run, which override the fill rule's placement
    port_resets += [tuple(loss) for loss in case.get("port_losses", [])]
    # ports held lost by the test pattern of a trim case
    port_resets += [tuple(loss) for loss in case.get("trim_losses", [])]
    # A reset in mid-traffic names the first occasion on its far side
    # (boundary); one where nothing is in flight falls before its slot.
    def boundary(event):
        return tuple(event.get("boundary", (event["slot"], sounding.SOUNDING_SYMBOLS[0])))

    restart_boundaries = {event["slot"]: boundary(event) for event in events
                          if event["domain"] in ("dsp", "pll_a", "dsp_pll")}
    waiting = {}
    if arithmetic == "fixed":
        waiting = check_edges(case["name"], receiver, {ue: tap for ue, tap in case.get("edge_fraction", [])})
    result = chain.run_stream(receiver, streams, cal["port_offset"], first, case["samples"], table, window_starts,
                              case["first_cut_slot"], dropped, [tuple(entry) for entry in case["restarts"]],
                              [boundary(event) for event in events if event["domain"] == "track"],
                              [boundary(event) for event in events if event["domain"] in ("mem", "pll_b")],
                              banks, port_resets, restart_boundaries)
    if waiting:
        raise ValueError(f"{case['name']}: no occasion of UE {min(waiting)} reached the tracker")
    return receiver, result


def check_edges(name, receiver, edges):
    """Make the receiver check the first occasion of each UE in edges against the estimator rule.

    edges maps a UE to tap 1 or 30, on which the peak of its first window
    must lie with the outer tap larger and a quotient of at least one tap
    (65,536). The tracker's delay must then be the rule's measurement.
    Returns the UEs still waiting, which must be none after the run."""
    process = receiver.process
    waiting = dict(edges)

    def checked(descriptor, window):
        records = process(descriptor, window)
        ue = descriptor["ue"]
        if ue in waiting and not descriptor["dropped"]:
            edge = waiting.pop(ue)
            state = receiver.tracker.ue[ue]
            peak, larger, quotient, measured = edge_measurement(state.sum, descriptor["window_start"])
            if peak != edge or not larger or quotient < 65536:
                raise ValueError(f"{name}: UE {ue} has its first peak on tap {peak} with quotient {quotient}, "
                                 f"not a whole tap past tap {edge}")
            if state.delay != measured:
                raise ValueError(f"{name}: UE {ue} delay {state.delay:06x}, the estimator rule gives {measured:06x}")
        return records

    receiver.process = checked
    return waiting


def expand(case, folder, with_expected=True, dropped=None, bank_shift=0, ues=None):
    """Write a case's port words, registers and expected reports into folder.

    ues is the UE count of the image under test, by default that of the
    case's schedule. Every UE transmits, but the tables and the model hold
    only the UEs below it."""
    from model import track
    os.makedirs(folder, exist_ok=True)
    i_part, q_part, chains, table, starts = stimulus(case)
    first = case["first_sample"]
    ues = ues or schedule_ues(case)

    # port words, one hex word per line, and the clock stops as word indices
    for port in range(transceiver.PORTS):
        words = transceiver.port_words(i_part, q_part, port, first, chains.skew[port], chains.stops[port])
        np.savetxt(os.path.join(folder, f"port{port}.hex"), words, fmt="%04x")
        with open(os.path.join(folder, f"port{port}.stops"), "w") as handle:
            removed = 0
            for sample, cycles in chains.stops[port]:
                handle.write(f"{4 * (sample - first) - removed} {cycles}\n")
                removed += cycles

    # registers
    cal = setup_calibration(case, chains)
    registers = {"calibration": cal, "schedule": sounding.table_words(image_table(table, ues)), "roots": case["roots"],
                 "window_start": [starts.get(ue, 0) for ue in range(128)], "sf_phase": case["sf_phase"],
                 "first_cut_slot": case["first_cut_slot"], "drift": chains.drift,
                 "dropped": case["dropped"] if dropped is None else dropped,
                 "restarts": case["restarts"], "events": case.get("events", []), "mem": MEM_CONFIG, "ues": ues,
                 "rewrites": [{"slot": rewrite["slot"], "offset": rewrite["offset"], "bank": rewrite["bank"],
                               "in_force": first, "schedule": sounding.table_words(image_table(period_table, ues)),
                               "window_start": [period_starts[ue] for ue in range(128)],
                               "late": bool(rewrite.get("late")),
                               "meant_schedule": sounding.table_words(image_table(meant[2], ues)),
                               "meant_window_start": [meant[3][ue] for ue in range(128)]}
                              for rewrite, (first, _, period_table, period_starts), meant
                              in zip(case.get("rewrites", []), bank_periods(case)[1:],
                                     bank_periods(case, refused=False)[1:])]}
    with open(os.path.join(folder, "registers.json"), "w") as handle:
        json.dump(registers, handle, indent=1)

    # words of every tone run, one line each with its slot
    tone = case.get("tone") or case.get("calibration")
    if tone:
        from model import front
        slots = [tone["slot"]] if "slot" in tone else [run[0] for run in tone["runs"]]
        rows = tone_words(case, i_part, q_part, chains, [slot * SLOT + front.TONE_RUN_START for slot in slots], tone)
        with open(os.path.join(folder, "tone_expected.txt"), "w") as handle:
            handle.write("# Written by python3 -m model.gen_cases\n")
            for slot, words in zip(slots, rows):
                handle.write(f"{slot} " + " ".join(f"{word:08x}" for word in words) + "\n")
        if case.get("calibration"):
            registers["host_calibration"] = applied_calibration(case, i_part, q_part, chains)
            with open(os.path.join(folder, "registers.json"), "w") as handle:
                json.dump(registers, handle, indent=1)

    if not with_expected:
        return
    receiver, (descriptors, reports) = expected_reports(case, i_part, q_part, chains, table, starts,
                                                        dropped=dropped, bank_shift=bank_shift, ues=ues)
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        for report in reports:
            handle.write(" ".join(f"{word:08x}" for word in track.report_words(report)) + "\n")
    with open(os.path.join(folder, "descriptors.json"), "w") as handle:
        json.dump(descriptors, handle)

    # frames of 32 records; the RTL may cut frames earlier on its flush timer
    receiver.report_config = MEM_CONFIG
    with open(os.path.join(folder, "frames.hex"), "w") as handle:
        for frame in receiver.frames(reports):
            handle.write(frame.hex() + "\n")
    return reports


def main(argv=None):
    """Write the descriptions or expand one case."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--write", action="store_true", help="rewrite the descriptions in tests/cases/top")
    parser.add_argument("--write-mid", action="store_true",
                        help="rewrite only the descriptions of the resets in mid-traffic")
    parser.add_argument("--expand", metavar="CASE", help="expand a description into stimulus")
    parser.add_argument("--out", default=os.path.join("build", "model", "cases"), help="expansion folder")
    parser.add_argument("--no-expected", action="store_true", help="write stimulus only")
    parser.add_argument("--dropped", metavar="FILE",
                        help="occasions the RTL dropped, 'absolute_slot ue' per line, instead of the case's list")
    args = parser.parse_args(argv)

    if args.write:
        os.makedirs(CASE_FOLDER, exist_ok=True)
        for case in default_cases():
            print(write_case(case, CASE_FOLDER))
    if args.write_mid and not args.write:
        for case in mid_traffic_cases() + worst_clear_cases():
            print(write_case(case, CASE_FOLDER))
    if args.expand:
        case = load_case(args.expand)
        folder = os.path.join(args.out, case["name"])
        dropped = None
        if args.dropped:
            with open(args.dropped) as handle:
                dropped = [[int(field) for field in line.split()] for line in handle if line.strip()]
            if any(len(entry) != 2 for entry in dropped):
                parser.error(f"{args.dropped}: every line must hold a slot and a UE")
        reports = expand(case, folder, not args.no_expected, dropped)
        print(f"{folder}: {case['samples']} samples" + ("" if reports is None else f", {len(reports)} reports"))
    if not args.write and not args.write_mid and not args.expand:
        parser.error("nothing to do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
