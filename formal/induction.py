#!/usr/bin/env python3
"""Step of an induction proof from an AIGER model whose outputs are clauses.

Output j of the result is high when every clause holds in a free first
state and clause j fails one edge later.
usage: induction.py MODEL.aig STEP.aig
"""

import sys


def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        sys.exit(f"induction: {path} is not a binary AIGER file")
    inputs, latches, outputs, gates = map(int, header[2:6])
    position = end + 1

    def line():
        nonlocal position
        end = data.index(b"\n", position)
        text = data[position:end].split()
        position = end + 1
        return text

    next_state = [int(line()[0]) for _ in range(latches)]
    output_literals = [int(line()[0]) for _ in range(outputs)]

    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    ands = []
    for index in range(gates):
        left = 2 * (inputs + latches + index + 1)
        first = left - number()
        second = first - number()
        ands.append((left, first, second))
    return inputs, latches, next_state, output_literals, ands


def main():
    source, target = sys.argv[1:3]
    inputs, latches, next_state, output_literals, ands = read_aiger(source)
    count = 0
    gates = []

    def variable():
        nonlocal count
        count += 1
        return 2 * count

    def conjunction(first, second):
        if first == 0 or second == 0:
            return 0
        if first == 1:
            return second
        if second == 1:
            return first
        gate = variable()
        gates.append((gate, first, second))
        return gate

    start = [variable() for _ in range(latches)]
    cycle_inputs = [[variable() for _ in range(inputs)] for _ in range(2)]
    free = count

    def cycle(state, values):
        literal = {0: 0}
        for index in range(inputs):
            literal[index + 1] = values[index]
        for index in range(latches):
            literal[inputs + 1 + index] = state[index]

        def value(aiger_literal):
            return literal[aiger_literal >> 1] ^ (aiger_literal & 1)

        for left, first, second in ands:
            literal[left >> 1] = conjunction(value(first), value(second))
        return [value(o) for o in output_literals], [value(n) for n in next_state]

    first_outputs, second_state = cycle(start, cycle_inputs[0])
    second_outputs, _ = cycle(second_state, cycle_inputs[1])
    holds = 1
    for literal in first_outputs:
        holds = conjunction(holds, literal ^ 1)
    results = [conjunction(holds, literal) for literal in second_outputs]

    def encode(value):
        text = bytearray()
        while value & ~0x7F:
            text.append((value & 0x7F) | 0x80)
            value >>= 7
        text.append(value)
        return bytes(text)

    with open(target, "wb") as stream:
        stream.write(b"aig %d %d 0 %d %d\n" % (count, free, len(results), len(gates)))
        for literal in results:
            stream.write(b"%d\n" % literal)
        for gate, first, second in gates:
            if first < second:
                first, second = second, first
            stream.write(encode(gate - first) + encode(first - second))
    print(f"induction: {latches} registers, {inputs} inputs, {len(results)} clauses, {len(gates)} gates")


if __name__ == "__main__":
    main()
