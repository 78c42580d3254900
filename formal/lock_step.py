#!/usr/bin/env python3
"""One-step check of a lock mutant from a lockstep model.

The output fails_step is high when the invariant holds on gold's registers,
each private register of the mutant holds every set bit of gold's, and
still an output or a shared next state differs, or a set bit of gold's is
missing from the mutant's after the edge.
usage: lock_step.py LOCKSTEP.json CHECK.json INVARIANT [REGISTER...]
"""

import json
import sys


def main():
    source, target, invariant = sys.argv[1:4]
    private = sys.argv[4:]
    design = json.load(open(source))
    module = design["modules"]["lockstep"]
    nets = module["netnames"]
    cells = module["cells"]

    next_of = {}
    for cell in cells.values():
        if cell["type"] == "$ff":
            for q_bit, d_bit in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                next_of[q_bit] = d_bit

    free_bit = 1 + max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))
    for cell in cells.values():
        for bits in cell["connections"].values():
            free_bit = max([free_bit] + [b + 1 for b in bits if isinstance(b, int)])

    def fresh(width=1):
        nonlocal free_bit
        bits = list(range(free_bit, free_bit + width))
        free_bit += width
        return bits

    def add(kind, name, inputs, width):
        output = fresh(width)
        parameters = {"Y_WIDTH": width}
        connections = {"Y": output}
        directions = {"Y": "output"}
        for pin, bits in inputs.items():
            parameters[pin + "_SIGNED"] = 0
            parameters[pin + "_WIDTH"] = len(bits)
            connections[pin] = bits
            directions[pin] = "input"
        cells["lock_step." + name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                                      "port_directions": directions, "connections": connections}
        return output

    def lost(name, gold_bits, gate_bits):
        missing = add("$not", name + ".missing", {"A": gate_bits}, len(gate_bits))
        dropped = add("$and", name + ".dropped", {"A": gold_bits, "B": missing}, len(gold_bits))
        return add("$reduce_or", name, {"A": dropped}, 1)

    # a difference of an output or a shared register
    differs = []
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            differs += port["bits"]
    if not differs:
        sys.exit("lock_step: the lockstep model compares nothing")
    violation = add("$reduce_or", "differs", {"A": differs}, 1)
    held = nets[invariant]["bits"]

    # private registers: a superset now, and again after the edge
    for register in private:
        gold_q = nets[register]["bits"]
        gate_q = nets["gate." + register]["bits"]
        if len(gold_q) != len(gate_q) or any(b not in next_of for b in gold_q + gate_q):
            sys.exit(f"lock_step: {register} is not a register of both copies")
        now = lost(register + ".now", gold_q, gate_q)
        later = lost(register + ".next", [next_of[b] for b in gold_q], [next_of[b] for b in gate_q])
        violation = add("$or", register + ".violation", {"A": violation, "B": later}, 1)
        kept = add("$not", register + ".kept", {"A": now}, 1)
        held = add("$and", register + ".held", {"A": held, "B": kept}, 1)

    fails = add("$and", "fails", {"A": held, "B": violation}, 1)
    module["ports"] = {name: port for name, port in module["ports"].items() if port["direction"] == "input"}
    module["ports"]["fails_step"] = {"direction": "output", "bits": fails}
    nets["fails_step"] = {"hide_name": 0, "bits": fails, "attributes": {}}
    json.dump(design, open(target, "w"))
    print(f"lock_step: {len(differs)} compared bits, private {' '.join(private) or 'none'}")


if __name__ == "__main__":
    main()
