# GDS merge

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's layer map
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    # Give the LEF files as absolute paths, since the reader takes relative ones from the DEF's folder
    # and would otherwise put a block without its size, which misplaces a mirrored one
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge: no cell {args.top} in {args.def_file}")

    # Stop on a master that no LEF defines, which the reader would place without its size
    macros = set()
    for path in args.lef:
        with open(path) as stream:
            macros.update(re.findall(r"^MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    missing = sorted({inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA")} - macros)
    if missing:
        sys.exit(f"merge: no LEF for {' '.join(missing)}")
    print(f"merge: read {args.def_file}, {layout.cells()} cells")

    # Empty the cells that the DEF made from LEF, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Fill them from the cells' layouts
    for path in args.gds:
        layout.read(path)
        print(f"merge: read {path}")

    # Copy the top and what it uses into a clean layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Fail on cells without layout, except those that --allow-empty names. The platform has no layout
    # for its fake memories, so their cells stay empty under their names, placed as in the DEF,
    # for the real layout to be streamed in over them.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    placeholders = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            placeholders.append(cell.name)
        else:
            empty.append(cell.name)
    for name in sorted(placeholders):
        print(f"merge: {name} has no layout and stays an empty placeholder cell")
    if empty:
        sys.exit(f"merge: cells without layout: {' '.join(sorted(empty))}")

    # Write no time stamps, so that an unchanged layout gives the same file
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(args.output, save)
    print(f"merge: wrote {args.output}, {merged.cells()} cells")


if __name__ == "__main__":
    main()
