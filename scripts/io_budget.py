#!/usr/bin/env python3
"""External timing budgets of the RGMII transmit, SDRAM, MDIO, SPI and slow pins from a routed design."""
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdf_timing import CLOCK_PORTS, IO_LOGIC, LOGIC_CELLS, PIN_CELLS, SdfError, read_netlist, read_sdf  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# assumed figures in ns, from External interface timing, RGMII transmit
RGMII_PLL_PHASE_ERROR = 0.20
RGMII_BUFFER_MISMATCH = 0.10
RGMII_BOARD_SKEW = 0.05
RGMII_DUTY_CYCLE = 0.10

# assumed figures in ns, from the memory chapter, I/O timing
SDRAM_TIS = 1.5
SDRAM_TIH = 0.8
SDRAM_TAC = 5.4
SDRAM_TOH = 2.7
SDRAM_BOARD = (0.6, 0.8)
SDRAM_MISMATCH = 0.2

# assumed figures in ns, from External interface timing, MDIO
MDIO_BOARD = (0.0, 1.0)

# assumed figures in ns, from the registers chapter, Timing
SPI_BOARD = 2.0
HOST_MISO_SETUP = 5.0

# limits in ns of IEEE Std 802.3, clause 22.2.2.13 and clause 22.3.4, as External interface timing, MDIO
# gives them
MDC_HIGH_LOW_MIN = 160.0
MDC_PERIOD_MIN = 400.0
MDIO_SETUP_MIN = 10.0
MDIO_HOLD_MIN = 10.0
PHY_OUTPUT_DELAY_MAX = 300.0
PHY_OUTPUT_HOLD_MIN = 0.0

# limits in ns of RGMII version 2.0, Timing Specifics, as External interface timing, RGMII transmit gives them
TSKEWR = (1.0, 2.6)
TSETUPT_MIN = 1.2
THOLDT_MIN = 1.2
TSETUPR_MIN = 1.0
THOLDR_MIN = 1.0

# limits in ns of the registers chapter, Timing
SCK_LOW_MIN = 70.0
SCK_HIGH_MIN = 40.0
SCK_FASTEST_MHZ = 7.0
CS_TO_SCK_MIN = 50.0

# bound in ns of the pins rows of the crossing list (External interface timing, Slow pins)
SLOW_PIN_BOUND = 16.0

# A routed arc takes at least 37 ps per tile beyond the fourth on the four seeds of
# runs/2026-12-23-pnr-repairs, so an arc faster than this bound means the netlist places its cells for
# another routing.
LEAST_NS_PER_TILE = 0.010
NEAR_TILES = 4

# design figures in ns: PLL B settings (External interface timing, RGMII transmit), the read capture
# (memory chapter, I/O timing), MDC and its sample (External interface timing, MDIO) and ctrl_clk
# (registers chapter, Timing)
MEM_PERIOD = 8.0
TXC_PHASE = 2.0
CAS_LATENCY = 3
CAPTURE_PHASE = 2.4
CAPTURE_CYCLE = 4
MDC_HALF_PERIOD = 256.0
MDIO_SAMPLE_LEAD = 16.0
CTRL_PERIOD = 1000.0 / 61.44

INTERFACES = ("RGMII transmit", "SDRAM", "MDIO", "SPI", "Slow pins")
SDRAM_COMMAND = ("sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n")


class BudgetError(Exception):
    pass


Range = collections.namedtuple("Range", "low low_pin high high_pin")


def span(items):
    """Least and greatest of (pin, low, high) items, each with the pin that sets it."""
    low = min(items, key=lambda item: item[1])
    high = max(items, key=lambda item: item[2])
    return Range(low[1], low[0], high[2], high[0])


def read_table(path):
    if not os.path.exists(path):
        raise BudgetError(f"{path}: pin table not found")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for field in ("port", "direction", "io_type", "role"):
        if not rows or field not in rows[0]:
            raise BudgetError(f"{path}: no {field} column")
    # LVDS pins have their own budget and the PLL reference inputs none
    return [row for row in rows if row["io_type"] != "LVDS" and row["role"] != "pll"]


def interface_of(port):
    base = port.split("[")[0]
    if base.startswith("rgmii_"):
        return "RGMII transmit"
    if base.startswith("sdram_"):
        return "SDRAM"
    if base in ("mdc", "mdio"):
        return "MDIO"
    if base.startswith("spi_"):
        return "SPI"
    return "Slow pins"


# Trellis cell figures

class Trellis:
    def __init__(self, folder):
        self.path = os.path.join(folder, "cells.json")
        if not os.path.exists(self.path):
            raise BudgetError(f"{self.path}: Trellis cell timing not found")
        with open(self.path) as handle:
            self.cells = json.load(handle)

    def entry(self, kind, match):
        for entry in self.cells.get(kind, []):
            if all(entry.get(key) == value for key, value in match.items()):
                return entry
        raise BudgetError(f"{self.path}: Trellis cell timing not found for {kind} {match}")

    def arc(self, kind, source, sink):
        entry = self.entry(kind, {"type": "IOPath", "from_pin": source, "to_pin": sink})
        values = entry["rising"] + entry["falling"]
        return (min(values) / 1000.0, max(values) / 1000.0)

    def setup_hold(self, kind, pin):
        entry = self.entry(kind, {"type": "SetupHold", "pin": pin})
        return (max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0)

    def buffers(self, io_type):
        kind = f"PIO:IOTYPE={io_type}"
        return {"out": self.arc(kind, "PADDO", "PAD"), "enable": self.arc(kind, "PADDT", "PAD"),
                "in": self.arc(kind, "PAD", "PADDI")}


# routed netlist

class Routed:
    def __init__(self, design, netlist):
        self.design = design
        self.cells = netlist.cells
        self.names = netlist.names
        self.pad_of = {}
        for cell, port in netlist.pads.items():
            if port is not None:
                self.pad_of[port] = cell
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if not bits:
                    continue
                direction = cell["port_directions"].get(port)
                if direction == "output":
                    self.driver[bits[0]] = (name, port)
                elif direction == "input":
                    self.sinks[bits[0]].append((name, port))

    def kind(self, cell):
        return self.cells[cell]["type"]

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port) or []
        return bits[0] if bits else None

    def driver_of(self, cell, port):
        bit = self.net(cell, port)
        return self.driver.get(bit) if bit is not None else None

    def sinks_of(self, cell, port):
        bit = self.net(cell, port)
        return self.sinks.get(bit, []) if bit is not None else []

    def connected(self, cell, port):
        return self.net(cell, port) is not None

    def clock_name(self, cell, port):
        driver = self.driver_of(cell, port)
        return self.names.get(driver, f"{driver[0]}/{driver[1]}") if driver else "no clock"


def check_placement(routed):
    """Every routed arc of the SDF is slow enough for the distance between its cells in the netlist."""
    place = {}
    for name, cell in routed.cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match and cell["type"] not in ("EHXPLLL", "DCCA"):
            place[name] = (int(match.group(1)), int(match.group(2)))
    checked = 0
    fast = []
    for (sink, port), (source, delay) in routed.design.interconnect.items():
        if sink not in place or source[0] not in place:
            continue
        checked += 1
        tiles = abs(place[sink][0] - place[source[0]][0]) + abs(place[sink][1] - place[source[0]][1])
        if delay < LEAST_NS_PER_TILE * (tiles - NEAR_TILES):
            fast.append((source, (sink, port), tiles, delay))
    if not checked:
        raise BudgetError("the netlist does not belong to the SDF: no placed cell pair of the netlist has an arc")
    if fast:
        source, sink, tiles, delay = fast[0]
        raise BudgetError(f"the netlist does not belong to the SDF: {len(fast)} of {checked} arcs are faster than "
                          f"their placed distance allows, among them {source[0]}/{source[1]} -> "
                          f"{sink[0]}/{sink[1]}, {delay:.3f} ns over {tiles} tiles")
    return checked


def output_register_kind(routed, cell, port):
    """Register kind of an I/O logic output: ODDRX1F, OREG or TSREG, or None for a pass-through."""
    parameters = routed.cells[cell]["parameters"]
    if port == "IOLDO":
        if parameters.get("MODE") == "IDDRX1_ODDRX1" and routed.connected(cell, "TXDATA0") \
                and routed.connected(cell, "TXDATA1"):
            return "ODDRX1F"
        if parameters.get("OUTREG.OUTREGMODE") == "FF":
            return "OREG"
    if port == "IOLTO" and parameters.get("TSREG.OUTREGMODE") == "FF":
        return "TSREG"
    return None


def input_register_used(routed, cell):
    parameters = routed.cells[cell]["parameters"]
    return parameters.get("FF.INREGMODE") == "FF" and routed.connected(cell, "INFF")


def register_check(design, cell, port, which):
    table = design.setups if which == "setup" else design.checks
    entry = table.get((cell, port))
    if not entry:
        raise SdfError(f"missing arc {cell}/{port}: no setup and hold check in the SDF")
    return max(entry.values())


# paths from a ball

Endpoint = collections.namedtuple("Endpoint", "cell port kind low high setup hold clock")


def input_paths(routed, trellis, pin, pad, buffer):
    """Every path from the ball through the input buffer and any LUTs to the first register input."""
    design = routed.design
    arrival = {(pad, "O"): buffer}
    pending = [(pad, "O")]
    edges = collections.defaultdict(list)
    indegree = collections.Counter()
    seen = {(pad, "O")}
    endpoints = []
    while pending:
        source = pending.pop()
        for sink in routed.sinks_of(*source):
            edges[source].append((sink, design.arc(source, sink)))
            cell, port = sink
            kind = routed.kind(cell)
            if kind in LOGIC_CELLS:
                if not design.iopath.get(sink):
                    raise SdfError(f"missing arc {cell}/{port}: no delay from this LUT input in the SDF")
                outputs = [(output, design.arc(sink, (cell, output))) for output, _ in design.iopath.get(sink, [])
                           if routed.connected(cell, output)]
                for output, delay in outputs:
                    edges[sink].append(((cell, output), delay))
                    indegree[(cell, output)] += 1
                    if (cell, output) not in seen:
                        seen.add((cell, output))
                        pending.append((cell, output))
            indegree[sink] += 1
            seen.add(sink)
    # arrival at every pin in data-flow order
    ready = [(pad, "O")]
    reached = set()
    while ready:
        source = ready.pop()
        reached.add(source)
        for sink, delay in edges.get(source, []):
            low, high = arrival[source][0] + delay[0], arrival[source][1] + delay[1]
            if sink in arrival:
                low, high = min(low, arrival[sink][0]), max(high, arrival[sink][1])
            arrival[sink] = (low, high)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    stuck = [node for node in seen if node not in reached]
    if stuck:
        raise BudgetError(f"{pin}: combinational loop through {stuck[0][0]}/{stuck[0][1]}")
    for (cell, port), (low, high) in arrival.items():
        kind = routed.kind(cell)
        if (cell, port) == (pad, "O") or kind in LOGIC_CELLS:
            continue
        if port in CLOCK_PORTS.get(kind, set()):
            raise BudgetError(f"{pin}: reaches the clock pin {cell}/{port}, which has no budget")
        if kind in IO_LOGIC and port == "PADDI":
            if routed.driver_of(cell, "PADDI") != (pad, "O") or not input_register_used(routed, cell):
                raise BudgetError(f"{pin}: {cell} takes the pin without an input register, "
                                  f"the register is not in its I/O cell")
            setup, hold = trellis.setup_hold("IOLOGIC:MODE=IREG", "DI")
            endpoints.append(Endpoint(cell, port, "I/O register", low, high, setup, hold,
                                      routed.clock_name(cell, "CLK")))
        elif kind in PIN_CELLS:
            other = next((name for name, cell_name in routed.pad_of.items() if cell_name == cell), cell)
            endpoints.append(Endpoint(cell, port, f"pin {other}", low, high, 0.0, 0.0, None))
        elif kind in ("TRELLIS_FF", "DP16KD", "MULT18X18D") or kind in IO_LOGIC:
            clock = sorted(CLOCK_PORTS[kind])[0] if len(CLOCK_PORTS[kind]) == 1 else None
            label = "fabric flip-flop" if kind == "TRELLIS_FF" else kind
            endpoints.append(Endpoint(cell, port, label, low, high, register_check(design, cell, port, "setup"),
                                      register_check(design, cell, port, "hold"),
                                      routed.clock_name(cell, clock) if clock else None))
        else:
            raise BudgetError(f"{pin}: reaches {kind} {cell}/{port}, which has no budget")
    return endpoints


Launch = collections.namedtuple("Launch", "cell kind low high clock")


def launches(routed, trellis, buffers, pin, sink):
    """Every launch that reaches a pad input, with the delay from its clock (or ball) to that input."""
    design = routed.design
    memo = {}

    def walk(node, trail):
        if node in memo:
            return memo[node]
        if node in trail:
            raise BudgetError(f"{pin}: combinational loop through {node[0]}/{node[1]}")
        driver = routed.driver_of(*node)
        result = []
        if driver is None:
            memo[node] = result
            return result
        wire = design.arc(driver, node)
        cell, port = driver
        kind = routed.kind(cell)
        if kind == "TRELLIS_FF":
            clock_to_out = design.arc((cell, "CLK"), (cell, port))
            result = [Launch(cell, "fabric flip-flop", clock_to_out[0] + wire[0], clock_to_out[1] + wire[1],
                             routed.clock_name(cell, "CLK"))]
        elif kind in IO_LOGIC:
            register = output_register_kind(routed, cell, port)
            if register is None:
                raise BudgetError(f"{pin}: {cell}/{port} passes the output through, "
                                  f"the register is not in its I/O cell")
            clock_to_out = trellis.arc(f"IOLOGIC:MODE={register}", "CLK", port)
            result = [Launch(cell, register, clock_to_out[0] + wire[0], clock_to_out[1] + wire[1],
                             routed.clock_name(cell, "CLK"))]
        elif kind in PIN_CELLS:
            other = next((name for name, cell_name in routed.pad_of.items() if cell_name == cell), cell)
            buffer = buffers(other)["in"]
            result = [Launch(cell, f"pin {other}", buffer[0] + wire[0], buffer[1] + wire[1], None)]
        elif kind in LOGIC_CELLS:
            inputs = [name for name, direction in routed.cells[cell]["port_directions"].items()
                      if direction == "input" and routed.connected(cell, name)]
            for name in inputs:
                if not design.iopath.get((cell, name)):
                    raise SdfError(f"missing arc {cell}/{name}: no delay from this LUT input in the SDF")
            for name, _ in design.into_output.get((cell, port), []):
                if name not in inputs:
                    continue
                through = design.arc((cell, name), (cell, port))
                for launch in walk((cell, name), trail | {node}):
                    result.append(launch._replace(low=launch.low + through[0] + wire[0],
                                                  high=launch.high + through[1] + wire[1]))
        elif kind in ("DP16KD", "MULT18X18D"):
            clocks = [name for name, _ in design.into_output.get((cell, port), []) if name in CLOCK_PORTS[kind]]
            if not clocks:
                raise SdfError(f"missing arc {cell}/{port}: no clock to output delay in the SDF")
            clock_to_out = design.arc((cell, clocks[0]), (cell, port))
            result = [Launch(cell, kind, clock_to_out[0] + wire[0], clock_to_out[1] + wire[1],
                             routed.clock_name(cell, clocks[0]))]
        else:
            raise BudgetError(f"{pin}: driven through {kind} {cell}/{port}, which has no budget")
        memo[node] = result
        return result

    return walk(sink, frozenset())


class PinPaths:
    """Routed figures of one pin: ball to register for an input, clock to ball for an output and its enable."""

    def __init__(self, pin, direction):
        self.pin = pin
        self.direction = direction
        self.inputs = []
        self.data = []
        self.enable = []
        self.pins_in = []


def pin_paths(routed, trellis, buffers, pin, direction):
    paths = PinPaths(pin, direction)
    pad = routed.pad_of.get(pin)
    if pad is None:
        raise BudgetError(f"no path from {pin}: no I/O cell for this port in the routed netlist")
    buffer = buffers(pin)
    if direction in ("in", "inout"):
        for endpoint in input_paths(routed, trellis, pin, pad, buffer["in"]):
            if endpoint.kind.startswith("pin "):
                paths.pins_in.append(endpoint)
            else:
                paths.inputs.append(endpoint)
        if not paths.inputs:
            raise BudgetError(f"no path from {pin} to a register input")
    if direction in ("out", "inout"):
        for port, group, stage in (("I", paths.data, "out"), ("IOLDO", paths.data, "out"),
                                   ("T", paths.enable, "enable"), ("IOLTO", paths.enable, "enable")):
            if not routed.connected(pad, port):
                continue
            for launch in launches(routed, trellis, buffers, pin, (pad, port)):
                group.append(launch._replace(low=launch.low + buffer[stage][0], high=launch.high + buffer[stage][1]))
        if not paths.data:
            raise BudgetError(f"no path from {pin}: no register drives its output")
        if direction == "inout" and not paths.enable:
            raise BudgetError(f"no path from {pin}: no register drives its output enable")
    return paths


# PLL phases

def pll_phase(routed, cell, port):
    """Phase in ns of the PLL output that clocks cell/port through one DCCA, or None where it is not traced."""
    driver = routed.driver_of(cell, port)
    if driver is None or routed.kind(driver[0]) != "DCCA":
        return None
    source = routed.driver_of(driver[0], "CLKI")
    if source is None or routed.kind(source[0]) != "EHXPLLL":
        return None
    pll = routed.cells[source[0]]
    parameters = pll["parameters"]
    output = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}.get(source[1])
    try:
        number = lambda name: int(parameters[name], 2)  # noqa: E731
        feedback = parameters.get("FEEDBK_PATH", "CLKOP")
        reference = float(pll["attributes"]["FREQUENCY_PIN_CLKI"])
        vco = reference / number("CLKI_DIV") * number("CLKFB_DIV") * number(f"{feedback}_DIV")
        steps = number(f"{output}_CPHASE") - (number(f"{output}_DIV") - 1) + number(f"{output}_FPHASE") / 8.0
    except (KeyError, ValueError, TypeError, ZeroDivisionError):
        return None
    return source[0], steps * 1000.0 / vco


# checks

def clock_label(items):
    names = sorted({(item.clock or "ball").replace("$glbnet$", "") for item in items})
    return "/".join(names) if names else "no launch"


class Report:
    def __init__(self):
        self.failures = []

    def check(self, interface, name, value, limit, margin):
        state = "met" if margin >= 0 else "MISSED"
        print(f"{interface}  {name}  {value:.3f}  {limit:.3f}  {margin:.3f}  {state}")
        if margin < 0:
            self.failures.append(f"{interface}: {name} MISSED by {-margin:.3f} ns")

    def figure(self, interface, name, items):
        if not items:
            raise BudgetError(f"no path for {name}")
        extent = span(items)
        print(f"{interface}  figure  {name}  {extent.low:.3f} ({extent.low_pin}) to {extent.high:.3f} "
              f"({extent.high_pin}) ns")
        return extent

    def fail(self, text):
        print(text)
        self.failures.append(text)


def cell_check(report, interface, paths, wanted, what):
    """Every launch of the given paths is the wanted register kind in the pin's own I/O cell."""
    bad = [f"{pin}: {label} launched by {launch.kind} {launch.cell}, the {wanted} is not in its I/O cell"
           for pin, group, label in paths for launch in group if launch.kind != wanted]
    for text in bad:
        report.fail(text)
    if not bad:
        print(f"{interface}  cells  {what}")


def phase_check(report, routed, interface, name, later, earlier, budget):
    """The PLL settings put the later clock the budgeted time after the earlier one."""
    late = {pll_phase(routed, item.cell, "CLK") for item in later}
    early = {pll_phase(routed, item.cell, "CLK") for item in earlier}
    if None in late or None in early:
        print(f"{interface}  clocks  {name} phase not traced to a PLL, taken as {budget:.3f} ns")
        return
    if len(late) != 1 or len(early) != 1 or next(iter(late))[0] != next(iter(early))[0]:
        report.fail(f"{interface}: {name} clocks come from {len(late | early)} PLL outputs, "
                    f"the budget takes two outputs of one PLL")
        return
    difference = next(iter(late))[1] - next(iter(early))[1]
    if abs(difference - budget) > 0.001:
        report.fail(f"{interface}: {name} clock is {difference:.3f} ns late by the PLL settings, "
                    f"the budget takes {budget:.3f} ns")
    else:
        print(f"{interface}  clocks  {name} clock {difference:.3f} ns late by the PLL settings, as budgeted")


def needs(report, interface, pins, wanted):
    missing = [pin for pin in wanted if pin not in pins]
    for pin in missing:
        report.fail(f"no path from {pin}: not in the pin table, so the {interface} checks cannot be made")
    return not missing


def rgmii(report, routed, paths, buffer_of, pins):
    interface = "RGMII transmit"
    data_pins = [pin for pin in pins if pin != "rgmii_txc"]
    if not needs(report, interface, pins, ["rgmii_txc"]):
        return
    if not data_pins:
        report.fail("no path from rgmii_txd: no RGMII data pin in the pin table")
        return
    buffer = buffer_of("rgmii_txc")["out"]
    if any(buffer_of(pin)["out"] != buffer for pin in data_pins):
        raise BudgetError("the RGMII pins have different I/O types")
    clock = paths["rgmii_txc"].data
    data = [launch for pin in data_pins for launch in paths[pin].data]
    txc = report.figure(interface, f"TXC, {clock_label(clock)} to ball",
                        [("rgmii_txc", launch.low, launch.high) for launch in clock])
    sent = report.figure(interface, f"TXD and TX_CTL, {clock_label(data)} to ball",
                         [(pin, launch.low, launch.high) for pin in data_pins for launch in paths[pin].data])
    cell_check(report, interface, [(pin, paths[pin].data, "output") for pin in pins], "ODDRX1F",
               f"{len(pins)} outputs leave ODDRX1F cells in their own I/O cells")
    phase_check(report, routed, interface, "TXC", clock, data, TXC_PHASE)

    # one bank's buffers track each other, so the assumed mismatch replaces the Trellis spread
    late = (txc.high - buffer[1]) - (sent.low - buffer[0]) + RGMII_BUFFER_MISMATCH + RGMII_PLL_PHASE_ERROR
    early = (sent.high - buffer[1]) - (txc.low - buffer[0]) + RGMII_BUFFER_MISMATCH + RGMII_PLL_PHASE_ERROR
    ball = (TXC_PHASE - early, TXC_PHASE + late)
    phy = (ball[0] - RGMII_BOARD_SKEW, ball[1] + RGMII_BOARD_SKEW)
    half = MEM_PERIOD / 2 - RGMII_DUTY_CYCLE
    report.check(interface, "TskewR at the PHY, earliest clock", phy[0], TSKEWR[0], phy[0] - TSKEWR[0])
    report.check(interface, "TskewR at the PHY, latest clock", phy[1], TSKEWR[1], TSKEWR[1] - phy[1])
    report.check(interface, "TsetupT at our balls", ball[0], TSETUPT_MIN, ball[0] - TSETUPT_MIN)
    report.check(interface, "TholdT at our balls", half - ball[1], THOLDT_MIN, half - ball[1] - THOLDT_MIN)
    report.check(interface, "TsetupR at the PHY", phy[0], TSETUPR_MIN, phy[0] - TSETUPR_MIN)
    report.check(interface, "TholdR at the PHY", half - phy[1], THOLDR_MIN, half - phy[1] - THOLDR_MIN)


def sdram(report, routed, paths, pins):
    interface = "SDRAM"
    groups = collections.OrderedDict((name, []) for name in ("command", "address", "DQ", "DQM"))
    for pin in pins:
        base = pin.split("[")[0]
        if pin in SDRAM_COMMAND:
            groups["command"].append(pin)
        elif base in ("sdram_addr", "sdram_ba"):
            groups["address"].append(pin)
        elif base == "sdram_dq":
            groups["DQ"].append(pin)
        elif base == "sdram_dqm":
            groups["DQM"].append(pin)
        elif pin != "sdram_clk":
            raise BudgetError(f"{pin}: no SDRAM pin group in the budget")
    if not needs(report, interface, pins, ["sdram_clk"]):
        return
    for name, members in groups.items():
        if not members:
            report.fail(f"no path from an SDRAM {name} pin: none in the pin table, so its checks cannot be made")
            return
    dq = groups["DQ"]

    clock = paths["sdram_clk"].data
    clock_range = report.figure(interface, f"sdram_clk, {clock_label(clock)} to ball",
                                [("sdram_clk", launch.low, launch.high) for launch in clock])
    outputs = {}
    for name, members in groups.items():
        launched = [launch for pin in members for launch in paths[pin].data]
        outputs[name] = report.figure(interface, f"{name} out, {clock_label(launched)} to ball",
                                      [(pin, launch.low, launch.high) for pin in members
                                       for launch in paths[pin].data])
    launched = [launch for pin in dq for launch in paths[pin].enable]
    enable = report.figure(interface, f"DQ enable, {clock_label(launched)} to ball",
                           [(pin, launch.low, launch.high) for pin in dq for launch in paths[pin].enable])
    endpoints = [(pin, endpoint) for pin in dq for endpoint in paths[pin].inputs]
    report.figure(interface, f"DQ in, ball to {clock_label([endpoint for _, endpoint in endpoints])} register",
                  [(pin, endpoint.low, endpoint.high) for pin, endpoint in endpoints])

    # commands are taken at the rising sdram_clk edge, half a mem_clk after the launch
    edge = MEM_PERIOD / 2
    valid_from = (CAS_LATENCY - 1) * MEM_PERIOD + edge + clock_range.high + SDRAM_BOARD[1] + SDRAM_TAC \
        + SDRAM_BOARD[1]
    valid_until = CAS_LATENCY * MEM_PERIOD + edge + clock_range.low + SDRAM_BOARD[0] + SDRAM_TOH + SDRAM_BOARD[0]
    capture = CAPTURE_CYCLE * MEM_PERIOD + CAPTURE_PHASE
    print(f"{interface}  figure  read data valid {valid_from:.3f} to {valid_until:.3f} ns, "
          f"captured at {capture:.3f} ns")

    cell_check(report, interface, [("sdram_clk", clock, "output")], "ODDRX1F",
               "sdram_clk leaves an ODDRX1F in its own I/O cell")
    cell_check(report, interface, [(pin, paths[pin].data, "output") for members in groups.values()
                                   for pin in members], "OREG",
               f"{sum(len(members) for members in groups.values())} outputs leave registers in their own I/O cells")
    cell_check(report, interface, [(pin, paths[pin].enable, "output enable") for pin in dq], "TSREG",
               f"{len(dq)} DQ enables leave registers in their own I/O cells")
    phase_check(report, routed, interface, "DQ capture", [endpoint for _, endpoint in endpoints],
                [launch for pin in dq for launch in paths[pin].data], CAPTURE_PHASE)

    for name in groups:
        setup = edge + clock_range.low - outputs[name].high - SDRAM_MISMATCH
        report.check(interface, f"{name} setup", setup, SDRAM_TIS, setup - SDRAM_TIS)
    setup = edge + clock_range.low - enable.high - SDRAM_MISMATCH
    report.check(interface, "first write word, enable setup", setup, SDRAM_TIS, setup - SDRAM_TIS)
    for name in groups:
        hold = MEM_PERIOD + outputs[name].low - edge - clock_range.high - SDRAM_MISMATCH
        report.check(interface, f"{name} hold", hold, SDRAM_TIH, hold - SDRAM_TIH)
    setups = [(capture - valid_from - endpoint.high - SDRAM_MISMATCH, endpoint.setup, pin)
              for pin, endpoint in endpoints]
    holds = [(valid_until + endpoint.low - capture - SDRAM_MISMATCH, endpoint.hold, pin)
             for pin, endpoint in endpoints]
    worst = min(setups, key=lambda item: item[0] - item[1])
    report.check(interface, f"capture setup, {worst[2]}", worst[0], worst[1], worst[0] - worst[1])
    worst = min(holds, key=lambda item: item[0] - item[1])
    report.check(interface, f"capture hold, {worst[2]}", worst[0], worst[1], worst[0] - worst[1])


def mdio(report, paths, pins):
    interface = "MDIO"
    if not needs(report, interface, pins, ["mdc", "mdio"]):
        return
    launched = paths["mdc"].data
    mdc = report.figure(interface, f"MDC, {clock_label(launched)} to ball",
                        [("mdc", launch.low, launch.high) for launch in launched])
    launched = paths["mdio"].data + paths["mdio"].enable
    out = report.figure(interface, f"MDIO data and enable, {clock_label(launched)} to ball",
                        [("mdio", launch.low, launch.high) for launch in launched])
    endpoints = paths["mdio"].inputs
    into = report.figure(interface, "MDIO in, ball to first register with setup",
                         [("mdio", endpoint.low, endpoint.high + endpoint.setup) for endpoint in endpoints])
    hold = max(endpoint.hold for endpoint in endpoints)
    board_skew = MDIO_BOARD[1] - MDIO_BOARD[0]

    report.check(interface, "MDC high and low time", MDC_HALF_PERIOD, MDC_HIGH_LOW_MIN,
                 MDC_HALF_PERIOD - MDC_HIGH_LOW_MIN)
    report.check(interface, "MDC period", 2 * MDC_HALF_PERIOD, MDC_PERIOD_MIN, 2 * MDC_HALF_PERIOD - MDC_PERIOD_MIN)
    setup = MDC_HALF_PERIOD - (out.high - mdc.low) - board_skew
    report.check(interface, "MDIO setup to MDC at the PHY", setup, MDIO_SETUP_MIN, setup - MDIO_SETUP_MIN)
    held = MDC_HALF_PERIOD - (mdc.high - out.low) - board_skew
    report.check(interface, "MDIO hold from MDC at the PHY", held, MDIO_HOLD_MIN, held - MDIO_HOLD_MIN)
    # the first synchronizer stage samples MDIO_SAMPLE_LEAD before the register that raises MDC
    allowed = 2 * MDC_HALF_PERIOD - MDIO_SAMPLE_LEAD - into.high - mdc.high - 2 * MDIO_BOARD[1]
    report.check(interface, "PHY output delay, read", allowed, PHY_OUTPUT_DELAY_MAX, allowed - PHY_OUTPUT_DELAY_MAX)
    kept = MDIO_SAMPLE_LEAD + mdc.low + into.low + 2 * MDIO_BOARD[0] - hold
    report.check(interface, "PHY output hold, read", kept, PHY_OUTPUT_HOLD_MIN, kept - PHY_OUTPUT_HOLD_MIN)


def spi(report, paths, pins):
    interface = "SPI"
    if not needs(report, interface, pins, ["spi_sck", "spi_mosi", "spi_cs_n", "spi_miso"]):
        return
    inputs = {}
    for pin in ("spi_sck", "spi_mosi", "spi_cs_n"):
        inputs[pin] = report.figure(interface, f"d_in {pin}, ball to first register with setup",
                                    [(pin, endpoint.low, endpoint.high + endpoint.setup)
                                     for endpoint in paths[pin].inputs])
    launched = paths["spi_miso"].data
    miso = report.figure(interface, f"t_co spi_miso, {clock_label(launched)} to ball",
                         [("spi_miso", launch.low, launch.high) for launch in launched])
    registered = [launch for launch in paths["spi_miso"].enable if not launch.kind.startswith("pin ")]
    if registered:
        report.figure(interface, f"spi_miso enable, {clock_label(registered)} to ball",
                      [("spi_miso", launch.low, launch.high) for launch in registered])
    released = [launch for launch in paths["spi_miso"].enable if launch.kind.startswith("pin ")]
    if released:
        report.figure(interface, "spi_miso enable, ball to ball",
                      [(launch.kind[4:], launch.low, launch.high) for launch in released])

    bad = []
    for pin in ("spi_sck", "spi_mosi"):
        bad += [f"{pin}: first register is {endpoint.kind} {endpoint.cell}, not in its I/O cell"
                for endpoint in paths[pin].inputs if endpoint.kind != "I/O register"]
        bad += [f"{pin}: drives {endpoint.kind} as well, so its register is not alone in its I/O cell"
                for endpoint in paths[pin].pins_in]
    for text in bad:
        report.fail(text)
    if not bad:
        print(f"{interface}  cells  spi_sck and spi_mosi taken by the register in their own I/O cells")

    low = SPI_BOARD + inputs["spi_sck"].high + 3 * CTRL_PERIOD + miso.high + SPI_BOARD + HOST_MISO_SETUP
    report.check(interface, "SCK low time", low, SCK_LOW_MIN, SCK_LOW_MIN - low)
    half = 1000.0 / SCK_FASTEST_MHZ / 2
    report.check(interface, f"SCK low time, {SCK_FASTEST_MHZ:g} MHz", low, half, half - low)
    high = 2 * CTRL_PERIOD + max(inputs["spi_sck"].high, inputs["spi_mosi"].high)
    report.check(interface, "SCK high time", high, SCK_HIGH_MIN, SCK_HIGH_MIN - high)
    apart = inputs["spi_cs_n"].high - inputs["spi_sck"].low + CTRL_PERIOD
    report.check(interface, "spi_cs_n against SCK", apart, CS_TO_SCK_MIN, CS_TO_SCK_MIN - apart)


def slow_pins(report, paths, pins):
    interface = "Slow pins"
    worst = []
    for pin in pins:
        reached = paths[pin].inputs + paths[pin].pins_in
        if reached:
            extent = report.figure(interface, f"{pin}, ball to first register",
                                   [(pin, endpoint.low, endpoint.high) for endpoint in reached])
            worst.append((f"{pin} in", extent.high))
        launched = paths[pin].data + paths[pin].enable
        if launched:
            extent = report.figure(interface, f"{pin}, {clock_label(launched)} to ball",
                                   [(pin, launch.low, launch.high) for launch in launched])
            worst.append((f"{pin} out", extent.high))
    for name, value in worst:
        report.check(interface, name, value, SLOW_PIN_BOUND, SLOW_PIN_BOUND - value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("netlist", help="routed JSON written by nextpnr-ecp5 --write")
    parser.add_argument("--timing", default="/usr/local/share/trellis/database/ECP5/timing/speed_8",
                        help="Trellis timing folder of the speed grade")
    parser.add_argument("--table", default=os.path.join(REPOSITORY, "constraints", "pins.csv"),
                        help="pin table (default constraints/pins.csv)")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.sdf, args.netlist):
            if not os.path.exists(path):
                raise BudgetError(f"{path}: not found")
        trellis = Trellis(args.timing)
        rows = read_table(args.table)
        io_type = {row["port"]: row["io_type"] for row in rows}
        buffers = {kind: trellis.buffers(kind) for kind in sorted(set(io_type.values()))}
        design = read_sdf(args.sdf)
        try:
            netlist = read_netlist(args.netlist, design)
        except SdfError as error:
            raise BudgetError(f"the netlist does not belong to the SDF: {error}")
        routed = Routed(design, netlist)
        arcs = check_placement(routed)
    except (BudgetError, SdfError, OSError, ValueError, KeyError) as error:
        print(f"io_budget: {error}")
        print("FAIL io budget")
        return 1

    print(f"io_budget: {arcs} routed arcs match the placement of the netlist")
    for kind, figures in buffers.items():
        print(f"io_budget: {kind} output buffer {figures['out'][0]:.3f} to {figures['out'][1]:.3f} ns, enable "
              f"{figures['enable'][0]:.3f} to {figures['enable'][1]:.3f} ns, input buffer "
              f"{figures['in'][0]:.3f} to {figures['in'][1]:.3f} ns (Trellis)")

    members = collections.OrderedDict((name, []) for name in INTERFACES)
    for row in rows:
        members[interface_of(row["port"])].append(row)

    for name, rows in members.items():
        print(name)
        if not rows:
            report.fail(f"{name}: no pin of the table")
            continue
        paths = {}
        for row in rows:
            pin = row["port"]
            try:
                paths[pin] = pin_paths(routed, trellis, lambda pin: buffers[io_type[pin]], pin, row["direction"])
            except (BudgetError, SdfError, KeyError) as error:
                text = str(error)
                report.fail(text if text.startswith(("no path", "missing arc", f"{pin}:")) else f"{pin}: {text}")
        if len(paths) < len(rows):
            print(f"{name}  checks not made, a path of the interface is missing")
            continue
        pins = [row["port"] for row in rows]
        try:
            if name == "RGMII transmit":
                rgmii(report, routed, paths, lambda pin: buffers[io_type[pin]], pins)
            elif name == "SDRAM":
                sdram(report, routed, paths, pins)
            elif name == "MDIO":
                mdio(report, paths, pins)
            elif name == "SPI":
                spi(report, paths, pins)
            else:
                slow_pins(report, paths, pins)
        except (BudgetError, SdfError, KeyError, ValueError) as error:
            report.fail(f"{name}: {error}")

    if report.failures:
        print(f"io_budget: {len(report.failures)} failure(s), the first: {report.failures[0]}")
        print("FAIL io budget")
        return 1
    print("PASS io budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
