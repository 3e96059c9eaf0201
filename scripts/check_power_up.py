#!/usr/bin/env python3
"""Power-up state of the reset synchronizers, from the synthesized and routed netlists.

An ECP5 slice flip-flop leaves configuration at its REGSET value, so every
flip-flop of a reset_sync chain must be a TRELLIS_FF with REGSET SET. We find
the chains by the net that reset_sync.v declares, follow them into the routed
netlists by cell name and, where a textual configuration is given, into the
REGSET bit of the slice that holds each flip-flop.
"""
import argparse
import json
import re
import sys

PRIMITIVE = "rtl/common/reset_sync.v"
REQUIRED = ["ctrl_reset"] + [f"capture[{port}].port_reset" for port in range(4)]


class CheckError(Exception):
    pass


def from_primitive(source):
    # copies of the tree synthesized elsewhere carry a longer path
    return any(entry.split(":")[0].endswith(PRIMITIVE) for entry in source.split("|"))


def top_module(path):
    with open(path) as handle:
        try:
            netlist = json.load(handle)
        except ValueError as error:
            raise CheckError(f"{path}: not a JSON netlist ({error})")
    modules = netlist.get("modules", {})
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one flattened top module, found {len(tops)}")
    return tops[0]


def synchronizers(module):
    """Flip-flop cell names of each reset_sync instance."""
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name

    # flip-flops of reset_sync.v, linked from Q to the next DI
    flops = {name for name, cell in cells.items()
             if cell["type"] == "TRELLIS_FF" and from_primitive(cell.get("attributes", {}).get("src", ""))}
    following = {}
    for name in flops:
        data = cells[name]["connections"].get("DI", [None])[0]
        if data in drivers and drivers[data] in flops:
            following.setdefault(drivers[data], set()).add(name)
            following.setdefault(name, set()).add(drivers[data])

    # each named chain bit ties its flip-flop to its instance, or to several
    # where synthesis has merged identical synchronizers
    chains = {}
    owner = {}
    for name, net in module["netnames"].items():
        attributes = net.get("attributes", {})
        path = attributes.get("hdlname", "").split(" ")
        if not from_primitive(attributes.get("src", "")) or path[-1] != "chain" or len(path) < 2:
            continue
        instance = ".".join(path[:-1])
        chains[instance] = (net, attributes)
        for bit in net["bits"]:
            if drivers.get(bit) in flops:
                owner.setdefault(drivers[bit], set()).add(instance)

    found = {}
    for instance, (net, attributes) in chains.items():
        entry = {"width": len(net["bits"]), "init": attributes.get("init"), "flops": set(), "missing": []}
        found[instance] = entry

        # yosys may leave the name of the last stage on a dangling copy of its
        # output, so the chain is taken from the flip-flops that the named bits
        # reach through their DI and Q connections, up to another instance
        stack = []
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                entry["missing"].append(f"chain[{index}] is a constant {bit}")
            elif drivers.get(bit) in flops:
                stack.append(drivers[bit])
        while stack:
            flop = stack.pop()
            if flop not in entry["flops"] and instance in owner.get(flop, {instance}):
                entry["flops"].add(flop)
                stack += following.get(flop, ())
        if len(entry["flops"]) != entry["width"]:
            entry["missing"].append(f"{len(entry['flops'])} flip-flops in the netlist for a chain of {entry['width']}")
    return found


def init_problem(init, width):
    # yosys writes an init attribute as a binary string, most significant bit first
    if init is None:
        return None
    text = str(init)
    if not re.fullmatch(r"[01xz]+", text) or len(text) < width:
        return f"unreadable init attribute {text}"
    if set(text[-width:]) != {"1"}:
        return f"init attribute {text[-width:]} is not all asserted"
    return None


def flop_problem(cell, name):
    if cell is None:
        return f"flip-flop {name} is missing"
    if cell["type"] != "TRELLIS_FF":
        return f"{name} is a {cell['type']}, not a TRELLIS_FF"
    regset = cell.get("parameters", {}).get("REGSET")
    if regset != "SET":
        return f"{name} has REGSET {regset}, so it leaves configuration deasserted"
    return None


def read_config(path):
    """Enum settings of every tile of a nextpnr --textcfg file, by tile location."""
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(".tile "):
                location = line.split()[1].split(":")[0]
                current = tiles.setdefault(location, {})
            elif line.startswith("enum: ") and current is not None:
                _, key, value = line.split()
                current[key] = value
    if not tiles:
        raise CheckError(f"{path}: no tile in the configuration")
    return tiles


def config_problem(tiles, cell, name):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(SLICE[A-D])\.FF([01])", bel)
    if not match:
        return f"{name} is placed at '{bel}', not in a slice flip-flop"
    column, row, slice_name, register = match.groups()
    key = f"{slice_name}.REG{register}.REGSET"
    value = tiles.get(f"R{row}C{column}", {}).get(key)
    if value != "SET":
        return f"{name}: tile R{row}C{column} sets {key} to {value}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized", help="yosys JSON netlist of the whole design")
    parser.add_argument("--routed", action="append", default=[], help="nextpnr --write netlist (repeatable)")
    parser.add_argument("--config", action="append", default=[],
                        help="nextpnr --textcfg file, in the order of --routed")
    parser.add_argument("--require", action="append", help="reset_sync instance that must be present "
                        "(default ctrl_reset and capture[0..3].port_reset)")
    args = parser.parse_args()
    if len(args.config) > len(args.routed):
        parser.error("each --config needs the --routed netlist it was written with")

    try:
        module = top_module(args.synthesized)
        found = synchronizers(module)
        routed = [(path, top_module(path)) for path in args.routed]
        configs = [(path, read_config(path)) for path in args.config]
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_power_up: ERROR {error}")
        print("FAIL power-up: the check could not run")
        sys.exit(1)

    errors = [f"no reset_sync instance {instance} in {args.synthesized}"
              for instance in args.require or REQUIRED if instance not in found]
    flops = 0
    for instance in sorted(found):
        entry = found[instance]
        problems = [f"{args.synthesized}: {missing}" for missing in entry["missing"]]
        problem = init_problem(entry["init"], entry["width"])
        if problem:
            problems.append(f"{args.synthesized}: {problem}")
        for name in sorted(entry["flops"]):
            flops += 1
            problem = flop_problem(module["cells"][name], name)
            if problem:
                problems.append(f"{args.synthesized}: {problem}")
            for number, (path, netlist) in enumerate(routed):
                cell = netlist["cells"].get(name)
                problem = flop_problem(cell, name)
                if problem:
                    problems.append(f"{path}: {problem}")
                    continue
                entry.setdefault("gsr", set()).add(cell.get("parameters", {}).get("GSR", "unset"))
                if number < len(configs):
                    problem = config_problem(configs[number][1], cell, name)
                    if problem:
                        problems.append(f"{configs[number][0]}: {problem}")
        state = "asserted" if not problems else "NOT asserted"
        gsr = "/".join(sorted(entry.get("gsr", []))) or "not routed"
        print(f"check_power_up: {instance}: {len(entry['flops'])} flip-flops, power-up {state} (GSR {gsr})")
        errors += [f"{instance}: {problem}" for problem in problems]

    for error in errors:
        print(f"check_power_up: ERROR {error}")
    stages = f"synthesized netlist, {len(routed)} routed netlists and {len(configs)} configurations"
    if errors:
        print(f"FAIL power-up: {len(errors)} errors in {len(found)} reset synchronizers ({stages})")
        sys.exit(1)
    print(f"PASS power-up: {flops} flip-flops of {len(found)} reset synchronizers leave configuration "
          f"asserted ({stages})")


if __name__ == "__main__":
    main()
