#!/usr/bin/env python3
"""Turn the clock-gate cells of a flat Yosys JSON netlist into flip-flop enables."""

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
ONE = format(1, "032b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"][args.top]
    cells = module["cells"]

    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    # Gates by their output bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] == GATE_CELL:
            gates[cell["connections"]["GCLK"][0]] = name

    # Every gate drives clock pins only, so each is replaced by an OR of its
    # enable and test enable on the enable pin of the flops that it clocked.
    enables = {}
    for gclk, name in gates.items():
        connections = cells[name]["connections"]
        if connections["CLK"][0] in gates:
            sys.exit(f"ungate: {name} takes a gated clock")
        enable = next_bit
        next_bit += 1
        cells[name + ".enable"] = {
            "hide_name": 0,
            "type": "$or",
            "parameters": {"A_SIGNED": "0", "A_WIDTH": ONE, "B_SIGNED": "0", "B_WIDTH": ONE, "Y_WIDTH": ONE},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [enable]},
        }
        enables[gclk] = (connections["CLK"], enable)

    moved = 0
    for name, cell in list(cells.items()):
        connections = cell["connections"]
        for port, bits in connections.items():
            if port == "CLK" or cell["type"] == GATE_CELL:
                continue
            if cell.get("port_directions", {}).get(port) == "input" and any(bit in enables for bit in bits):
                sys.exit(f"ungate: {name} reads a gated clock on {port}")
        if "CLK" not in connections or connections["CLK"][0] not in enables:
            continue
        if cell["type"] not in WITH_ENABLE:
            sys.exit(f"ungate: {name} is a {cell['type']} on a gated clock")
        clock, enable = enables[connections["CLK"][0]]
        cell["type"] = WITH_ENABLE[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = ONE
        cell["port_directions"]["EN"] = "input"
        connections["CLK"] = clock
        connections["EN"] = [enable]
        moved += 1

    for name in gates.values():
        del cells[name]

    # A gated clock that still reaches a port or a net name is left undriven.
    for net in module["netnames"].values():
        net["bits"] = ["x" if bit in enables else bit for bit in net["bits"]]
    for port in module["ports"].values():
        if any(bit in enables for bit in port["bits"]):
            sys.exit("ungate: a gated clock leaves the module")

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"ungate: {len(gates)} clock gates, {moved} flip-flops now take their enables")


if __name__ == "__main__":
    main()
