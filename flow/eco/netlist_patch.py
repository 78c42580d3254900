#!/usr/bin/env python3
"""Compare two synthesized netlists of one design and write the patch that
takes the first to the second, as Tcl data for the ECO stage.

usage: netlist_patch.py LAYOUT.v NEW.v PATCH.tcl REPORT.txt LIBERTY... -- LEF...

LAYOUT.v is the netlist of the routed start, so that every net that the patch
reuses has its driver in the layout. Ports named by ECO_KEEP_PORTS (the scan
outputs, which the layout drives and synthesis ties) are left as they are.

Registers, clock gates, macros and ports pair by name. Every other net is
known by its values over random words given to those points, the same in
both netlists, so that a gate of the new netlist whose function the old one
already has is not copied, however synthesis built it. A net whose values
are nearly constant is known by its gates instead. The patch holds the new
gates, the new and removed registers, and each input of a register, clock
gate, macro or output port whose function changed. The equivalence check of
the patched layout proves what these values only suggest.
"""

import gzip
import os
import random
import re
import sys

WORDS = int(os.environ.get("ECO_WORDS", "16384"))
MASK = (1 << WORDS) - 1
# nets with fewer ones or zeros than this are known by their gates
SPARSE = 24

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^BUF")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_lef_pins(paths):
    """Pin directions and bus widths of every cell and macro."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def read_functions(paths):
    """Output functions of every cell, as compiled Python expressions."""
    functions = {}
    cell_pattern = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    pin_pattern = re.compile(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    function_pattern = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        cells = list(cell_pattern.finditer(text))
        for index, cell_match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[cell_match.end():end]
            pins = list(pin_pattern.finditer(body))
            outputs = {}
            for pin_index, pin_match in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                function = function_pattern.search(body, pin_match.end(), pin_end)
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if expression.strip() == "1":
                        expression = "MASK"
                    outputs[pin_match.group(1)] = compile(expression, cell_match.group(1), "eval")
            functions[cell_match.group(1)] = outputs
    return functions


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expand(text, ports):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        bits = []
        for part in split_top_level(text[1:-1]):
            bits.extend(expand(part, ports))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-Fxz]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
    name = net_name(text)
    if name in ports and ports[name] > 1:
        return ["%s[%d]" % (name, bit) for bit in reversed(range(ports[name]))]
    return [name]


def read_netlist(path, lef):
    """Instances as (cell, {pin: net}) and ports as {bit: direction}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    port_widths = {}
    port_bits = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        port_widths[name] = width
        if high:
            for bit in range(int(low), int(high) + 1):
                port_bits["%s[%d]" % (name, bit)] = direction
        else:
            port_bits[name] = direction
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("netlist_patch: %s holds assign statements, which this script does not read" % path)
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        if cell not in lef:
            sys.exit("netlist_patch: %s: no LEF view of cell %s" % (path, cell))
        connections = {}
        for pin_match in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            pin, value = pin_match.groups()
            if not value.strip():
                continue
            bits = expand(value, port_widths)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin, index)] = bit
        instances[net_name(name)] = (cell, connections)
    return instances, port_bits


def function_of(cell):
    base = cell.split("_ASAP7")[0]
    return re.sub(r"x(p)?\d+$", "", base)


def point_name(instance, cell):
    if SEQUENTIAL.match(cell):
        return REGISTER_SUFFIX.sub("", instance)
    return instance


def source_value(origin):
    """Random words of a point or port: a quarter of them even, an eighth
    mostly ones and an eighth mostly zeros, so that wide AND and OR terms
    toggle, and a quarter each nearly always zero and nearly always one, so
    that conditions on many registers at once (an empty queue) occur too."""
    draw = random.Random(repr(origin))
    quarter = WORDS // 4
    eighth = WORDS // 8

    def biased(width, terms, ones):
        value = draw.getrandbits(width)
        for _ in range(terms - 1):
            value = value | draw.getrandbits(width) if ones else value & draw.getrandbits(width)
        return value

    parts = [(draw.getrandbits(quarter), quarter),
             (biased(eighth, 3, True), eighth),
             (biased(eighth, 3, False), eighth),
             (biased(quarter, 8, False), quarter),
             (biased(quarter, 8, True), quarter)]
    value = 0
    shift = 0
    for part, width in parts:
        value |= part << shift
        shift += width
    return value


class Netlist:
    def __init__(self, path, lef, functions):
        self.instances, self.ports = read_netlist(path, lef)
        self.lef = lef
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = lef[cell].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}
        self.shapes = {}
        self.keys = {}
        self.points = {}
        for name, (cell, _) in self.instances.items():
            if self.is_point(cell):
                self.points[point_name(name, cell)] = name

    def is_point(self, cell):
        return bool(SEQUENTIAL.match(cell)) or any(pin.endswith("]") for pin in self.lef[cell])

    def source(self, net):
        """Name of the point or port that drives a net, or None for a gate."""
        if net.startswith("1'b"):
            return ("const", net)
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        cell, _ = self.instances[instance]
        if self.is_point(cell):
            return ("point", point_name(instance, cell), pin)
        return None

    def key(self, net, table):
        """Interned id of the function of a net, shared through table."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            origin = self.source(current)
            waiting = []
            if origin is not None:
                if origin[0] == "const":
                    value = MASK if current == "1'b1" else 0
                else:
                    value = source_value(origin)
                shape = origin
            else:
                instance, pin = self.driver[current]
                cell, connections = self.instances[instance]
                inputs = [(p, n) for p, n in sorted(connections.items()) if self.lef[cell].get(p) != "OUTPUT"]
                waiting = [n for _, n in inputs if n not in self.keys]
                if not waiting:
                    function = function_of(cell)
                    arguments = {p: self.values[n] for p, n in inputs}
                    arguments["MASK"] = MASK
                    value = eval(self.functions[cell][pin], {}, arguments) & MASK
                    if BUFFER.match(function):
                        shape = self.shapes[inputs[0][1]]
                    else:
                        shape = (function, pin, arrange(function, [(p, self.keys[n]) for p, n in inputs]))
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            ones = bin(value).count("1")
            if origin is None and SPARSE <= ones <= WORDS - SPARSE:
                identity = ("values", value)
            else:
                identity = ("shape", shape)
            self.values[current] = value
            self.shapes[current] = shape
            self.keys[current] = table.setdefault(identity, len(table))
        return self.keys[net]


def arrange(function, inputs):
    """Inputs in an order that does not depend on which like pin got which net."""
    if SYMMETRIC.match(function):
        return ("all", tuple(sorted(key for _, key in inputs)))
    if GROUPED.match(function):
        groups = {}
        for pin, key in inputs:
            groups.setdefault(pin.rstrip("0123456789"), []).append(key)
        ordered = [tuple(sorted(keys)) for _, keys in sorted(groups.items())]
        sizes = [len(group) for group in ordered]
        if len(set(sizes)) == 1:
            ordered.sort()
        return ("groups", tuple(ordered))
    return ("pins", tuple(inputs))


def tcl_word(text):
    return "{" + text + "}"


def layout_name(instance):
    """Name of a cell of the start in the layout, which escapes brackets."""
    return instance.replace("[", "\\[").replace("]", "\\]")


def new_name(instance, cell, lef):
    """Name of a new cell: registers keep theirs, gates get a prefix."""
    if SEQUENTIAL.match(cell):
        return layout_name(instance)
    return "eco" + instance


def main():
    old_path, new_path, patch_path, report_path = sys.argv[1:5]
    separator = sys.argv.index("--")
    functions = read_functions(sys.argv[5:separator])
    lef = read_lef_pins(sys.argv[separator + 1:])
    old = Netlist(old_path, lef, functions)
    new = Netlist(new_path, lef, functions)
    table = {}
    for net in list(old.driver) + list(old.loads):
        old.key(net, table)
    skipped = re.compile(os.environ.get("ECO_SKIP_DRIVERS", "(?!)"))
    known = {}
    for net, key in old.keys.items():
        if net in old.driver and skipped.fullmatch(old.driver[net][0]):
            continue
        if net in old.driver or net in old.ports:
            known.setdefault(key, []).append(net)

    def preference(net):
        """Registers, ports and logic first, then buffers, then delay cells."""
        if net in old.ports or net.startswith("1'b"):
            return 0
        cell = old.instances[old.driver[net][0]][0]
        if cell.startswith("HB"):
            return 3
        if BUFFER.match(cell):
            return 2
        return 1

    def old_reference(net):
        """How the ECO stage finds an old net in the database."""
        candidates = []
        for choice in sorted(known[new.keys[net]], key=preference):
            if choice.startswith("1'b"):
                return ("constant", choice[3:])
            if choice in old.ports:
                return ("port", choice)
            instance, pin = old.driver[choice]
            candidates.append("%s %s %s" % (tcl_word(layout_name(instance)), pin, tcl_word(layout_name(choice))))
        return ("driver", " ".join("{%s}" % c for c in candidates[:4]))

    # inputs of the points and output ports whose logic changed
    changed = []
    added_points = []
    removed_points = []
    for point, instance in sorted(new.points.items()):
        cell, connections = new.instances[instance]
        if point not in old.points:
            added_points.append((point, instance, cell))
            continue
        old_instance = old.points[point]
        old_cell, old_connections = old.instances[old_instance]
        for pin, net in sorted(connections.items()):
            if lef[cell].get(pin) == "OUTPUT":
                continue
            new.key(net, table)
            old_net = old_connections.get(pin)
            if old_net is not None:
                old.key(old_net, table)
            if old_net is None or old.values[old_net] != new.values[net]:
                changed.append((old_instance, pin, net))
    for point, instance in sorted(old.points.items()):
        if point not in new.points:
            removed_points.append(instance)
    kept_ports = os.environ.get("ECO_KEEP_PORTS", "").split()
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or any(re.fullmatch(pattern, port) for pattern in kept_ports):
            continue
        new.key(port, table)
        if port in old.ports:
            old.key(port, table)
        if port not in old.ports or old.values[port] != new.values[port]:
            changed.append(("", port, port))

    # gates of the new netlist that the changed inputs need
    needed = {}
    stack = [net for _, _, net in changed]
    for point, instance, cell in added_points:
        for pin, net in new.instances[instance][1].items():
            if lef[cell].get(pin) != "OUTPUT":
                stack.append(net)
    while stack:
        net = stack.pop()
        key = new.key(net, table)
        if key in known or net.startswith("1'b") or net in new.ports:
            continue
        instance, pin = new.driver[net]
        cell, connections = new.instances[instance]
        if new.is_point(cell) or instance in needed:
            continue
        needed[instance] = cell
        for input_pin, input_net in connections.items():
            if lef[cell].get(input_pin) != "OUTPUT":
                stack.append(input_net)

    def reference(net):
        key = new.key(net, table)
        if key in known:
            return old_reference(net)
        if net.startswith("1'b"):
            return ("constant", net[3:])
        if net in new.ports:
            return ("port", net)
        instance, pin = new.driver[net]
        cell, _ = new.instances[instance]
        return ("new", "%s %s" % (tcl_word(new_name(instance, cell, lef)), pin))

    with open(patch_path, "w") as patch:
        patch.write("# written by flow/eco/netlist_patch.py from %s and %s\n" % (old_path, new_path))
        patch.write("set eco_gates {\n")
        for instance, cell in sorted(needed.items()):
            patch.write("  {%s %s}\n" % (tcl_word(new_name(instance, cell, lef)), cell))
        patch.write("}\n")
        patch.write("set eco_new_points {\n")
        for point, instance, cell in added_points:
            patch.write("  {%s %s}\n" % (tcl_word(new_name(instance, cell, lef)), cell))
        patch.write("}\n")
        patch.write("set eco_removed_points {\n")
        for instance in removed_points:
            patch.write("  %s\n" % tcl_word(layout_name(instance)))
        patch.write("}\n")
        patch.write("set eco_inputs {\n")
        instances = list(needed) + [instance for _, instance, _ in added_points]
        for instance in instances:
            cell, connections = new.instances[instance]
            for pin, net in sorted(connections.items()):
                if lef[cell].get(pin) == "OUTPUT":
                    continue
                kind, value = reference(net)
                patch.write("  {%s %s %s {%s}}\n" % (tcl_word(new_name(instance, cell, lef)), pin, kind, value))
        patch.write("}\n")
        patch.write("set eco_changed {\n")
        for instance, pin, net in changed:
            kind, value = reference(net)
            patch.write("  {%s %s %s {%s}}\n" % (tcl_word(layout_name(instance)), tcl_word(pin), kind, value))
        patch.write("}\n")

    with open(report_path, "w") as report:
        report.write("old netlist %s: %d instances\n" % (old_path, len(old.instances)))
        report.write("new netlist %s: %d instances\n" % (new_path, len(new.instances)))
        report.write("new gates %d\n" % len(needed))
        report.write("new registers %d\n" % len(added_points))
        for point, instance, cell in added_points:
            report.write("  new register %s %s\n" % (instance, cell))
        report.write("removed registers %d\n" % len(removed_points))
        for instance in removed_points:
            report.write("  removed register %s\n" % instance)
        report.write("changed inputs %d\n" % len(changed))
        for instance, pin, net in changed:
            report.write("  changed input %s %s\n" % (instance or "port", pin))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
