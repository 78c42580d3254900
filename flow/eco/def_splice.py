#!/usr/bin/env python3
"""Take the wiring of some nets from one DEF into a copy of another.

usage: def_splice.py START.def ROUTED.def NETS.txt OUT.def
       def_splice.py --compare A.def B.def

START is the released layout and ROUTED the scratch copy in which the nets
named in NETS were reconnected and routed. OUT is START with those nets'
entries replaced by ROUTED's, new nets added, and any via that they use and
START lacks copied from ROUTED. Everything else in START stays byte for byte.
With --compare, the two DEFs must hold the same text and the same net
entries, in any order of the nets.
"""

import re
import sys


def fail(message):
    sys.exit("def_splice: " + message)


def sections(text):
    """Start and end offsets of each top-level section's body."""
    found = {}
    for match in re.finditer(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS) (\d+) ;\n", text, re.M):
        name = match.group(1)
        end = re.compile(r"^END %s\n" % name, re.M).search(text, match.end())
        if end is None:
            fail("section %s has no end" % name)
        found[name] = (match.start(), match.end(), end.start(), end.end())
    return found


def entries(body):
    """Entries of a section body, by name, in order."""
    result = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        result.append((match.group(1), match.group(0).rstrip("\n") + "\n"))
    return result


def via_names(entry):
    names = set()
    for word in re.findall(r"\)\s+([A-Za-z_][A-Za-z0-9_]*)", entry):
        if word not in ("NEW", "RECT", "MASK", "VIRTUAL"):
            names.add(word)
    return names


def compare(first_path, second_path):
    texts = []
    for path in (first_path, second_path):
        text = open(path).read()
        found = sections(text)
        if "NETS" not in found:
            fail("%s has no NETS section" % path)
        head, body_start, body_end, end = found["NETS"]
        nets = dict(entries(text[body_start:body_end]))
        texts.append((text[:head], text[end:], nets))
    (first_head, first_tail, first_nets), (second_head, second_tail, second_nets) = texts
    if first_head != second_head or first_tail != second_tail:
        fail("%s and %s differ outside their nets" % (first_path, second_path))
    for name in sorted(set(first_nets) | set(second_nets)):
        if first_nets.get(name) != second_nets.get(name):
            fail("net %s differs between %s and %s" % (name, first_path, second_path))
    print("def_splice: %s and %s are equal, %d nets" % (first_path, second_path, len(first_nets)))


def main():
    if sys.argv[1] == "--compare":
        compare(sys.argv[2], sys.argv[3])
        return
    start_path, routed_path, names_path, out_path = sys.argv[1:5]
    start = open(start_path).read()
    routed = open(routed_path).read()
    wanted = [line.strip() for line in open(names_path) if line.strip()]
    if not wanted:
        fail("no nets named in %s" % names_path)

    start_sections = sections(start)
    routed_sections = sections(routed)
    for name in ("NETS",):
        if name not in start_sections or name not in routed_sections:
            fail("both DEFs need a %s section" % name)

    def body(text, found, name):
        if name not in found:
            return ""
        return text[found[name][1]:found[name][2]]

    routed_nets = dict(entries(body(routed, routed_sections, "NETS")))
    escaped = {name: name.replace("[", "\\[").replace("]", "\\]") for name in wanted}
    replacements = {}
    for name in wanted:
        key = name if name in routed_nets else escaped[name]
        if key not in routed_nets:
            fail("net %s is not routed in %s" % (name, routed_path))
        replacements[key] = routed_nets[key]

    start_nets = entries(body(start, start_sections, "NETS"))
    present = set(name for name, _ in start_nets)
    lines = []
    for name, entry in start_nets:
        lines.append(replacements.get(name, entry))
    added = [key for key in replacements if key not in present]
    for key in added:
        lines.append(replacements[key])

    # vias that the new wiring uses and the start does not define
    start_vias = dict(entries(body(start, start_sections, "VIAS")))
    routed_vias = dict(entries(body(routed, routed_sections, "VIAS")))
    needed = set()
    for key in replacements:
        needed |= via_names(replacements[key])
    new_vias = []
    for via in sorted(needed):
        if via in start_vias:
            if via in routed_vias and routed_vias[via].split() != start_vias[via].split():
                fail("via %s differs between the two DEFs" % via)
        elif via in routed_vias:
            new_vias.append(routed_vias[via])

    pieces = []
    cursor = 0
    order = sorted(start_sections.items(), key=lambda item: item[1][0])
    for name, (head, body_start, body_end, end) in order:
        if name == "NETS":
            pieces.append(start[cursor:head])
            pieces.append("NETS %d ;\n" % len(lines))
            pieces.append("".join(lines))
            pieces.append(start[body_end:end])
            cursor = end
        elif name == "VIAS" and new_vias:
            count = len(start_vias) + len(new_vias)
            pieces.append(start[cursor:head])
            pieces.append("VIAS %d ;\n" % count)
            pieces.append(start[body_start:body_end])
            pieces.append("".join(new_vias))
            pieces.append(start[body_end:end])
            cursor = end
    if new_vias and "VIAS" not in start_sections:
        fail("the new wiring uses vias %s and %s has no VIAS section" % (new_vias, start_path))
    pieces.append(start[cursor:])
    with open(out_path, "w") as out:
        out.write("".join(pieces))
    print("def_splice: %d nets replaced, %d added, %d vias added" % (
        len(replacements) - len(added), len(added), len(new_vias)))

    # layers whose wiring the splice changed, old and new wiring together
    starts = dict(start_nets)
    layers = set()
    vias = set()
    for key, entry in replacements.items():
        for text in (entry, starts.get(key, "")):
            layers |= set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text))
            vias |= via_names(text)
    print("def_splice: wiring changed on %s, vias %s" % (" ".join(sorted(layers)), " ".join(sorted(vias))))


if __name__ == "__main__":
    main()
