#!/usr/bin/env python3
"""Judge one run of scripts/io_budget.py from its output and exit status."""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plant_arc import INTERCONNECT, TIMESCALE, pad_cell, unescape  # noqa: E402

INTERFACES = {
    "RGMII transmit": (r"rgmii", r"\brgmii_"),
    "SDRAM": (r"sdram", r"\bsdram_"),
    "MDIO": (r"mdio", r"\bmd(c|io)\b"),
    "SPI": (r"spi", r"\bspi_"),
    "slow pins": (r"slow", r"\b(board_reset_n|cal_tone_en|host_irq_n|phy_reset_n)\b"),
}

# Checks that rest on cell figures and assumed constants only, so every
# routing must give the margins of the external-timing document. The
# routing-dependent ones are worked out from the SDF below.
FIXED_MARGINS = [
    ("rgmii", r"tskewr", [0.246, 0.646]),
    ("rgmii", r"tsetupt", [0.496]),
    ("rgmii", r"tholdt", [0.396]),
    ("rgmii", r"tsetupr", [0.646]),
    ("rgmii", r"tholdr", [0.546]),
    ("sdram", r"command setup", [1.647]),
    ("sdram", r"address setup", [1.647]),
    ("sdram", r"\bdq setup", [1.647]),
    ("sdram", r"\bdqm setup", [1.647]),
    ("sdram", r"first write word", [1.603]),
    ("sdram", r"command hold", [2.901]),
    ("sdram", r"\bdq hold", [2.901]),
    ("sdram", r"\bdqm hold", [2.901]),
    ("spi", r"sck high", [6.111]),
    ("mdio", r"mdc high", [96.0]),
    ("mdio", r"mdc period", [112.0]),
]
TOLERANCE = 0.006

# cell figures of the document, in ns
INPUT_BUFFER = (0.921, 0.970)
OUTPUT_BUFFER_MAX = 2.193
FABRIC_HOLD = 0.231

CELL_CHECKS = ("rgmii", "sdram", "spi")
CELL_WORDS = r"cell|ODDRX1F|OFS1P3|IFS1P3|I/O reg"
FAULT_WORDS = ("MISSED", "no path from", "missing arc", "unparsed line", "truncated", "not in its I/O cell",
               "Trellis cell timing not found")

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")


def check_lines(lines):
    """Lines of the form interface, check, figure, limit, margin, state."""
    rows = []
    for line in lines:
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) >= 2 and fields[-1] in ("met", "MISSED"):
            rows.append((fields, line))
    return rows


def margin_of(fields):
    if len(fields) != 6:
        return None
    number = NUMBER.search(fields[4].replace("\u2212", "-"))
    return float(number.group()) if number else None


def routed_margins(sdf_path, netlist_path):
    """Margins of the routing-dependent SDRAM and SPI checks, by the document's arithmetic on this SDF."""
    scale = None
    wires = []
    clock_to_q = {}
    instance = None
    for line in open(sdf_path):
        found = TIMESCALE.search(line)
        if found:
            scale = int(found.group(1)) * (0.001 if found.group(2) == "ps" else 1.0)
        match = INTERCONNECT.fullmatch(line.rstrip("\n"))
        if match:
            values = [float(value) * scale for value in re.findall(r"-?[0-9.]+", match.group(4))]
            wires.append((unescape(match.group(2)), unescape(match.group(3)), min(values), max(values)))
        found = re.search(r"\(INSTANCE ?((?:\\.|[^\s()\\])*)\)", line)
        if found:
            instance = unescape(found.group(1))
        found = re.search(r"\(IOPATH CLK Q (.*)\)", line)
        if found:
            values = [float(value) * scale for value in re.findall(r"-?[0-9.]+", found.group(1))]
            clock_to_q[instance] = max(values)

    dq_pads = [pad_cell(netlist_path, f"sdram_dq[{index}]") + "/O" for index in range(32)]
    dq_routes = [wire for wire in wires if wire[0] in dq_pads]
    if {wire[0] for wire in dq_routes} != set(dq_pads):
        raise ValueError("a DQ input has no wire in the SDF")
    dq_in = (INPUT_BUFFER[0] + min(wire[2] for wire in dq_routes), INPUT_BUFFER[1] + max(wire[3] for wire in dq_routes))

    miso_pad = pad_cell(netlist_path, "spi_miso") + "/I"
    miso_route = [wire for wire in wires if wire[1] == miso_pad]
    register = miso_route[0][0].rpartition("/")[0] if len(miso_route) == 1 else None
    if register not in clock_to_q:
        raise ValueError("MISO is not driven straight from a register")
    miso_out = clock_to_q[register] + miso_route[0][3] + OUTPUT_BUFFER_MAX

    read_from = 16 + 4 + 3.036 + 0.8 + 5.4 + 0.8
    read_until = 24 + 4 + 2.658 + 0.6 + 2.7 + 0.6
    sck_low = 2 + 1.337 + 3 * 16.276 + miso_out + 2 + 5
    return [
        ("sdram", r"capture setup", [34.4 - read_from - dq_in[1] - 0.2]),
        ("sdram", r"capture hold", [read_until + dq_in[0] - 34.4 - FABRIC_HOLD - 0.2]),
        ("spi", r"sck low", sorted([70 - sck_low, 1000 / 7 / 2 - sck_low])),
    ]


def judge_pass(lines, status, sdf_path, netlist_path):
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if not lines or lines[-1] != "PASS io budget":
        problems.append(f"last line {lines[-1] if lines else 'missing'!r}")
    for word in FAULT_WORDS:
        hit = next((line for line in lines if word in line), None)
        if hit:
            problems.append(f"fault line: {hit.strip()}")
    rows = check_lines(lines)
    text = "\n".join(lines)
    for name, (interface, pins) in INTERFACES.items():
        if not any(re.match(interface, fields[0], re.IGNORECASE) for fields, _ in rows):
            problems.append(f"no check line of {name}")
        if not re.search(pins, text):
            problems.append(f"no pin of {name} named")
    # a cell check is a statement, not a margin, so any line of the interface counts
    for interface in CELL_CHECKS:
        if not any(re.match(interface, line.strip(), re.IGNORECASE) and re.search(CELL_WORDS, line, re.IGNORECASE)
                   for line in lines):
            problems.append(f"no cell check line of {interface}")
    checked = 0
    try:
        expectations = FIXED_MARGINS + routed_margins(sdf_path, netlist_path)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        problems.append(f"routed figures of the test: {error}")
        expectations = FIXED_MARGINS
    for interface, name, expected in expectations:
        found = [(fields, line) for fields, line in rows
                 if re.match(interface, fields[0], re.IGNORECASE) and re.search(name, fields[1], re.IGNORECASE)]
        margins = [margin_of(fields) for fields, _ in found]
        if None in margins:
            problems.append(f"unreadable check line: {found[margins.index(None)][1].strip()}")
            continue
        if len(margins) != len(expected) or any(abs(got - want) > TOLERANCE
                                                for got, want in zip(sorted(margins), expected)):
            problems.append(f"{interface} {name}: margins {[round(value, 3) for value in sorted(margins)]}, "
                            f"document {[round(value, 3) for value in expected]}")
            continue
        checked += len(margins)
    return problems, f"{len(rows)} check lines, {checked} margins as the document's arithmetic gives them"


def judge_fail(lines, status, spec):
    problems = []
    if status != 1:
        problems.append(f"exit {status}")
    if not lines or lines[-1] != "FAIL io budget":
        problems.append(f"last line {lines[-1] if lines else 'missing'!r}")
    alternatives = [choice.split("&") for choice in spec.split("|")]
    hit = next((line for line in lines if any(all(part in line for part in parts) for parts in alternatives)), None)
    if hit is None:
        problems.append(f"no line with {spec!r}")
    return problems, f"fault caught: {hit.strip()[:160] if hit else ''}"


def main():
    # LOG STATUS pass - SDF NETLIST, or LOG STATUS fail TEXT ARGUMENTS...
    log, status, expect, text = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
    lines = [line.rstrip("\n") for line in open(log, encoding="utf-8", errors="replace")]
    while lines and not lines[-1].strip():
        lines.pop()
    if expect == "pass":
        problems, summary = judge_pass(lines, status, sys.argv[5], sys.argv[6])
    else:
        problems, summary = judge_fail(lines, status, text)
    if problems:
        print("; ".join(problems))
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
