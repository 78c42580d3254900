"""Port timing of the block's Liberty views, by port group and corner.

usage: python3 scripts/liberty_ports.py SLOW.lib TYPICAL.lib FAST.lib

Constraints are read at a clock and data transition of 10 ps and delays at
a clock transition of 10 ps into the 5 fF port load.
"""

import bisect
import fnmatch
import re
import sys

GROUPS = ["dec_*", "redirect_*", "alloc_*", "reg_*", "scan_*"]
SLEW_PS = 10.0
LOAD_FF = 5.0


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, first, second):
    template, body = table
    axis_1, axis_2, swapped = templates[template]
    if swapped:
        first, second = second, first
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    i, fraction_i = interpolate(axis_1, first)
    j, fraction_j = interpolate(axis_2, second)
    width = len(axis_2)

    def at(row, column):
        return values[row * width + column]

    low = at(i, j) + fraction_j * (at(i, j + 1) - at(i, j))
    high = at(i + 1, j) + fraction_j * (at(i + 1, j + 1) - at(i + 1, j))
    return low + fraction_i * (high - low)


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError("unbalanced braces")


def read_library(path):
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        first = numbers(re.search(r"index_1\s*\(\"(.*?)\"\)", body).group(1))
        second_match = re.search(r"index_2\s*\(\"(.*?)\"\)", body)
        second = numbers(second_match.group(1)) if second_match else [0.0, 1.0]
        swapped = re.search(r"variable_1\s*:\s*total_output_net_capacitance", body) is not None
        templates[match.group(1)] = (first, second, swapped)

    arcs = []
    for match in re.finditer(r"pin\s*\(\"?([^\")]+)\"?\)\s*\{", text):
        pin_end = block_end(text, match.end() - 1)
        pin_body = text[match.end():pin_end]
        for timing in re.finditer(r"timing\s*\(\)\s*\{", pin_body):
            timing_body = pin_body[timing.end():block_end(pin_body, timing.end() - 1)]
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing_body).group(1)
            clock_match = re.search(r"related_pin\s*:\s*\"?(\w+)", timing_body)
            if clock_match is None:
                continue
            clock = clock_match.group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\s*\((\w+)\)\s*\{(.*?)\}", timing_body, re.S):
                tables[table.group(1)] = (table.group(2), table.group(3))
            arcs.append((match.group(1), kind, clock, tables))
    return templates, arcs


def summarize(path):
    templates, arcs = read_library(path)
    rows = {}
    for pin, kind, clock, tables in arcs:
        group = next((name for name in GROUPS if fnmatch.fnmatch(pin, name)), None)
        if group is None:
            continue
        if kind in ("setup_rising", "hold_rising"):
            names, second = ("rise_constraint", "fall_constraint"), SLEW_PS
        elif kind == "rising_edge":
            names, second = ("cell_rise", "cell_fall"), LOAD_FF
        else:
            continue
        values = [lookup(tables[name], templates, SLEW_PS, second) for name in names if name in tables]
        if not values:
            raise ValueError(f"{path}: {pin} {kind} has no table")
        entry = rows.setdefault((group, clock, kind), [None, None, 0])
        entry[0] = min(values) if entry[0] is None else min(entry[0], min(values))
        entry[1] = max(values) if entry[1] is None else max(entry[1], max(values))
        entry[2] += 1
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    print(f"{'library':<16} {'ports':<12} {'clock':<9} {'arc':<13} {'arcs':>5} {'min ps':>8} {'max ps':>8}")
    for path in sys.argv[1:]:
        rows = summarize(path)
        if not rows:
            sys.exit(f"FAIL {path}: no port arcs read")
        for (group, clock, kind), (low, high, count) in sorted(rows.items()):
            name = path.rsplit("/", 1)[-1]
            print(f"{name:<16} {group:<12} {clock:<9} {kind:<13} {count:>5} {low:>8.1f} {high:>8.1f}")


if __name__ == "__main__":
    main()
