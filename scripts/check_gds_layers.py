import re
import sys

import klayout.db as db

REMOVED = ("V7", "M8", "V8", "M9")


def removed_layers(lyt_file):
    # GDS layer numbers of the removed levels, from the kit's own layer map
    text = open(lyt_file).read()
    numbers = set()
    for name, layer in re.findall(r"'([A-Za-z0-9]+)(?:\.[A-Z]+)? : ([0-9]+)/[0-9]+'", text):
        if name in REMOVED:
            numbers.add(int(layer))
    missing = [name for name in REMOVED if not re.search(rf"'{name}(\.[A-Z]+)? : [0-9]+/", text)]
    if missing:
        raise SystemExit(f"FAIL gds layers: {lyt_file} maps no layer for {', '.join(missing)}")
    return numbers


def main(argv):
    if len(argv) != 2:
        print("usage: check_gds_layers.py FILE.gds KIT.lyt")
        return 2
    gds_file, lyt_file = argv
    numbers = removed_layers(lyt_file)

    layout = db.Layout()
    layout.read(gds_file)
    tops = layout.top_cells()
    if not tops:
        print(f"FAIL gds layers: {gds_file} has no top cell")
        return 1

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        for cell in layout.each_cell():
            count += cell.shapes(index).size()
        if count:
            found[f"{info.layer}/{info.datatype}"] = count

    layers = ", ".join(f"{layer}" for layer in sorted(numbers))
    if found:
        detail = ", ".join(f"{count} on {layer}" for layer, count in sorted(found.items()))
        print(f"FAIL gds layers: {gds_file} has shapes on V7, M8, V8 or M9 ({detail})")
        return 1
    print(f"PASS gds layers: no shape of {gds_file} on V7, M8, V8 or M9 (GDS layers {layers})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
