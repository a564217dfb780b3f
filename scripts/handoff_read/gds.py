"""GDS read of one level."""

import argparse
import re
import sys

import klayout.db as db

EMPTY_MACROS = {"fakeram7_256x34", "fakeregfile_128x64", "fakeram_256x64"}
TOP_PARTITIONS = {"egu_bank": 4, "egu_update": 1}


def report(text):
    print(f"gds read: {text}", flush=True)


def read_lef_outline(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        return None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        return None
    origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return 0.0 - origin_x, 0.0 - origin_y, float(size.group(1)) - origin_x, float(size.group(2)) - origin_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    failures = []

    # Read the layout
    report(f"{args.gds}, expecting top cell {args.top}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report(f"{layout.cells()} cells, database unit {layout.dbu} um, top cells {' '.join(tops)}")
    if tops != [args.top]:
        failures.append(f"top cell {' '.join(tops)} instead of {args.top}")
    top = layout.top_cells()[0]

    # Compare the outline with the abstract's
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    report("bounding box %.3f %.3f %.3f %.3f um, %.3f x %.3f um" % (*outline, box.width(), box.height()))
    expected = read_lef_outline(args.lef, args.top)
    if expected is None:
        failures.append(f"no MACRO {args.top} with a SIZE in {args.lef}")
    else:
        report("LEF outline %.3f %.3f %.3f %.3f um" % expected)
        if max(abs(a - b) for a, b in zip(outline, expected)) > 0.001:
            failures.append("bounding box differs from the LEF outline by more than 1 nm")
            left, bottom, right, upper = expected
            for index in layout.layer_indexes():
                extent = top.dbbox_per_layer(index)
                if extent.empty():
                    continue
                if extent.left < left - 0.001 or extent.bottom < bottom - 0.001 \
                        or extent.right > right + 0.001 or extent.top > upper + 0.001:
                    info = layout.get_info(index)
                    report("layer %d/%d reaches %.3f %.3f %.3f %.3f um" % (
                        info.layer, info.datatype, extent.left, extent.bottom, extent.right, extent.top))

    # List the layers with shapes
    layers = []
    for index in layout.layer_indexes():
        shapes = sum(cell.shapes(index).size() for cell in layout.each_cell())
        if shapes:
            info = layout.get_info(index)
            layers.append(f"{info.layer}/{info.datatype}")
    report(f"{len(layers)} layers with shapes: {' '.join(layers)}")

    # Find cells with nothing drawn in them or below them
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    report(f"{len(empty)} empty cells: {' '.join(empty)}")
    unexpected = [name for name in empty if name not in EMPTY_MACROS]
    if unexpected:
        failures.append(f"empty cells other than the SRAM macros: {' '.join(unexpected)}")

    # Count the partitions placed in the top
    if args.top == "nereid_egu":
        placed = {}
        for instance in top.each_inst():
            count = instance.na * instance.nb if instance.is_regular_array() else 1
            placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
        for name, wanted in TOP_PARTITIONS.items():
            report(f"{name} placed {placed.get(name, 0)} times, {wanted} expected")
            if placed.get(name, 0) != wanted:
                failures.append(f"{name} placed {placed.get(name, 0)} times")

    # Give the verdict
    if failures:
        report(f"FAIL {args.top}: {'; '.join(failures)}")
        return 1
    report(f"PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
