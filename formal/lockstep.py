#!/usr/bin/env python3
"""Build the lockstep model of a mutant from a Yosys JSON netlist.

The netlist holds two flat modules, gold and gate, with the same ports and
registers ($ff cells). The output module 'lockstep' keeps gold as it is and
adds gate's logic without gate's registers: gate reads gold's register
outputs. An output for each register and port is high when gate's register
input or port differs from gold's. If none rises in a state that gold reaches,
gate follows gold step by step from reset, so the two are equal at the ports.

Registers named in the optional list stay private
to gate: gate keeps its own copy, and their inputs are not compared.
usage: lockstep.py PAIR.json LOCKSTEP.json [REGISTER...]
"""

import json
import sys


def public_names(module):
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0) or name.startswith("$")
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or (not hidden and names[bit][2])):
                names[bit] = (name, index, hidden)
    return names


def registers(module):
    return {name: cell for name, cell in module["cells"].items() if cell["type"] == "$ff"}


def main():
    source, target = sys.argv[1], sys.argv[2]
    private = sys.argv[3:]
    design = json.load(open(source))
    gold = design["modules"]["gold"]
    gate = design["modules"]["gate"]

    gold_names = public_names(gold)
    gate_names = public_names(gate)
    gold_by_name = {}
    for bit, (name, index, _) in gold_names.items():
        gold_by_name[(name, index)] = bit

    # gold register bit of every gold Q bit, and its D bit
    gold_next = {}
    for cell in registers(gold).values():
        for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            gold_next[q_bit] = d_bit

    # gate bits renumbered above gold's
    offset = max(b for net in gold["netnames"].values() for b in net["bits"] if isinstance(b, int)) + 1
    mapping = {}

    def gate_bit(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in mapping:
            mapping[bit] = bit + offset
        return mapping[bit]

    for name, port in gate["ports"].items():
        if port["direction"] == "input":
            for gate_input, gold_input in zip(port["bits"], gold["ports"][name]["bits"]):
                mapping[gate_input] = gold_input

    # compared bits grouped by register or port name
    compared = {}
    unmatched = []
    kept = set()
    for cell_name, cell in registers(gate).items():
        if gate_names[cell["connections"]["Q"][0]][0] in private:
            kept.add(cell_name)
            continue
        for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            name, index, _ = gate_names[q_bit]
            gold_bit = gold_by_name.get((name, index))
            if gold_bit is None or gold_bit not in gold_next:
                unmatched.append(f"{name}[{index}]")
                continue
            mapping[q_bit] = gold_bit
            pair = compared.setdefault("next." + name, ([], []))
            pair[0].append(gold_next[gold_bit])
            pair[1].append(d_bit)
    if unmatched:
        sys.exit(f"lockstep: {len(unmatched)} gate register bits have no gold register, first {unmatched[:5]}")

    for name, port in gate["ports"].items():
        if port["direction"] == "output":
            compared["port." + name] = (gold["ports"][name]["bits"], port["bits"])

    merged = gold
    for cell_name, cell in gate["cells"].items():
        if cell["type"] == "$ff" and cell_name not in kept:
            continue
        copy = dict(cell)
        copy["connections"] = {pin: [gate_bit(b) for b in bits] for pin, bits in cell["connections"].items()}
        merged["cells"]["gate." + cell_name] = copy
    for name, net in gate["netnames"].items():
        merged["netnames"]["gate." + name] = {"hide_name": 1, "bits": [gate_bit(b) for b in net["bits"]],
                                              "attributes": net.get("attributes", {})}

    # one output for each register or port, high where gate differs
    merged["ports"] = {name: port for name, port in merged["ports"].items() if port["direction"] == "input"}
    next_bit = offset * 2 + 1
    for name, (gold_bits, gate_bits) in sorted(compared.items()):
        width = len(gold_bits)
        merged["cells"]["compare." + name] = {
            "hide_name": 0,
            "type": "$ne",
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold_bits, "B": [gate_bit(b) for b in gate_bits], "Y": [next_bit]},
        }
        merged["ports"]["differs." + name] = {"direction": "output", "bits": [next_bit]}
        merged["netnames"]["differs." + name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
        next_bit += 1

    json.dump({"creator": design.get("creator", ""), "modules": {"lockstep": merged}}, open(target, "w"))
    print(f"lockstep: {len(compared)} registers and ports compared, {len(kept)} private")
    if private and not kept:
        sys.exit(f"lockstep: no register matches {private}")


if __name__ == "__main__":
    main()
