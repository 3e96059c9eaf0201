"""Host steps of the ctrl and mem corner cases for tb_receiver_top (control_checks.txt and +control_checks)."""

import os
import re

CHECKS = {"irq_clear": 1, "mdio_abort": 2, "spi_loss": 3}

# simulated time allowed per step on top of the case's own limit
STEP_US = {"irq_clear": 200, "mdio_abort": 300, "spi_loss": 300}


def lines_of(control):
    """Step lines of one check, each of six fields."""
    check = control["check"]
    if check == "irq_clear":
        offsets = control["offsets_ns"]
        if len(offsets) < 2 or offsets != sorted(offsets):
            raise SystemExit("control_checks: the sweep needs at least two rising offsets")
        return [f"{offset} 0 0 0 0 0" for offset in offsets]
    if check == "mdio_abort":
        lines = []
        for abort in control["aborts"]:
            last = 63 if abort["write"] else 45
            if not 34 <= abort["bit"] <= last or not 0.0 <= abort["fraction"] < 0.75:
                raise SystemExit("control_checks: an abort must land after the start bits and, for a read, "
                                 "before the PHY drives")
            if abort["next_register"] == abort["register"]:
                raise SystemExit("control_checks: the read after an abort must name another register")
            lines.append(f"{int(abort['write'])} {abort['register']} {abort['data']:x} {abort['bit']} "
                         f"{round(abort['fraction'] * 1000)} {abort['next_register']}")
        return lines
    if check == "spi_loss":
        lines = []
        addresses = [frame["address"] for frame in control["frames"]]
        if len(set(addresses)) != len(addresses):
            raise SystemExit("control_checks: every frame must name a register of its own")
        for frame in control["frames"]:
            if not 0.0 <= frame["bit"] < 56.0 or not 300 <= frame["stop_ns"] <= 3000:
                raise SystemExit("control_checks: a stop must start inside the frame and last 0.3 to 3 us")
            if frame["old"] & ~frame["mask"] or frame["old"] == frame["data"] & frame["mask"]:
                raise SystemExit("control_checks: an old value must fit the register and differ from the data")
            lines.append(f"{frame['address']:x} {frame['data']:x} {frame['mask']:x} "
                         f"{round(frame['bit'] * 1000)} {frame['stop_ns']} {frame['old']:x}")
        return lines
    raise SystemExit(f"control_checks: unknown check {check}")


def write(case, folder, header):
    """control_checks.txt, the plusarg and the extra simulated time; returns a note."""
    control = case["control"]
    lines = lines_of(control)
    with open(os.path.join(folder, "control_checks.txt"), "w") as handle:
        handle.write(header + "\n")
        handle.write(f"{CHECKS[control['check']]} {len(lines)}\n")
        handle.write("".join(line + "\n" for line in lines))
        handle.write("ffffffff 0 0 0 0 0\n")

    path = os.path.join(folder, "plusargs.txt")
    with open(path) as handle:
        plusargs = handle.read().strip()
    limit = re.search(r"\+limit_us=(\d+)", plusargs)
    if not limit:
        raise SystemExit("control_checks: no +limit_us= in plusargs.txt")
    extra = STEP_US[control["check"]] * len(lines)
    plusargs = plusargs.replace(limit.group(0), f"+limit_us={int(limit.group(1)) + extra}")
    with open(path, "w") as handle:
        handle.write(plusargs + " +control_checks\n")
    return f"{len(lines)} {control['check']} steps, {extra} us added to the limit"
