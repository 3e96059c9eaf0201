"""Host steps of the front-end cases for tb_receiver_top: port lag, power-up order, calibration change."""

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import sounding, transceiver  # noqa: E402

SLOT = sounding.SLOT_SAMPLES

# STATUS is read this far into the first cut slot, after the frame pulse at
# which the phase is taken. A calibration change must be applied this far
# before its slot boundary, and the apply is checked this far after it.
STATUS_OFFSET = 4096
APPLY_MARGIN = 1024
CHECK_OFFSET = 3072

CHANGE_KEYS = ("gain", "offset_i", "offset_q", "int_delay", "mu")


def lag_ports(folder, lags):
    """Put lag idle groups in front of each port's words, so that its samples arrive that much later.

    An idle group carries its word-0 marker and no frame pulse, so the port
    only seeks through it."""
    idle = f"{transceiver.WORD0:04x}\n0000\n0000\n0000\n"
    for port, lag in enumerate(lags):
        if lag == 0:
            continue
        path = os.path.join(folder, f"port{port}.hex")
        with open(path) as handle:
            words = handle.read()
        with open(path, "w") as handle:
            handle.write(idle * lag + words)


def change_writes(change):
    """Register writes of a calibration change, ending with APPLY bit 0."""
    for key in CHANGE_KEYS:
        if len(change[key]) != transceiver.CHAINS:
            raise SystemExit(f"front_case: the calibration change needs {transceiver.CHAINS} values of {key}")
    writes = []
    for chain in range(transceiver.CHAINS):
        writes.append((0x0020 + chain, change["gain"][chain] & 0xFFFF))
        writes.append((0x0028 + chain,
                       ((change["offset_q"][chain] & 0xFFF) << 16) | (change["offset_i"][chain] & 0xFFF)))
        writes.append((0x0030 + chain, ((change["int_delay"][chain] & 0xF) << 16) | (change["mu"][chain] & 0xFFFF)))
    writes.append((0x0003, 0x1))
    return writes


def write(case, folder):
    """front.txt, the calibration change list, the port lag and the plusarg; returns a note."""
    import prepare_case

    front = case["front"]
    lags = front.get("port_lag", [0] * transceiver.PORTS)
    if len(lags) != transceiver.PORTS or min(lags) < 0:
        raise SystemExit("front_case: port_lag needs a lag of zero or more for each of the four ports")
    if any(lags) and any(case["chains"]["stops"]):
        raise SystemExit("front_case: a port lag cannot be combined with clock stops")
    lag_ports(folder, lags)

    # port 0's words include its own lag
    def word(sample):
        return 4 * (sample - case["first_sample"] + lags[0])

    status_word = word(case["first_cut_slot"] * SLOT + STATUS_OFFSET)
    notes = [f"STATUS read at slot {case['first_cut_slot']} sample {STATUS_OFFSET}"]
    if any(lags):
        notes.append("ports delivered " + "/".join(str(lag) for lag in lags) + " samples late")
    if front.get("power_up_order"):
        notes.append("registers applied without a soft reset")

    change = front.get("calibration_change")
    change_word = deadline = check = -1
    if change:
        boundary = (change["slot"] + 1) * SLOT
        change_word = word(change["slot"] * SLOT + change["offset"])
        deadline = word(boundary - APPLY_MARGIN)
        check = word(boundary + CHECK_OFFSET)
        if change_word <= status_word:
            raise SystemExit("front_case: the calibration change comes before the STATUS check")
        prepare_case.write_list(os.path.join(folder, "calibration_change.txt"), change_writes(change))
        notes.append(f"calibration change {change['offset']} samples into slot {change['slot']}")

    with open(os.path.join(folder, "front.txt"), "w") as handle:
        handle.write(prepare_case.HEADER + "\n")
        handle.write(f"{int(bool(front.get('power_up_order')))} {status_word} {change_word} {deadline} {check}\n")
    with open(os.path.join(folder, "plusargs.txt"), "a") as handle:
        handle.write("+front\n")
    return ", ".join(notes)
