import re
import sys

import klayout.db as db


def main(argv):
    if len(argv) < 5 or "--" not in argv:
        print("usage: 7_gds.py DEF OUT.gds LYT ALLOW_EMPTY LEF... -- GDS...")
        return 2
    def_file, out_file, lyt_file, allow_empty = argv[:4]
    split = argv.index("--")
    lef_files = argv[4:split]
    gds_files = argv[split + 1:]

    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Every cell is taken from the GDS files, none drawn from its LEF, so a
    # macro without a layout stays an empty cell instead of carrying its
    # obstructions as metal.
    config.macro_resolution_mode = 2
    config.macro_layout_files = gds_files
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    allowed = re.compile(allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        print(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
        return 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out_file, save)
    kept = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
    print(f"gds: wrote {out_file}, top cell {top.name}, {len(list(top.called_cells()))} cells below it,"
          f" empty by choice: {', '.join(sorted(kept)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
