"""Accuracy run: RMS delay error of the bit-exact chain against the floating-point chain."""

import argparse
import sys
import time

import numpy as np

from model import channel, sounding, transceiver
from model.float_chain import FloatChain, MARGIN_AFTER, MARGIN_BEFORE

SNR_POINTS_DB = (-20.0, -10.0, 0.0, 10.0)
LEVEL_DBFS = -20.0
DOPPLERS = (300.0, -300.0, 225.0, -225.0, 150.0, -150.0, 75.0, -75.0)
OCCASIONS = 120
SETTLE = 8
BASE_DELAY = 2.0
RATIO_LIMIT = 1.2
# UE 77 meets its first 3-slot gap at once, UE 81 only after gaps of 5 and 4
SCHEDULES = {"96": (sounding.schedule_96, 96, (5,)), "104": (sounding.schedule_104, 104, (77, 81))}
DOPPLER_LIMIT = 50.0


def ue_occasions(table, ue, count):
    """(absolute slot, slot, symbol, comb, shift) of a UE's first count occasions from slot 0."""
    cells = [cell for cell, entry in enumerate(table) if entry == ue]
    result = []
    superframe = 0
    while len(result) < count:
        for cell in cells:
            slot, symbol, comb, shift = sounding.cell_fields(cell)
            result.append((superframe * sounding.SUPERFRAME_SLOTS + slot, slot, symbol, comb, shift))
        superframe += 1
    return result[:count]


def descriptor_for(ue, absolute, slot, symbol, comb, shift, start):
    """Window descriptor of an occasion on timeline generation 0, bank 0."""
    return {
        "ue": ue, "slot": slot, "symbol": symbol - 10, "comb": comb, "shift": shift,
        "bank": 0, "window_start": start, "buffer_index": 0, "lost": 0, "dropped": 0,
        "tl_gen": 0, "sf_count": absolute // sounding.SUPERFRAME_SLOTS,
    }


def delay_error(report_delay, truth):
    """Reported Q8.8 delay (int or float) minus the true delay, in taps, wrapped to ±128."""
    return (report_delay / 256.0 - truth + 128.0) % 256.0 - 128.0


def run_ue(schedule, snr_db, doppler, seed, chains_under_test, occasions=OCCASIONS, run=0):
    """One UE run; returns, per chain, the (delay, Doppler) errors after the settling occasions."""
    make_table, ues, candidates = SCHEDULES[schedule]
    ue_number = candidates[run % len(candidates)]
    table = make_table()
    rng = np.random.default_rng(seed)

    noise_variance = 1.0
    power = channel.signal_power(snr_db, noise_variance)
    scale = transceiver.FULL_SCALE * 10 ** (LEVEL_DBFS / 20) / np.sqrt(power + noise_variance)
    chains = transceiver.random_chains(rng, scale)
    cal = transceiver.ideal_calibration(chains, BASE_DELAY)
    delay = rng.uniform(10.0, 11.0)
    ue = channel.moving_ue(ue_number, delay, doppler, rng.uniform(0, 2 * np.pi, 8), power)
    start = int(round(delay + BASE_DELAY)) - 8

    # the windows do not depend on the tracker, so cut them all first
    occasion_list = ue_occasions(table, ue_number, occasions)
    _, _, symbol, comb, shift = occasion_list[0]
    segments, descriptors, truths = [], [], []
    for absolute, slot, symbol_here, comb_here, shift_here in occasion_list:
        if (symbol_here, comb_here, shift_here) != (symbol, comb, shift):
            raise ValueError("the accuracy UE must keep one cell position")
        window = absolute * sounding.SLOT_SAMPLES + sounding.window_start(symbol)
        root = sounding.root_of(sounding.DEFAULT_ROOTS, symbol, comb)
        segment_start = window - MARGIN_BEFORE
        length = sounding.FFT_SIZE + MARGIN_BEFORE + MARGIN_AFTER
        signal = channel.render([(ue_number, window, root, comb, shift)], {ue_number: ue},
                                segment_start, length, timing=chains.timing,
                                noise_variance=noise_variance, rng=rng)
        i_part, q_part = transceiver.quantize(signal, chains)
        segments.append((i_part, q_part, segment_start, window))
        descriptors.append(descriptor_for(ue_number, absolute, slot, symbol, comb, shift, start))
        truths.append(ue.delay_at(window) + BASE_DELAY)

    errors = []
    for factory in chains_under_test:
        receiver = factory(chains, cal, ues)
        windows = receiver.windows_batch(segments, symbol, comb, shift, start)
        delays, dopplers = [], []
        for index, (descriptor, taps, truth) in enumerate(zip(descriptors, windows, truths)):
            report = receiver.process(descriptor, taps)[-1]
            if index >= SETTLE:
                delays.append(delay_error(report["delay"], truth))
                dopplers.append(report["doppler"] / 16.0 - doppler)
        errors.append((np.asarray(delays), np.asarray(dopplers)))
    return errors


def float_factory(chains, cal, ues):
    """Floating-point receiver with the true chain errors."""
    return FloatChain(chains, ues=ues, base_delay=BASE_DELAY)


def fixed_factory(chains, cal, ues):
    """Bit-exact receiver with the register calibration."""
    from model.chain import BitExactChain
    return BitExactChain(cal, ues=ues)


def rms(values):
    """Root mean square of an array."""
    return float(np.sqrt(np.mean(np.square(values))))


def main(argv=None):
    """Run every SNR point and schedule and return the exit status."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--occasions", type=int, default=OCCASIONS, help="occasions per UE run")
    parser.add_argument("--schedules", default="96,104", help="comma-separated schedules to run")
    parser.add_argument("--float-only", action="store_true", help="run only the floating-point chain")
    parser.add_argument("--runs", action="store_true", help="also print the RMS of every UE run")
    args = parser.parse_args(argv)

    if args.occasions <= SETTLE:
        parser.error("occasions must exceed the settling count")
    factories = [float_factory] if args.float_only else [float_factory, fixed_factory]
    began = time.time()
    failures = 0
    off_doppler = 0
    print("schedule  SNR(dB)  float RMS  fixed RMS  ratio  float mean  fixed mean  difference  "
          "Doppler RMS (Hz)  errors")
    for schedule in args.schedules.split(","):
        for point, snr_db in enumerate(SNR_POINTS_DB):
            delays = [[] for _ in factories]
            dopplers = [[] for _ in factories]
            for run, doppler in enumerate(DOPPLERS):
                seed = 1000 * (point + 1) + 10 * run + (0 if schedule == "96" else 5)
                results = run_ue(schedule, snr_db, doppler, seed, factories, args.occasions, run)
                for index, (delay_errors, doppler_errors) in enumerate(results):
                    delays[index].append(delay_errors)
                    dopplers[index].append(doppler_errors)
                    off_doppler += abs(np.mean(doppler_errors)) > DOPPLER_LIMIT
                if args.runs:
                    each = "  ".join(f"{rms(d):.4f}" for d, _ in results)
                    print(f"    run {run} at {doppler:+6.0f} Hz, seed {seed}: delay RMS {each}")
            delays = [np.concatenate(d) for d in delays]
            dopplers = [np.concatenate(d) for d in dopplers]
            float_rms = rms(delays[0])
            doppler_rms = " / ".join(f"{rms(d):.1f}" for d in dopplers)
            if len(delays) > 1:
                fixed_rms = rms(delays[1])
                ratio = fixed_rms / float_rms
                failed = not np.isfinite(ratio) or ratio > RATIO_LIMIT
                failures += failed
                difference = rms(delays[1] - delays[0])
                fields = (f"{fixed_rms:9.4f}  {ratio:5.3f}  {np.mean(delays[0]):10.4f}  {np.mean(delays[1]):10.4f}"
                          f"  {difference:10.4f}")
            else:
                failed = False
                fields = f"{'-':>9}  {'-':>5}  {np.mean(delays[0]):10.4f}  {'-':>10}  {'-':>10}"
            print(f"{schedule:>8}  {snr_db:7.1f}  {float_rms:9.4f}  {fields}  {doppler_rms:>16}  "
                  f"{delays[0].size:6d}{'  FAIL' if failed else ''}", flush=True)
    print(f"elapsed {time.time() - began:.0f} s")
    # the Doppler line informs and does not enter the verdict
    print(f"Doppler: {off_doppler} chain runs with a mean error above {DOPPLER_LIMIT:.0f} Hz")
    if args.float_only:
        print("accuracy: float chain only, no verdict")
        return 1
    print("accuracy: PASS" if failures == 0 else f"accuracy: FAIL at {failures} points")
    return 0 if failures == 0 else 1

if __name__ == "__main__":
    sys.exit(main())
