#!/usr/bin/env python3
"""Cut every flip-flop of two flat Yosys JSON netlists into an input (its
current state) and an output (its next state), paired by the flip-flop's
name, so that a miter of the two checks one induction step: from the same
state and inputs, both sides give the same outputs and the same next state.

Both netlists must hold plain $dff cells only (async2sync and dffunmap
first). A gate-side name can be mapped to another gold-side flip-flop
(--map FROM=TO replaces FROM with TO in the gate name). Every gate
flip-flop must find a partner. A gold flip-flop without one (a lemma's copy,
or the flip-flop that a mapped name replaced) keeps a free current state,
which the gate side also gets as an unused input, and its next state is not
compared."""

import argparse
import json
import sys


def flops(module, path):
    found = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$dff":
            found[name] = cell
        elif "ff" in kind.lower() or kind.startswith("$_DFF") or kind.startswith("$_SDFF"):
            sys.exit(f"cut_state: {path}: {name} is a {kind}, only $dff is cut")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", action="append", default=[])
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("gold_out")
    parser.add_argument("gate_out")
    args = parser.parse_args()

    designs = []
    for path in (args.gold, args.gate):
        with open(path) as handle:
            designs.append(json.load(handle))
    gold, gate = (design["modules"][args.top] for design in designs)
    gold_flops, gate_flops = flops(gold, args.gold), flops(gate, args.gate)

    maps = [item.split("=", 1) for item in args.map]
    pairs = []
    for name in sorted(gate_flops):
        partner = name
        for old, new in maps:
            if old in partner:
                partner = partner.replace(old, new)
        if partner not in gold_flops:
            sys.exit(f"cut_state: gate flip-flop {name} has no gold partner {partner}")
        pairs.append((partner, name))
    for old, new in maps:
        if not any(old in name for _, name in pairs):
            sys.exit(f"cut_state: --map {old}={new} matched no flip-flop")

    next_bit = 1 + max(bit for net in gate["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def port(module, name, direction, bits):
        if name in module["ports"]:
            sys.exit(f"cut_state: port {name} exists already")
        module["ports"][name] = {"direction": direction, "bits": bits}
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    for index, (gold_name, gate_name) in enumerate(pairs):
        for module, name in ((gold, gold_name), (gate, gate_name)):
            cell = module["cells"].pop(name)
            port(module, f"state_{index}", "input", cell["connections"]["Q"])
            port(module, f"next_{index}", "output", cell["connections"]["D"])
        if len(gold["ports"][f"state_{index}"]["bits"]) != len(gate["ports"][f"state_{index}"]["bits"]):
            sys.exit(f"cut_state: {gold_name} and {gate_name} differ in width")

    paired = {gold_name for gold_name, _ in pairs}
    unpaired = sorted(set(gold_flops) - paired)
    for index, name in enumerate(unpaired):
        cell = gold["cells"].pop(name)
        bits = cell["connections"]["Q"]
        port(gold, f"free_{index}", "input", bits)
        port(gate, f"free_{index}", "input", list(range(next_bit, next_bit + len(bits))))
        next_bit += len(bits)

    for design, path in zip(designs, (args.gold_out, args.gate_out)):
        with open(path, "w") as handle:
            json.dump(design, handle)
    mapped = sum(1 for gold_name, gate_name in pairs if gold_name != gate_name)
    print(f"cut_state: {len(pairs)} flip-flop pairs cut ({mapped} mapped), "
          f"{len(unpaired)} gold flip-flops without a partner left free")


if __name__ == "__main__":
    main()
