"""Host steps of a calibration case for tb_receiver_top, and the residual against the chains' true errors."""

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import front, sounding  # noqa: E402

SLOT = sounding.SLOT_SAMPLES

# the host applies a run this far into the slot before it, reads the words
# this far into the slot after it, and checks a stopped port this far after
# the stop
APPLY_OFFSET = 4096
READ_OFFSET = 1536
LOST_CHECK_DELAY = 4000


def true_residuals(chains, cal):
    """Per chain (offset I, offset Q, gain, delay) left between the chains' errors and the applied registers."""
    base = front.CALIBRATION_BASE_DELAY
    rows = []
    for chain in range(8):
        applied = cal["int_delay"][chain] + cal["mu"][chain] / 65536.0
        rows.append((chains["offset_i"][chain] - cal["offset_i"][chain],
                     chains["offset_q"][chain] - cal["offset_q"][chain],
                     cal["gain"][chain] * chains["gain"][chain] / (cal["gain"][0] * chains["gain"][0]) - 1.0,
                     base + chains["timing"][chain] - chains["timing"][0] - applied))
    return rows


def within_limits(row):
    return (abs(row[0]) <= front.RESIDUAL_OFFSET_LSB and abs(row[1]) <= front.RESIDUAL_OFFSET_LSB
            and abs(row[2]) <= front.RESIDUAL_GAIN and abs(row[3]) <= front.RESIDUAL_DELAY)


def write(case, folder, registers):
    """calibration.txt and the plusarg; returns a note or raises SystemExit."""
    import prepare_case

    tone = case["calibration"]
    cal = registers["host_calibration"]
    runs = tone["runs"]
    if len(runs) != 5 or [record for _, record in runs] != [0, 1, 1, 1, 1]:
        raise SystemExit("calibration_case: five runs are expected, the last four on one record")

    def word(sample):
        return 4 * (sample - case["first_sample"])

    reset_slot, reset_offset = tone["dsp_reset"]
    pll_slot, pll_offset = tone["pll_a"]
    stops = case["chains"]["stops"]
    if len(stops[1]) != 1 or any(stops[port] for port in (0, 2, 3)):
        raise SystemExit("calibration_case: exactly one clock stop, on port 1, is expected")
    stop_sample = stops[1][0][0]

    lines = [prepare_case.HEADER,
             f"{tone['step']} {tone['length_log2']} {front.CALIBRATION_BASE_DELAY}",
             f"{front.RESIDUAL_OFFSET_LSB} {front.RESIDUAL_GAIN} {front.RESIDUAL_DELAY}"]
    for chain in range(8):
        lines.append(f"{cal['gain'][chain]:04x} "
                     f"{((cal['offset_q'][chain] & 0xFFF) << 16) | (cal['offset_i'][chain] & 0xFFF):08x} "
                     f"{((cal['int_delay'][chain] & 0xF) << 16) | (cal['mu'][chain] & 0xFFFF):08x}")
    for slot, _ in runs:
        lines.append(f"{word((slot - 1) * SLOT)} {word((slot - 1) * SLOT + APPLY_OFFSET)} "
                     f"{word((slot + 1) * SLOT + READ_OFFSET)}")
    lines.append(f"{word(reset_slot * SLOT + reset_offset)} {word(pll_slot * SLOT + pll_offset)} "
                 f"{word(stop_sample + LOST_CHECK_DELAY)}")
    with open(os.path.join(folder, "calibration.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(os.path.join(folder, "plusargs.txt")) as handle:
        plusargs = handle.read().strip()
    with open(os.path.join(folder, "plusargs.txt"), "w") as handle:
        handle.write(plusargs + " +calibration\n")

    # what the model's host computes against the chains' own errors
    print("calibration: true residual per chain (offset I, offset Q in LSB, gain in %, delay in samples)")
    failed = []
    for chain, row in enumerate(true_residuals(case["chains"], cal)):
        print(f"  chain {chain}: {row[0]:+.3f} {row[1]:+.3f} {100 * row[2]:+.4f} {row[3]:+.5f}")
        if not within_limits(row):
            failed.append(chain)
    if failed:
        raise SystemExit(f"calibration_case: the model's calibration leaves chains {failed} outside the limits")
    return f"{len(runs)} tone runs in slots " + ", ".join(str(slot) for slot, _ in runs)

