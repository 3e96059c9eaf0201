"""SDF and routed netlist of nextpnr-ecp5, read into one timing graph."""
import collections
import json
import re

# clock ports of each cell type that nextpnr-ecp5 writes
CLOCK_PORTS = {
    "top": set(),
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "TRELLIS_RAMW": set(),
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
    "TRELLIS_IO": set(),
    "DCCA": set(),
    "EHXPLLL": set(),
}
IO_LOGIC = {"IOLOGIC", "SIOLOGIC"}
LOGIC_CELLS = {"TRELLIS_COMB", "TRELLIS_RAMW"}
PIN_CELLS = {"TRELLIS_IO"}

TIMESCALES = {"ps": 0.001, "ns": 1.0, "us": 1000.0}


class SdfError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text, number):
    # nextpnr leaves a '/' inside a cell name unescaped, so the port follows the last one
    cell, divider, port = text.rpartition("/")
    if not divider or not cell or not port or cell.endswith("\\"):
        raise SdfError(f"line {number}: cannot split pin name {text}")
    return unescape(cell), unescape(port)


def triple(text, scale, number):
    # nextpnr writes some routing triples with min above max, so users take
    # the least and the greatest of all six values of an arc, never a position
    values = text.split(":")
    if len(values) not in (1, 3) or any(value == "" for value in values):
        raise SdfError(f"line {number}: delay value ({text}) is not a single value or a min:typ:max triple")
    return [float(value) * scale for value in values]


TRIPLE = r"\(([-0-9.:]*)\)"
NAME = r"((?:\\.|[^\s()\\])+)"
LINE_FORMS = [
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE) "[^"]*"\)')),
    ("divider", re.compile(r"\(DIVIDER ([/.])\)")),
    ("timescale", re.compile(r"\(TIMESCALE (1|10|100) ?(ps|ns|us)\)")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]+)"\)')),
    ("instance", re.compile(r"\(INSTANCE ?" + NAME + r"?\)")),
    ("interconnect", re.compile(r"\(INTERCONNECT " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)")),
    ("iopath", re.compile(r"\(IOPATH " + NAME + " " + NAME + " " + TRIPLE + " " + TRIPLE + r"\)")),
    ("setuphold", re.compile(r"\(SETUPHOLD \((posedge|negedge) " + NAME + r"\) \((posedge|negedge) " + NAME + r"\) "
                             + TRIPLE + " " + TRIPLE + r"\)")),
    ("close", re.compile(r"\)")),
]


class Design:
    def __init__(self):
        self.cell_type = {}
        self.interconnect = {}            # sink pin -> (driver pin, min delay)
        self.fanout = collections.defaultdict(list)
        self.iopath = collections.defaultdict(list)   # (cell, input) -> [(output, min delay)]
        self.into_output = collections.defaultdict(list)
        self.checks = collections.defaultdict(dict)   # (cell, data port) -> {(clock port, edge): hold}
        self.setups = collections.defaultdict(dict)   # (cell, data port) -> {(clock port, edge): setup}
        self.clock_edges = collections.defaultdict(set)
        self.slowest = {}                 # (from pin, to pin) -> max delay, for the crossing check
        self.spread = {}                  # (from pin, to pin) -> (least, greatest) of all six figures

    def arc(self, source, sink):
        """Least and greatest delay from pin to pin, over one wire or through one cell."""
        if (source, sink) not in self.spread:
            raise SdfError(f"missing arc {source[0]}/{source[1]} -> {sink[0]}/{sink[1]}")
        return self.spread[(source, sink)]


def read_sdf(path):
    design = Design()
    scale = None
    depth = 0
    cell = None
    celltype = None
    seen_end = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if seen_end:
                raise SdfError(f"line {number}: text after the end of the DELAYFILE")
            for kind, pattern in LINE_FORMS:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                if not raw.endswith("\n"):
                    raise SdfError(f"line {number}: file ends inside a line (truncated): {line[:120]}")
                raise SdfError(f"line {number}: unparsed line: {line[:120]}")

            if kind == "open":
                depth += 1
                if match.group(1) == "DELAYFILE" and depth != 1:
                    raise SdfError(f"line {number}: DELAYFILE inside another block")
                if match.group(1) == "CELL":
                    cell, celltype = None, None
            elif kind == "close":
                depth -= 1
                if depth == 0:
                    seen_end = True
                if depth < 0:
                    raise SdfError(f"line {number}: unbalanced parenthesis")
            elif kind == "header":
                continue
            elif kind == "divider":
                if match.group(1) != "/":
                    raise SdfError(f"line {number}: divider {match.group(1)} is not supported")
            elif kind == "timescale":
                scale = int(match.group(1)) * TIMESCALES[match.group(2)]
            elif kind == "celltype":
                celltype = match.group(1)
                if celltype not in CLOCK_PORTS:
                    raise SdfError(f"line {number}: unknown cell type {celltype}")
            elif kind == "instance":
                if celltype is None:
                    raise SdfError(f"line {number}: INSTANCE before CELLTYPE")
                cell = unescape(match.group(1) or "")
                if cell in design.cell_type:
                    raise SdfError(f"line {number}: cell {cell} appears twice")
                design.cell_type[cell] = celltype
            else:
                if scale is None:
                    raise SdfError(f"line {number}: delay before TIMESCALE")
                if kind in ("iopath", "setuphold") and (cell is None or celltype == "top"):
                    raise SdfError(f"line {number}: {kind.upper()} outside a cell instance")
                if kind == "interconnect":
                    source, sink = split_pin(match.group(1), number), split_pin(match.group(2), number)
                    rise, fall = triple(match.group(3), scale, number), triple(match.group(4), scale, number)
                    delay = min(rise + fall)
                    if sink in design.interconnect:
                        raise SdfError(f"line {number}: pin {sink[0]}/{sink[1]} has two drivers")
                    design.interconnect[sink] = (source, delay)
                    design.fanout[source].append((sink, delay))
                    design.slowest[(source, sink)] = max(rise + fall)
                    design.spread[(source, sink)] = (min(rise + fall), max(rise + fall))
                elif kind == "iopath":
                    source, sink = unescape(match.group(1)), unescape(match.group(2))
                    rise, fall = triple(match.group(3), scale, number), triple(match.group(4), scale, number)
                    delay = min(rise + fall)
                    design.iopath[(cell, source)].append((sink, delay))
                    design.into_output[(cell, sink)].append((source, delay))
                    arc = ((cell, source), (cell, sink))
                    design.slowest[arc] = max([design.slowest.get(arc, 0.0)] + rise + fall)
                    design.spread[arc] = (min(rise + fall), max(rise + fall))
                else:
                    data, edge, clock = unescape(match.group(2)), match.group(3), unescape(match.group(4))
                    setup = max(triple(match.group(5), scale, number))
                    hold = max(triple(match.group(6), scale, number))
                    if clock not in CLOCK_PORTS[celltype]:
                        raise SdfError(f"line {number}: {celltype} {cell} is checked against {clock}, "
                                       f"which is not a known clock port")
                    # one check per data edge, and both carry the same figures
                    previous = design.checks[(cell, data)].get((clock, edge), hold)
                    design.checks[(cell, data)][(clock, edge)] = max(previous, hold)
                    previous = design.setups[(cell, data)].get((clock, edge), setup)
                    design.setups[(cell, data)][(clock, edge)] = max(previous, setup)
                    design.clock_edges[(cell, clock)].add(edge)
    if not design.cell_type and depth == 0:
        raise SdfError("empty SDF")
    if depth != 0 or not seen_end:
        raise SdfError("file ends inside an open block (truncated)")
    if scale is None:
        raise SdfError("no TIMESCALE")
    if not design.checks:
        raise SdfError("no SETUPHOLD check in the file")
    return design


def topological_order(design, starts):
    """Pins reachable from starts, in data-flow order."""
    successors = {}
    indegree = collections.Counter()
    stack = list(starts)
    seen = set(stack)
    while stack:
        pin = stack.pop()
        nexts = [sink for sink, _ in design.fanout.get(pin, [])]
        cell, port = pin
        if port not in CLOCK_PORTS[design.cell_type[cell]]:
            nexts += [(cell, output) for output, _ in design.iopath.get(pin, [])]
        successors[pin] = nexts
        for following in nexts:
            indegree[following] += 1
            if following not in seen:
                seen.add(following)
                stack.append(following)
    ready = [pin for pin in seen if indegree[pin] == 0]
    order = []
    while ready:
        pin = ready.pop()
        order.append(pin)
        for following in successors[pin]:
            indegree[following] -= 1
            if indegree[following] == 0:
                ready.append(following)
    if len(order) != len(seen):
        stuck = sorted(pin for pin in seen if indegree[pin] > 0)[0]
        raise SdfError(f"combinational loop through {stuck[0]}/{stuck[1]}")
    return order


Netlist = collections.namedtuple("Netlist", "names cells pads")


def read_netlist(path, design):
    """Net names of driver pins, the netlist cells and the top-level pin of each pad cell, checked against the SDF."""
    with open(path) as handle:
        netlist = json.load(handle)
    modules = list(netlist.get("modules", {}).values())
    if len(modules) != 1:
        raise SdfError(f"{path}: expected one module, found {len(modules)}")
    module = modules[0]
    bit_name = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if bit not in bit_name or len(name) < len(bit_name[bit]):
                bit_name[bit] = name
    port_bit = {}
    for name, port in module.get("ports", {}).items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            if len(bits) == 1:
                port_bit[bit] = name
            else:
                position = len(bits) - 1 - index if port.get("upto") else index
                port_bit[bit] = f"{name}[{port.get('offset', 0) + position}]"
    names = {}
    pads = {}
    netlist_cells = module.get("cells", {})
    for name, cell in netlist_cells.items():
        if name not in design.cell_type:
            raise SdfError(f"{path}: cell {name} ({cell['type']}) is not in the SDF")
        if cell["type"] != design.cell_type[name]:
            raise SdfError(f"{path}: cell {name} is {cell['type']} in the netlist, "
                           f"{design.cell_type[name]} in the SDF")
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output" and bits and bits[0] in bit_name:
                names[(name, port)] = bit_name[bits[0]]
        if cell["type"] in PIN_CELLS:
            bits = cell["connections"].get("B", [])
            pads[name] = port_bit.get(bits[0]) if bits else None
    missing = [cell for cell, kind in design.cell_type.items() if kind != "top" and cell not in netlist_cells]
    if missing:
        raise SdfError(f"{path}: SDF cell {missing[0]} is not in the netlist ({len(missing)} in all)")
    return Netlist(names, netlist_cells, pads)
