#!/usr/bin/env python3
"""Map a netlist patch onto the spare cells of a routed layout.

usage: spare_map.py LAYOUT.v NEW.v LAYOUT.def FIX.tcl REPORT.txt LIBERTY... -- LEF...

Registers, clock gates, macros and ports pair by name, and each register
input whose values over random words differ between the two netlists is
rebuilt from spare gates over nets of the layout: an existing net, one gate,
or one gate with an inverter on its output or on one input. The nets that
may feed a spare are the layout's nets whose values equal a net of the new
input's cone, and those within a few gates of the old input, whose wiring
lies on the layers that the fix may route. The old input is rerouted by any
fix, so it may feed a spare whatever its layers, but the script stops where
its wiring lies above them. The plan takes as few clusters as it can, then
as few spares, then the least wire, and keeps every logic cell within reach
of a cluster that the fix leaves complete. It is written
as Tcl data for the metal-only fix stage, and the script stops with a
message where the spares cannot give what the patch needs.
"""

import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_patch import (MASK, Netlist, layout_name, read_functions,  # noqa: E402
                           read_lef_pins)

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
MEMBER = re.compile(r"^spare_(\d+)_")
TIE = re.compile(r"^spare_(\d+)_(low|high)$")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|TIEHI|TIELO|DECAP|fakeregfile)")
PARITY = re.compile(r"^X(N)?OR")
SAMPLE = (1 << 64) - 1

# the nets within this many gates of the old input may feed a spare
DEPTH = int(os.environ.get("FIX_DEPTH", "3"))
# a spare farther than this from the changed pin is not used, in um
REACH = float(os.environ.get("FIX_REACH", "20"))
# every logic cell within this of a complete cluster after the fix, in um
COVER = float(os.environ.get("FIX_COVER", "20"))
# the highest layer that the fix may route, so a net with wiring above it
# cannot be touched
TOP_LAYER = os.environ.get("FIX_MAX_LAYER", "M4")
# A net of many pins is rerouted as a whole when it gains a load, so each pin
# beyond two counts as this much wire, in um.
PIN_WEIGHT = float(os.environ.get("FIX_PIN_WEIGHT", "2"))
# An XNOR that stands in for a plainer gate, by a relation of its inputs,
# is taken only where it saves this much wire, in um.
PARITY_PENALTY = float(os.environ.get("FIX_PARITY_PENALTY", "20"))
# clusters tried, nearest first
CLUSTERS_TRIED = int(os.environ.get("FIX_CLUSTERS_TRIED", "8"))


def fail(message):
    sys.exit("spare_map: " + message)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Boxes and masters of the placed components, in um, and the metal
    layers of each routed net."""
    components = {}
    layers = {}
    units = 1000.0
    section = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = placed.match(line)
            if match:
                name, cell, x, y, orient = match.groups()
                width, height = sizes.get(cell, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = int(x) / units, int(y) / units
                components[name.replace("\\", "")] = (cell, (left, bottom, left + width, bottom + height))
        elif section == "NETS":
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                layers[net] = set()
            if net is not None:
                layers[net].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", line))
    return components, layers


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_distance(point, box):
    x, y = point
    return max(0.0, box[0] - x, x - box[2]) + max(0.0, box[1] - y, y - box[3])


class Gate:
    """A spare type: its input pins, output pin and function."""

    def __init__(self, cell, lef, functions):
        self.cell = cell
        self.inputs = sorted(pin for pin, direction in lef[cell].items() if direction == "INPUT")
        outputs = [pin for pin, direction in lef[cell].items() if direction == "OUTPUT"]
        if len(outputs) != 1 or outputs[0] not in functions.get(cell, {}):
            fail("spare type %s has no single output with a function" % cell)
        self.output = outputs[0]
        self.code = functions[cell][self.output]

    def value(self, values, mask):
        arguments = dict(zip(self.inputs, values))
        arguments["MASK"] = mask
        return eval(self.code, {}, arguments) & mask


def main():
    old_path, new_path, def_path, fix_path, report_path = sys.argv[1:6]
    separator = sys.argv.index("--")
    functions = read_functions(sys.argv[6:separator])
    lef_paths = sys.argv[separator + 1:]
    lef = read_lef_pins(lef_paths)
    components, net_layers = read_def(def_path, read_lef_sizes(lef_paths))
    places = {name: centre(box) for name, (_, box) in components.items()}
    old = Netlist(old_path, lef, functions)
    new = Netlist(new_path, lef, functions)
    top = int(TOP_LAYER.lstrip("M"))

    table = {}
    for net in list(old.driver) + list(old.loads):
        old.key(net, table)
    known = {}
    for net, key in old.keys.items():
        if net in old.driver and old.driver[net][0].startswith("spare_"):
            continue
        if any(int(layer[1:]) > top for layer in net_layers.get(net, ())):
            continue
        if net in old.driver or net in old.ports:
            known.setdefault(key, []).append(net)

    # clusters, and their unused spares
    spares = {}
    cluster_boxes = {}
    for name, (cell, box) in components.items():
        match = MEMBER.match(name)
        if not match:
            continue
        cluster = int(match.group(1))
        old_box = cluster_boxes.get(cluster, box)
        cluster_boxes[cluster] = (min(old_box[0], box[0]), min(old_box[1], box[1]),
                                  max(old_box[2], box[2]), max(old_box[3], box[3]))
        member = SPARE.match(name)
        if not member or member.group(2) in ("tie", "sdfh") or name not in old.instances:
            continue
        connections = old.instances[name][1]
        unused = all(TIE.match(net) for pin, net in connections.items() if lef[cell].get(pin) == "INPUT")
        unused = unused and not any(lef[cell].get(pin) == "OUTPUT" for pin in connections)
        if unused:
            spares[name] = (cell, cluster, places[name])
    gates = {cell: Gate(cell, lef, functions) for cell, _, _ in spares.values()}
    inverters = sorted(cell for cell, gate in gates.items() if len(gate.inputs) == 1 and
                       gate.value([0], 1) == 1 and gate.value([1], 1) == 0)
    if not inverters:
        fail("no unused inverter among the spares")

    # the three nearest clusters of every logic cell
    nearest = []
    for name, (cell, box) in components.items():
        if NOT_LOGIC.match(cell) or MEMBER.match(name):
            continue
        point = centre(box)
        gaps = sorted((box_distance(point, cluster_box), cluster) for cluster, cluster_box in cluster_boxes.items())
        nearest.append(gaps[:3])

    def cover_after(clusters):
        worst = 0.0
        for gaps in nearest:
            gap = next((g for g, cluster in gaps if cluster not in clusters), None)
            worst = max(worst, gap if gap is not None else 1e9)
        return worst

    # register inputs whose function changed
    changed = []
    for point, instance in sorted(new.points.items()):
        cell, connections = new.instances[instance]
        if point not in old.points:
            fail("new register %s needs a spare flop, which this stage does not map" % instance)
        old_instance = old.points[point]
        old_connections = old.instances[old_instance][1]
        for pin, net in sorted(connections.items()):
            if lef[cell].get(pin) == "OUTPUT":
                continue
            new.key(net, table)
            old_net = old_connections.get(pin)
            if old_net is not None:
                old.key(old_net, table)
            if old_net is None or old.values[old_net] != new.values[net]:
                changed.append((old_instance, pin, old_net, net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in old.ports and not port.startswith("scan_out"):
            new.key(port, table)
            old.key(port, table)
            if old.values[port] != new.values[port]:
                fail("output port %s changed, which this stage does not map" % port)
    if not changed:
        fail("the patch changes no register input")

    # The register pin leaves the old input in every plan, so that net is
    # rerouted anyway and may feed a spare even with wiring above the fix's
    # layers. Such wiring stops the script once the form is known.
    for _, _, old_net, _ in changed:
        if old_net in old.keys:
            nets = known.setdefault(old.keys[old_net], [])
            if old_net not in nets:
                nets.append(old_net)

    def cone_keys(net):
        """Keys of the new input's cone that some net of the layout carries."""
        keys = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = new.key(current, table)
            if key in known:
                keys.add(key)
                continue
            if current not in new.driver:
                continue
            instance, _ = new.driver[current]
            cell, connections = new.instances[instance]
            if new.is_point(cell):
                continue
            for pin, input_net in connections.items():
                if lef[cell].get(pin) != "OUTPUT":
                    stack.append(input_net)
        return keys

    def nearby_keys(net):
        """Keys of the layout's nets within DEPTH gates of the old input."""
        keys = set()
        level = [net]
        for _ in range(DEPTH + 1):
            following = []
            for current in level:
                key = old.keys.get(current)
                if key in known:
                    keys.add(key)
                if current not in old.driver:
                    continue
                instance, _ = old.driver[current]
                cell, connections = old.instances[instance]
                if old.is_point(cell) or instance.startswith("spare_"):
                    continue
                following.extend(n for p, n in connections.items() if lef[cell].get(p) != "OUTPUT")
            level = following
        return keys

    key_values = {key: old.values[nets[0]] for key, nets in known.items()}
    spare_types = sorted(set(cell for cell, _, _ in spares.values()))

    def forms_of(target, keys):
        """Gate forms that give the target, fewest spares first."""
        inputs = [("net", key, key_values[key]) for key in keys]
        inputs += [("tie", "low", 0), ("tie", "high", MASK)]
        complements = [("inverted", key, ~value & MASK) for kind, key, value in inputs if kind == "net"]
        forms = []
        for kind, key, value in inputs:
            if kind == "net" and value == target:
                forms.append((0, ("net", key)))
        for cell in spare_types:
            gate = gates[cell]
            if cell in inverters:
                forms.extend((1, ("gate", cell, [("net", key, None)], False))
                             for _, key, value in complements if value == target)
                continue
            if len(gate.inputs) < 2:
                continue
            for choice in itertools.product(inputs, repeat=len(gate.inputs)):
                if all(kind == "tie" for kind, _, _ in choice):
                    continue
                values = [value for _, _, value in choice]
                sample = gate.value([v & SAMPLE for v in values], SAMPLE)
                if sample == target & SAMPLE and gate.value(values, MASK) == target:
                    forms.append((1, ("gate", cell, list(choice), False)))
                elif sample == ~target & SAMPLE and gate.value(values, MASK) == ~target & MASK:
                    forms.append((2, ("gate", cell, list(choice), True)))
            for position in range(len(gate.inputs)):
                for flipped in complements:
                    for rest in itertools.product(inputs, repeat=len(gate.inputs) - 1):
                        choice = list(rest[:position]) + [flipped] + list(rest[position:])
                        values = [value for _, _, value in choice]
                        if gate.value([v & SAMPLE for v in values], SAMPLE) == target & SAMPLE and \
                                gate.value(values, MASK) == target:
                            forms.append((2, ("gate", cell, choice, False)))
        return sorted(forms, key=lambda form: form[0])

    def net_places(net):
        points = []
        if net in old.driver:
            points.append(old.driver[net][0])
        points.extend(instance for instance, _ in old.loads.get(net, []))
        return [places[p] for p in points if p in places]

    def nearest_net(key, place):
        best = None
        for net in known[key]:
            spots = net_places(net)
            for spot in spots:
                gap = distance(spot, place) + PIN_WEIGHT * max(len(spots) - 2, 0)
                if best is None or (gap, net) < best:
                    best = (gap, net)
        return best

    def nearest_spare(cells, place, taken, clusters):
        best = None
        for name, (cell, cluster, spot) in spares.items():
            if cell in cells and name not in taken and cluster in clusters:
                gap = distance(spot, place)
                if best is None or (gap, name) < best:
                    best = (gap, name)
        return best

    def realize(instance, pin, form, taken, clusters):
        """Spares and connections of a form within the given clusters."""
        place = places[instance]
        if form[0] == "net":
            found = nearest_net(form[1], place)
            return None if found is None else (found[0], [], [(instance, pin, found[1])])
        _, cell, choice, output_inverted = form
        found = nearest_spare([cell], place, taken, clusters)
        if found is None:
            return None
        cost, gate_name = found
        if PARITY.match(cell):
            cost += PARITY_PENALTY
        taken = taken | {gate_name}
        cells = [gate_name]
        gate_place = spares[gate_name][2]
        cluster = spares[gate_name][1]
        connections = []
        output_net = "fix_%s_%s" % (gate_name, gates[cell].output)
        for input_pin, (kind, key, _) in zip(gates[cell].inputs, choice):
            if kind == "tie":
                connections.append((gate_name, input_pin, "spare_%d_%s" % (cluster, key)))
                continue
            if kind == "net":
                found = nearest_net(key, gate_place)
                if found is None:
                    return None
                cost += found[0]
                connections.append((gate_name, input_pin, found[1]))
                continue
            found = nearest_spare(inverters, gate_place, taken, clusters)
            if found is None:
                return None
            inverter = found[1]
            taken = taken | {inverter}
            cells.append(inverter)
            inverter_cell = spares[inverter][0]
            driven = nearest_net(key, spares[inverter][2])
            if driven is None:
                return None
            cost += found[0] + driven[0]
            inverted_net = "fix_%s_%s" % (inverter, gates[inverter_cell].output)
            connections.append((inverter, gates[inverter_cell].inputs[0], driven[1]))
            connections.append((inverter, gates[inverter_cell].output, inverted_net))
            connections.append((gate_name, input_pin, inverted_net))
        connections.append((gate_name, gates[cell].output, output_net))
        if output_inverted:
            found = nearest_spare(inverters, gate_place, taken, clusters)
            if found is None:
                return None
            inverter = found[1]
            cells.append(inverter)
            inverter_cell = spares[inverter][0]
            final_net = "fix_%s_%s" % (inverter, gates[inverter_cell].output)
            connections.append((inverter, gates[inverter_cell].inputs[0], output_net))
            connections.append((inverter, gates[inverter_cell].output, final_net))
            cost += found[0] + distance(spares[inverter][2], place)
            output_net = final_net
        connections.append((instance, pin, output_net))
        for name in cells:
            if distance(spares[name][2], place) > REACH:
                return None
        return (cost, cells, connections)

    # forms of every changed input
    forms = []
    for instance, pin, old_net, new_net in changed:
        if instance not in places:
            fail("register %s is not placed in %s" % (instance, def_path))
        keys = sorted(cone_keys(new_net) | nearby_keys(old_net))
        found = forms_of(new.values[new_net], keys)
        if not found:
            fail("%s/%s needs more than a gate and an inverter of the spare types" % (instance, pin))
        above = sorted(layer for layer in net_layers.get(old_net, ()) if int(layer[1:]) > top)
        if above:
            fail("%s/%s: its old input %s, which the fix reroutes, has wiring on %s, above %s" % (
                instance, pin, old_net, " ".join(above), TOP_LAYER))
        forms.append(found)

    # the fewest clusters, then the fewest spares, then the least wire
    middle = (sum(places[c[0]][0] for c in changed) / len(changed), sum(places[c[0]][1] for c in changed) / len(changed))
    order = sorted(cluster_boxes, key=lambda cluster: (box_distance(middle, cluster_boxes[cluster]), cluster))
    order = order[:CLUSTERS_TRIED]
    best = None
    rejected = []
    for size in (1, 2):
        for clusters in itertools.combinations(order, size):
            clusters = set(clusters)
            taken = set()
            plan = []
            for (instance, pin, old_net, _), candidates in zip(changed, forms):
                choice = None
                for spare_count, form in candidates:
                    if choice is not None and spare_count > choice[0]:
                        break
                    result = realize(instance, pin, form, taken, clusters)
                    if result is not None and (choice is None or result[0] < choice[1][0]):
                        choice = (spare_count, result)
                if choice is None:
                    break
                taken |= set(choice[1][1])
                plan.append((instance, pin, old_net) + choice[1])
            if len(plan) < len(changed):
                continue
            used_clusters = set(spares[name][1] for entry in plan for name in entry[4])
            cover = cover_after(used_clusters)
            score = (len(used_clusters), len(taken), sum(entry[3] for entry in plan))
            if cover > COVER:
                rejected.append((sorted(used_clusters), cover))
                continue
            if best is None or score < best[0]:
                best = (score, plan, cover, sorted(used_clusters))
        if best is not None:
            break
    if best is None:
        fail("no plan within %d clusters keeps every logic cell within %.0f um of a complete cluster: %s" % (
            2, COVER, ", ".join("clusters %s leave %.1f um" % entry for entry in rejected[:6])))
    _, plan, cover, used_clusters = best

    with open(fix_path, "w") as fix:
        fix.write("# written by flow/eco/spare_map.py from %s and %s\n" % (old_path, new_path))
        fix.write("set fix_spares {\n")
        for instance, pin, _, _, cells, _ in plan:
            for name in cells:
                fix.write("  {%s %s %d {%s/%s}}\n" % (name, spares[name][0], spares[name][1], layout_name(instance), pin))
        fix.write("}\n")
        fix.write("set fix_connections {\n")
        for entry in plan:
            for instance, pin, net in entry[5]:
                fix.write("  {{%s} %s {%s}}\n" % (layout_name(instance), pin, layout_name(net)))
        fix.write("}\n")

    with open(report_path, "w") as report:
        report.write("layout netlist %s, new netlist %s\n" % (old_path, new_path))
        report.write("changed inputs %d\n" % len(plan))
        report.write("spares used %d in clusters %s\n" % (sum(len(entry[4]) for entry in plan),
                                                          " ".join(str(c) for c in used_clusters)))
        report.write("farthest logic cell from a complete cluster after the fix %.1f um (limit %.0f)\n" % (cover, COVER))
        for cluster_set, gap in rejected[:6]:
            report.write("  not taken: clusters %s would leave %.1f um\n" % (" ".join(map(str, cluster_set)), gap))
        for instance, pin, old_net, cost, cells, connections in plan:
            report.write("%s/%s (was %s), %.1f um of pin distance\n" % (instance, pin, old_net, cost))
            for name in cells:
                cell, cluster, spot = spares[name]
                report.write("  spare %s %s cluster %d at %.2f %.2f, %.1f um from the register\n" % (
                    name, cell, cluster, spot[0], spot[1], distance(spot, places[instance])))
            for name, pin_name, net in connections:
                report.write("  connect %s/%s to %s\n" % (name, pin_name, net))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
