#!/usr/bin/env python3
"""Copy of a routed SDF with the wires at one pin's buffer lengthened or removed."""
import argparse
import json
import re
import sys

INTERCONNECT = re.compile(r"(\s*\(INTERCONNECT )((?:\\.|[^\s()\\])+) ((?:\\.|[^\s()\\])+)( .*)")
TRIPLE = re.compile(r"\(([-0-9.:]+)\)")
TIMESCALE = re.compile(r"\(TIMESCALE (1|10|100) ?(ps|ns)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def pad_cell(netlist_path, pin):
    module = list(json.load(open(netlist_path))["modules"].values())[0]
    match = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", pin)
    port = module["ports"][match.group(1)]
    index = int(match.group(2) or 0) - port.get("offset", 0)
    if port.get("upto"):
        index = len(port["bits"]) - 1 - index
    bit = port["bits"][index]
    cells = [name for name, cell in module["cells"].items()
             if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == [bit]]
    if len(cells) != 1:
        sys.exit(f"plant_arc: {len(cells)} pad cells for {pin}")
    return cells[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("netlist")
    parser.add_argument("pin", help="top-level port, for example sdram_dq[5]")
    parser.add_argument("buffer_pin", choices=("O", "I"),
                        help="O for the wires leaving the input buffer, I for the wire into the output buffer")
    parser.add_argument("action", choices=("add", "remove"))
    parser.add_argument("output")
    parser.add_argument("--ns", type=float, default=0.0)
    args = parser.parse_args()

    cell = pad_cell(args.netlist, args.pin)
    scale = None
    changed = []
    lines = []
    for line in open(args.sdf):
        found = TIMESCALE.search(line)
        if found:
            scale = int(found.group(1)) * (0.001 if found.group(2) == "ps" else 1.0)
        match = INTERCONNECT.fullmatch(line.rstrip("\n"))
        if match:
            source, sink = unescape(match.group(2)), unescape(match.group(3))
            end = source if args.buffer_pin == "O" else sink
            if end == f"{cell}/{args.buffer_pin}":
                changed.append(f"{source} -> {sink}")
                if args.action == "remove":
                    continue
                if scale is None:
                    sys.exit(f"plant_arc: INTERCONNECT before TIMESCALE in {args.sdf}")
                step = args.ns / scale

                def lengthen(triple):
                    return "(" + ":".join(f"{float(value) + step:g}" for value in triple.group(1).split(":")) + ")"
                line = match.group(1) + match.group(2) + " " + match.group(3) + TRIPLE.sub(lengthen, match.group(4)) + "\n"
        lines.append(line)
    if not changed:
        sys.exit(f"plant_arc: no wire at {cell}/{args.buffer_pin} in {args.sdf}")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    for arc in changed:
        print(arc)


if __name__ == "__main__":
    main()
