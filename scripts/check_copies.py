#!/usr/bin/env python3
"""Register copies that each unit keeps for itself must survive synthesis.

Every group below lists nets that hold copies of one signal, one register per
unit, so that each copy can be placed beside its unit. Synthesis merges equal
registers unless they are kept, and a merged copy crosses the die again. The
check reads the synthesized netlist and fails when two members of a group
share a bit, when a bit is a constant or not a flip-flop output, or when a net
is missing.

The reset copies must also assert without their clock, because dsp_clk,
track_clk and mem_clk stop on a PLL loss. Each of their flip-flops must be
set asynchronously (SRMODE ASYNC, REGSET SET) by the reset it copies.
"""
import json
import sys

GROUPS = {
    "dsp reset copies": ["port_reader_rst", "timeline_rst", "correction_rst", "fft_rst", "comb_rst",
                         "alloc_rst"],
    "mem reset copies": ["history_mem_rst", "mac_mem_rst", "mdio_mem_rst"],
    "track hold copies": ["scheduler_hold", "estimator_hold", "aligner_hold"],
    "timeline sample copies": ["halves[0].correction.sample_before", "halves[1].correction.sample_before"],
}

# register: the reset net that must set it
ASYNC_SET = {name: "dsp_rst" for name in GROUPS["dsp reset copies"]}
ASYNC_SET.update({name: "mem_rst" for name in GROUPS["mem reset copies"]})
ASYNC_SET.update({name: "track_rst" for name in GROUPS["track hold copies"] + ["history_link_rst"]})


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_copies.py <synthesized netlist json>")
    try:
        with open(sys.argv[1]) as handle:
            netlist = json.load(handle)
        module = netlist["modules"]["receiver_top"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_copies: ERROR cannot read the netlist: {error}")
        print("FAIL copies: the check could not run")
        return 1

    driver = {}
    cells = module.get("cells", {})
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = (name, cell["type"])

    errors = []
    registers = 0
    for group, members in GROUPS.items():
        owner = {}
        for member in members:
            if member not in netnames:
                errors.append(f"{group}: net {member} is not in the netlist")
                continue
            for index, bit in enumerate(netnames[member]["bits"]):
                label = f"{member}[{index}]"
                if isinstance(bit, str):
                    errors.append(f"{group}: {label} is the constant {bit}")
                elif bit in owner:
                    errors.append(f"{group}: {label} is the same register as {owner[bit]}")
                elif driver.get(bit, (None, None))[1] != "TRELLIS_FF":
                    errors.append(f"{group}: {label} is not driven by a flip-flop ({driver.get(bit)})")
                else:
                    owner[bit] = label
                    registers += 1
    set_registers = 0
    for member, reset in ASYNC_SET.items():
        if member not in netnames or reset not in netnames:
            errors.append(f"asynchronous set: net {member if member not in netnames else reset} is not in the netlist")
            continue
        reset_bit = netnames[reset]["bits"][0]
        for index, bit in enumerate(netnames[member]["bits"]):
            name, kind = driver.get(bit, (None, None))
            if kind != "TRELLIS_FF":
                continue
            parameters = cells[name]["parameters"]
            lsr = cells[name]["connections"].get("LSR", [None])[0]
            if parameters.get("SRMODE") != "ASYNC" or parameters.get("REGSET") != "SET" or lsr != reset_bit:
                errors.append(f"asynchronous set: {member}[{index}] is not set asynchronously by {reset} "
                              f"(SRMODE {parameters.get('SRMODE')}, REGSET {parameters.get('REGSET')})")
            else:
                set_registers += 1
    for error in errors:
        print(f"check_copies: ERROR {error}")
    if errors:
        print(f"FAIL copies: {len(errors)} copies merged, constant, not registered, missing or clocked into reset")
        return 1
    print(f"PASS copies: {len(GROUPS)} groups, {registers} copy bits each on a register of its own, "
          f"{set_registers} reset copies set asynchronously by their reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
