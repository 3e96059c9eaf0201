"""Self-tests of the signal generator, schedules and port words."""

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model import channel, sounding, transceiver  # noqa: E402
from model import float_chain  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


@test
def comb_mapping():
    starts = {2: -306, 3: -305, 0: -304, 1: -303}
    for comb in range(4):
        check(sounding.comb_start(comb) == starts[comb], f"comb {comb} starts at {sounding.comb_start(comb)}")
        for shift in range(2):
            root = sounding.DEFAULT_ROOTS[comb]
            bins = np.fft.fft(sounding.symbol_waveform(root, comb, shift))
            k = sounding.comb_subcarriers(comb)
            occupied = set(np.nonzero(np.abs(bins) > 1e-6)[0])
            check(occupied == set(k % 1024), f"comb {comb} occupies other bins")
            n = np.arange(153)
            z = np.exp(-1j * np.pi * root * (n % 151) * (n % 151 + 1) / 151)
            expected = z * np.exp(-1j * np.pi * shift * k / 4) * 1024 / np.sqrt(153)
            check(np.allclose(bins[k % 1024], expected), f"comb {comb} shift {shift} values differ")
    check(sounding.comb_subcarriers(1)[-1] == 305, "comb 1 must end at 305")


@test
def cyclic_shift_taps():
    for comb in range(4):
        root = sounding.DEFAULT_ROOTS[4 + comb]
        for shift, expected in ((0, 0), (1, 128)):
            samples = sounding.symbol_waveform(root, comb, shift) * 16
            taps = float_chain.comb_taps(float_chain.fft_window(samples[None, :]), root, comb)[0]
            check(int(np.argmax(np.abs(taps))) == expected, f"comb {comb} shift {shift} peak elsewhere")
            # 153 of 256 bins are occupied, so the far shift sees only a small sidelobe
            far = np.abs(taps[(expected + 128) % 256])
            check(far < 0.02 * np.abs(taps).max(), f"comb {comb} shift {shift} leaks into the other shift")


@test
def unit_power():
    for root in (1, 75, 150):
        power = np.mean(np.abs(sounding.symbol_waveform(root, 1, 0)) ** 2)
        check(abs(power - 1) < 1e-12, f"root {root} power {power}")


@test
def slot_timing():
    total = 0
    for symbol in range(14):
        cp = 88 if symbol == 0 else 72
        check(sounding.symbol_start(symbol) == total, f"symbol {symbol} start")
        check(sounding.window_start(symbol) == total + cp, f"symbol {symbol} window")
        total += cp + 1024
    check(total == 15360, f"slot holds {total} samples")
    check(sounding.occasion_time(1, 2, 11) == (62 * 15360 + 1096 * 11 + 88), "occasion time")


@test
def schedule_96():
    table = sounding.schedule_96()
    check(len(table) == 1920 and None not in table, "every cell must hold a UE")
    for ue in range(96):
        slots = [slot for slot, _ in sounding.occasions_of(table, ue)]
        check(len(slots) == 20, f"UE {ue} has {len(slots)} occasions")
        gaps = np.diff(slots + [slots[0] + 60])
        check(set(gaps) == {3}, f"UE {ue} gaps {set(gaps)}")
        local = ue % 32
        cell = sounding.cell_index(slots[0], 10 + local // 8, (local % 8) // 2, local % 2)
        check(table[cell] == ue and slots[0] % 3 == ue // 32, f"UE {ue} on the wrong cell")
    check(sounding.table_words(table)[sounding.cell_index(0, 10, 0, 1)] == 0x81, "table word")


@test
def schedule_104():
    table = sounding.schedule_104()
    check(None not in table, "every cell must hold a UE")
    check(sorted(set(table)) == list(range(104)), "UE numbers")
    for slot in range(60):
        check(len(sounding.slot_cells(table, slot)) == 32, f"slot {slot} not full")
    for ue in range(104):
        slots = [slot for slot, _ in sounding.occasions_of(table, ue)]
        gaps = list(np.diff(slots + [slots[0] + 60]))
        if ue < 72:
            check(len(slots) == 20 and set(gaps) == {3}, f"UE {ue} is not every 3 slots")
        else:
            check(len(slots) == 15, f"UE {ue} has {len(slots)} occasions")
            check(set(gaps) <= {3, 4, 5}, f"UE {ue} gaps {set(gaps)}")
            check(gaps.count(3) >= 1, f"UE {ue} has no 3-slot gap")
            check(sum(gaps) == 60, f"UE {ue} gaps do not close the superframe")
    average = 1920 / 104
    check(abs(60 / average - 3.25) < 1e-9, "average period")


@test
def frame_pulse_positions():
    rng = np.random.default_rng(3)
    count = 400
    first = sounding.FRAME_SAMPLES - 200
    i_part = rng.integers(-2048, 2048, (8, count))
    q_part = rng.integers(-2048, 2048, (8, count))
    for port, skew in ((0, 0), (1, -3), (2, 5), (3, 2)):
        words = transceiver.port_words(i_part, q_part, port, first, skew)
        check(words.size == 4 * count, "word count")
        check(np.all(((words[0::4] >> 12) & 1) == 1), "word0 missing")
        check(np.all(((words.reshape(-1, 4)[:, 1:] >> 12) & 1) == 0), "word0 out of place")
        pulses = first + np.nonzero(words[0::4] >> 13)[0]
        check(list(pulses) == [sounding.FRAME_SAMPLES + skew], f"port {port} pulse at {list(pulses)}")
        check(not np.any(words.reshape(-1, 4)[:, 1:] >> 13), "pulse off word 0")
        check(transceiver.frame_pulse_samples(first, count, skew) == [sounding.FRAME_SAMPLES + skew],
              "frame_pulse_samples")
        i0, q0, i1, q1, _ = transceiver.deframe(words)
        check(np.array_equal(i0, i_part[2 * port]) and np.array_equal(q1, q_part[2 * port + 1]),
              "deframe round trip")


@test
def ddr_pairs():
    word = (1 << 13) | (1 << 12) | 0xA5C
    rise, fall = transceiver.ddr_bits([word, 0x3F])
    check(rise[0] == ((0xA5C >> 6) | 0x40) and fall[0] == ((0xA5C & 0x3F) | 0x40), "pair bits")
    check(rise[1] == 0 and fall[1] == 0x3F, "low bits on the falling edge")


@test
def stopped_clock():
    i_part = np.arange(8 * 50).reshape(8, 50) % 2048
    words = transceiver.port_words(i_part, i_part, 1, 1000, stops=[(1010, 3)])
    full = transceiver.port_words(i_part, i_part, 1, 1000)
    check(words.size == full.size - 3, "three words must be missing")
    check(np.array_equal(words[:40], full[:40]) and np.array_equal(words[40:], full[43:]),
          "the missing words are the three after sample 1010 starts")


@test
def snr_definition():
    rng = np.random.default_rng(7)
    snr_db = -5.0
    variance = channel.noise_power(snr_db, 1.0)
    noise = channel.white_noise(rng, (200, 1024), variance)
    spectrum = np.abs(np.fft.fft(noise, axis=-1)) ** 2 / 1024
    k = np.fft.fftfreq(1024, 1 / 1024)
    active = (k >= -306) & (k <= 305)
    in_band = spectrum[:, active].sum(axis=-1).mean() / 1024
    measured = 10 * np.log10(1.0 / in_band)
    check(abs(measured - snr_db) < 0.1, f"measured SNR {measured:.2f} dB")
    check(abs(channel.signal_power(snr_db, variance) - 1.0) < 1e-12, "signal_power inverse")


def comb_delay(taps, comb):
    """Path delay in samples from the phase slope across the occupied comb bins."""
    bins = np.fft.fft(taps)
    m = (sounding.comb_subcarriers(comb) % 1024) >> 2
    order = np.argsort(sounding.comb_subcarriers(comb))
    values = bins[m[order]]
    step = np.angle(np.sum(values[1:] * np.conj(values[:-1])))
    return -step * 1024 / (2 * np.pi * 4)


@test
def path_delay_and_doppler():
    ue = channel.UE(3, delay=7.25, doppler=250.0, phases=np.linspace(0, 1, 8))
    comb, shift, root = 2, 0, 71
    windows = [10 * 15360 + sounding.window_start(12), 13 * 15360 + sounding.window_start(12)]
    taps = []
    for window in windows:
        signal = channel.render([(3, window, root, comb, shift)], {3: ue}, window - 100, 1200)
        bins = float_chain.fft_window(16 * signal[:, 100:1124])
        taps.append(float_chain.comb_taps(bins, root, comb))
    check(int(np.argmax(np.abs(taps[0][0]))) == 7, "peak tap")
    measured = comb_delay(taps[0][0], comb)
    check(abs(measured - 7.25) < 1e-3, f"delay {measured:.4f} from the phase slope")
    turn = np.angle(taps[1][0, 7] / taps[0][0, 7]) / (2 * np.pi)
    expected = (250.0 * (windows[1] - windows[0]) / sounding.SAMPLE_RATE + 0.5) % 1 - 0.5
    check(abs(turn - expected) < 1e-3, f"Doppler turn {turn:.4f} against {expected:.4f}")
    antenna_step = np.angle(taps[0][1, 7] / taps[0][0, 7])
    check(abs(antenna_step - 1 / 7) < 1e-6, "antenna phase")


@test
def drifting_clock_span():
    ue = channel.UE(0, delay=5.0)
    window = 20 * 15360 + sounding.window_start(10)
    signal = channel.render([(0, window, 1, 0, 0)], {0: ue}, window - 2000, 4000, drift=np.full(8, 200e-6))
    occupied = np.nonzero(np.abs(signal[0]) > 0)[0] + window - 2000
    first = (window - 72 + 5) / (1 + 200e-6)
    last = (window + 1024 + 5) / (1 + 200e-6)
    check(abs(occupied[0] - first) <= 1 and abs(occupied[-1] - last) <= 1,
          f"symbol spans {occupied[0]}..{occupied[-1]}, expected {first:.0f}..{last:.0f}")


@test
def calibration_aligns_chains():
    rng = np.random.default_rng(11)
    chains = transceiver.random_chains(rng, 300.0, gain_spread=0.2)
    ue = channel.UE(0, delay=5.0)
    window = 20 * 15360 + sounding.window_start(10)
    signal = channel.render([(0, window, 1, 0, 0)], {0: ue}, window - 32, 1064, timing=chains.timing)
    i_part, q_part = transceiver.quantize(signal, chains)
    corrected = float_chain.correct(i_part, q_part, chains)[:, 32:1056]
    taps = float_chain.comb_taps(float_chain.fft_window(corrected), 1, 0)
    ideal = channel.render([(0, window, 1, 0, 0)], {0: channel.UE(0, delay=7.0)}, window, 1024)
    reference = float_chain.comb_taps(float_chain.fft_window(16 * 300.0 * ideal), 1, 0)
    for chain in range(8):
        # cubic Lagrange bends the phase near the band edge by a few hundredths of a sample
        delay = comb_delay(taps[chain], 0)
        check(abs(delay - 7.0) < 0.05, f"chain {chain} lands at {delay:.3f} samples")
        gain = np.abs(taps[chain, 7]) / np.abs(reference[chain, 7])
        check(abs(gain - 1) < 0.04, f"chain {chain} gain {gain:.3f}")
    cal = transceiver.ideal_calibration(chains)
    check(all(0 <= d <= 15 for d in cal["int_delay"]) and all(0 <= m < 65536 for m in cal["mu"]),
          "delay registers out of range")
    check(cal["port_offset"] == chains.skew, "port offsets")


def port_case(stops=(), drift=0.0, skew=2):
    """Port 1 over a little more than one frame, placed back on the timeline."""
    from model import chain
    rng = np.random.default_rng(5)
    frame = sounding.FRAME_SAMPLES
    first = frame - 500
    count = frame + 1500
    i_part = rng.integers(-2048, 2048, (8, count))
    q_part = rng.integers(-2048, 2048, (8, count))
    times, words = chain.port_stream(i_part, q_part, 1, first, skew, drift, stops)
    placed = chain.place_port(times, words, skew, first, count)
    return i_part, q_part, placed, first


@test
def port_placement():
    i_part, q_part, (i0, q0, i1, q1, lost), first = port_case()
    check(lost[:500 + 2].all() and not lost[500 + 2:].any(), "released exactly at the frame pulse")
    check(np.array_equal(i0[502:], i_part[2, 502:]) and np.array_equal(q1[502:], q_part[3, 502:]),
          "samples land on their own timeline positions")


@test
def port_clock_stops():
    frame = sounding.FRAME_SAMPLES
    for cycles in (1, 3, 4, 40):
        stop = frame + 100000
        i_part, _, (i0, _, _, _, lost), first = port_case(stops=[(stop, cycles)])
        begin = stop - first
        rejoin = 2 * frame + 2 - first
        check(not lost[502:begin].any(), f"{cycles} cycles: lost before the stop")
        check(lost[begin:rejoin].all(), f"{cycles} cycles: not lost until the next frame pulse")
        check(not lost[rejoin:].any(), f"{cycles} cycles: did not rejoin at the frame pulse")
        check(np.array_equal(i0[rejoin:], i_part[2, rejoin:]), f"{cycles} cycles: rejoined misaligned")
        check(not i0[begin:rejoin].any(), f"{cycles} cycles: a lost port must give zeros")


@test
def port_clock_offset():
    frame = sounding.FRAME_SAMPLES
    _, _, (_, _, _, _, lost), first = port_case(drift=200e-6)
    released = np.nonzero(~lost[:frame])[0]
    # two words of fill error at 200 ppm take 2 / (4 * 200e-6) = 2,500 samples
    check(0 < released.size <= 2500, f"a 200 ppm port stayed aligned for {released.size} samples")
    check(lost[frame + 11048 - first:2 * frame - 200 - first].all(), "sounding symbols must see the port lost")


@test
def committed_cases():
    from model import gen_cases
    folder = gen_cases.CASE_FOLDER
    expected = {case["name"]: case for case in gen_cases.default_cases()}
    found = sorted(name[:-5] for name in os.listdir(folder) if name.endswith(".case"))
    check(found == sorted(expected), f"case files {found}")
    for name, case in expected.items():
        loaded = gen_cases.load_case(os.path.join(folder, name + ".case"))
        check(json_equal(loaded, case), f"{name}.case differs from what the generator writes")
        table = gen_cases.schedule_table(loaded)
        for entry in loaded["ues"]:
            check(any(cell == entry["ue"] for cell in table), f"{name}: UE {entry['ue']} has no cell")
        _, starts, _ = gen_cases.case_ues(loaded)
        check(all(0 <= start <= 255 for start in starts.values()), f"{name}: window start out of range")


def json_equal(left, right):
    import json
    return json.dumps(left, sort_keys=True) == json.dumps(right, sort_keys=True)


@test
def case_header_required():
    import tempfile
    from model import gen_cases
    with tempfile.NamedTemporaryFile("w", suffix=".case", delete=False) as handle:
        handle.write('{"name": "headless"}\n')
    try:
        gen_cases.load_case(handle.name)
    except ValueError:
        return
    finally:
        os.unlink(handle.name)
    raise AssertionError("a case without the generator line was accepted")


@test
def short_case_stimulus():
    from model import gen_cases
    case = gen_cases.load_case(os.path.join(gen_cases.CASE_FOLDER, "short_schedule.case"))
    i_part, q_part, chains, table, _ = gen_cases.stimulus(case)
    check(np.abs(i_part).max() < 2048 and np.abs(q_part).max() <= 2048, "ADC range")
    scheduled = sum(1 for entry in table if entry is not None)
    check(scheduled == 32, f"{scheduled} scheduled cells")
    for ue in range(8):
        check(len(sounding.occasions_of(table, ue)) == 4, f"UE {ue} must have four occasions")
    for symbol in (10, 11, 12, 13):
        count = sum(1 for _, s, _, _ in sounding.slot_cells(table, 0) if s == symbol)
        check(count == 4, f"symbol {symbol} holds {count} UEs")
    window = case["first_sample"] * -1 + sounding.window_start(10)
    level = np.sqrt(np.mean(i_part[:, window:window + 1024] ** 2.0 + q_part[:, window:window + 1024] ** 2.0))
    # four UEs per symbol plus the noise of one UE's SNR
    target = 2048 * 10 ** (case["ue_level_dbfs"] / 20) * np.sqrt(4 + channel.noise_power(case["snr_db"], 1.0))
    check(abs(20 * np.log10(level / target)) < 1.0, f"level {level:.0f} LSB against {target:.0f}")


@test
def chain_batch_matches_single():
    from model import chain
    rng = np.random.default_rng(21)
    chains = transceiver.random_chains(rng, 150.0)
    cal = transceiver.ideal_calibration(chains)
    receiver = chain.BitExactChain(cal)
    ue = channel.UE(6, delay=9.3, doppler=120.0, phases=rng.uniform(0, 6, 8))
    segments = []
    for slot in (3, 6):
        window = slot * 15360 + sounding.window_start(10)
        root = sounding.root_of(sounding.DEFAULT_ROOTS, 10, 3)
        signal = channel.render([(6, window, root, 3, 0)], {6: ue}, window - 32, 1064, timing=chains.timing,
                                noise_variance=0.1, rng=rng)
        i_part, q_part = transceiver.quantize(signal, chains)
        segments.append((i_part, q_part, window - 32, window))
    batch = receiver.windows_batch(segments, 10, 3, 0, 3)
    for (i_part, q_part, start, window), taps in zip(segments, batch):
        single = receiver.symbol_windows(i_part, q_part, start, window, [(10, 3, 0, 3)])[0]
        check(np.array_equal(single, taps), "batched windows differ from one call per occasion")
        check(np.all(np.abs(np.real(taps)) <= 32767) and np.all(np.abs(np.imag(taps)) <= 32768), "int16 taps")
    peak = int(np.argmax((np.abs(batch[0]) ** 2).sum(axis=0)))
    check(peak == 8, f"path lands on tap {peak} instead of 8")


@test
def stream_short_schedule():
    from model import gen_cases
    case = gen_cases.load_case(os.path.join(gen_cases.CASE_FOLDER, "short_schedule.case"))
    i_part, q_part, chains, table, starts = gen_cases.stimulus(case)
    results = {}
    for arithmetic in ("fixed", "float"):
        _, (descriptors, reports) = gen_cases.expected_reports(case, i_part, q_part, chains, table, starts,
                                                               arithmetic)
        check(len(descriptors) == 32 and len(reports) == 32, f"{arithmetic}: {len(reports)} reports")
        results[arithmetic] = reports
    truth = {entry["ue"]: entry["delay"] + 2.0 for entry in case["ues"]}
    for fixed, floating in zip(results["fixed"], results["float"]):
        check(fixed["ue"] == floating["ue"] and fixed["occasions"] == floating["occasions"], "report order")
        error = abs(fixed["delay"] / 256 - truth[fixed["ue"]])
        check(error < 0.15, f"UE {fixed['ue']} delay off by {error:.3f} taps")
        check(abs(fixed["delay"] - floating["delay"]) / 256 < 0.02, "fixed and float delays disagree")
    last = results["fixed"][-8:]
    check(all(report["occasions"] == 4 and not report["flags"] & 1 for report in last),
          "every UE must leave warm-up with its fourth occasion")


@test
def stream_lost_port():
    from model import gen_cases
    case = gen_cases.load_case(os.path.join(gen_cases.CASE_FOLDER, "lost_port.case"))
    i_part, q_part, chains, table, starts = gen_cases.stimulus(case)
    _, (descriptors, _) = gen_cases.expected_reports(case, i_part, q_part, chains, table, starts, "float")
    for descriptor in descriptors:
        absolute = descriptor["sf_count"] * 60 + descriptor["slot"]
        expected = 0x0C if 36 <= absolute < 40 else 0
        check(descriptor["lost"] == expected, f"slot {absolute}: lost {descriptor['lost']:#x}")


def main():
    failures = 0
    for function in TESTS:
        try:
            function()
            print(f"PASS {function.__name__}")
        except Exception as error:  # a crash counts as a failure too
            failures += 1
            reason = str(error) or type(error).__name__
            print(f"FAIL {function.__name__}: {reason}")
            traceback.print_exc(file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
