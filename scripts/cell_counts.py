#!/usr/bin/env python3
# Cell counts by class

import argparse
import json
import os
import re
import sys

REQUIRED_PLACED = 116000
LIBRARY_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
SPARE_PREFIX = "spare_"
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$]")

# Flow cells, by instance name
FLOW_NAMES = [
    ("clock", re.compile(r"^(clkbuf|clkinv|clkload|clock_macro_buffer)_")),
    ("scan_enable", re.compile(r"^scan_enable_tree_")),
    ("hold", re.compile(r"^hold\d+$")),
    ("repair", re.compile(r"^(rebuffer|load_slew|max_length|wire|split)\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("remapped", re.compile(r"^remap\d+$")),
]

PLACED_CLASSES = [
    ("logic", "logic cells from synthesis"),
    ("remapped", "logic cells remapped by timing repair"),
    ("synthesis_buffer", "synthesis buffers"),
    ("tie", "tie cells"),
    ("clock", "clock tree buffers and inverters"),
    ("scan_enable", "scan enable tree buffers"),
    ("repair", "timing and design repair buffers and inverters"),
    ("hold", "hold repair buffers"),
    ("port", "port buffers"),
    ("spare", "spare cells and their tie cells"),
]
OTHER_CLASSES = [
    ("tap", "taps and row ends"),
    ("fill", "fill and decap"),
    ("macro", "macros"),
]


def fail(message):
    print(f"cell counts: FAIL {message}")
    sys.exit(1)


# Read a DEF's design name and its (instance, master) pairs
def read_components(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    design = None
    declared = None
    components = []
    statement = []
    inside = False
    ended = False
    with stream:
        try:
            lines = list(enumerate(stream, 1))
        except UnicodeDecodeError:
            fail(f"cannot read {path}: not a text file")
        for number, line in lines:
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not inside:
                if text.startswith("DESIGN "):
                    match = re.match(r"^DESIGN\s+(\S+)\s*;$", text)
                    if not match:
                        fail(f"{path}:{number}: cannot parse: {text}")
                    design = match[1]
                elif text.startswith("COMPONENTS"):
                    match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", text)
                    if not match:
                        fail(f"{path}:{number}: cannot parse: {text}")
                    declared = int(match[1])
                    inside = True
                continue
            if text == "END COMPONENTS":
                inside = False
                ended = True
                break

            # Gather one statement, which may span lines
            if not statement and not text.startswith("-"):
                fail(f"{path}:{number}: cannot parse: {text}")
            statement.extend(text.split())
            if statement[-1] != ";":
                continue
            if len(statement) < 4 or statement[0] != "-" or statement[1].startswith(("+", ";")) \
                    or statement[2].startswith(("+", ";")):
                fail(f"{path}:{number}: cannot parse: {' '.join(statement)}")
            components.append((statement[1].replace("\\", ""), statement[2]))
            statement = []
    if design is None:
        fail(f"{path}: no DESIGN line")
    if declared is None or not ended:
        fail(f"{path}: no complete COMPONENTS section")
    if statement:
        fail(f"{path}: unfinished component: {' '.join(statement)}")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, found {len(components)}")
    return design, components


def classify(instance, master, partitions):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if instance.startswith(SPARE_PREFIX):
        return "spare"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if master in partitions:
        return "partition"
    if master.startswith(MACRO_PREFIXES):
        return "macro"
    if not LIBRARY_CELL.match(master):
        fail(f"{instance}: unknown master {master}, neither a library cell, a macro nor a level whose DEF is given")
    for name, pattern in FLOW_NAMES:
        if pattern.search(instance):
            return name
    if SYNTHESIS_NAME.search(instance):
        return "synthesis_buffer" if master.startswith("BUF") else "logic"
    fail(f"{instance}: cannot classify the {master} cell")


def count_level(design, components, partitions):
    counts = {key: 0 for key, _ in PLACED_CLASSES + OTHER_CLASSES}
    counts["slvt"] = 0
    instances = {}
    names = set()
    for instance, master in components:
        kind = classify(instance, master, partitions)
        if kind == "partition":
            instances.setdefault(master, []).append(instance)
            continue
        counts[kind] += 1
        if kind in ("logic", "remapped"):
            names.add(instance)
        if master.endswith("_SL") and kind not in ("fill", "tap"):
            counts["slvt"] += 1
    counts["placed"] = sum(counts[key] for key, _ in PLACED_CLASSES)
    if counts["placed"] == 0:
        fail(f"{design} has no placed standard cells")
    return counts, instances, names


# Count the synthesized netlist's cells, buffers and ties aside, and those that layout removed
def read_synthesis(path, kept):
    cell = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\(")
    logic = 0
    removed = 0
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = cell.match(line)
        if not match or match[1].startswith(("BUF", "TIE")):
            continue
        logic += 1
        if match[2].lstrip("\\") not in kept:
            removed += 1
    return logic, removed


def main():
    parser = argparse.ArgumentParser(description="Count a level's cells by class from its final DEF.")
    parser.add_argument("defs", nargs="+", help="final DEF of each level; a top needs its partitions' DEFs")
    parser.add_argument("--signoff", help="folder with the sign-off command's LEVEL/report.json, to compare")
    arguments = parser.parse_args()

    # Read every DEF
    levels = {}
    for path in arguments.defs:
        print(f"cell counts: reading {path}")
        design, components = read_components(path)
        if design in levels:
            fail(f"{design} is given twice")
        levels[design] = (path, components)

    # Count each level, a partition's instances from the levels above it
    partitions = set(levels)
    results = {}
    copies = {name: 0 for name in levels}
    for design, (path, components) in levels.items():
        counts, instances, names = count_level(design, components, partitions - {design})
        for master, names_of_copies in instances.items():
            copies[master] += len(names_of_copies)
            print(f"cell counts: {design} holds {len(names_of_copies)} {master}: {' '.join(sorted(names_of_copies))}")
        synthesis = os.path.join(os.path.dirname(path), "synth", "synth.v")
        if os.path.exists(synthesis):
            print(f"cell counts: reading {synthesis}")
            counts["synthesized"], counts["removed"] = read_synthesis(synthesis, names)
        results[design] = counts
    tops = [name for name in levels if copies[name] == 0]
    if len(tops) != 1:
        fail(f"expected one top level among {', '.join(sorted(levels))}, found {', '.join(sorted(tops))}")
    for name in levels:
        copies[name] = max(copies[name], 1)

    # Print one column a level and one over every instance
    order = sorted(levels, key=lambda name: (name in tops, name))
    width = 48
    print()
    print(f"{'class':<{width}}" + "".join(f"{name:>12}" for name in order) + f"{'all':>12}")
    print(f"{'instances':<{width}}" + "".join(f"{copies[name]:>12,}" for name in order)
          + f"{sum(copies.values()):>12,}")
    totals = {}
    rows = PLACED_CLASSES + [("placed", "placed standard cells")] + OTHER_CLASSES + [("slvt", "SLVT cells")]
    for key, label in rows:
        total = sum(results[name][key] * copies[name] for name in order)
        totals[key] = total
        print(f"{label:<{width}}" + "".join(f"{results[name][key]:>12,}" for name in order) + f"{total:>12,}")
    print(f"{'SLVT share of placed cells':<{width}}"
          + "".join(f"{100.0 * results[name]['slvt'] / results[name]['placed']:>11.1f}%" for name in order)
          + f"{100.0 * totals['slvt'] / totals['placed']:>11.1f}%")
    if all("synthesized" in results[name] for name in order):
        for key, label in (("synthesized", "synthesized logic, buffers and ties aside"),
                           ("removed", "of which removed in layout")):
            total = sum(results[name][key] * copies[name] for name in order)
            totals[key] = total
            print(f"{label:<{width}}" + "".join(f"{results[name][key]:>12,}" for name in order) + f"{total:>12,}")
    print()
    print(f"cell counts: {totals['placed']:,} placed standard cells over every instance, "
          f"against the requirements' {REQUIRED_PLACED:,}")

    # Check that every logic cell of the DEF comes from the synthesized netlist
    for name in order:
        counts = results[name]
        if "synthesized" in counts and counts["synthesized"] - counts["removed"] != counts["logic"]:
            fail(f"{name}: {counts['logic']:,} logic cells in the DEF, but {counts['synthesized'] - counts['removed']:,} "
                 f"of the synthesized netlist's are left in it")

    # Compare with the sign-off command's figures
    if arguments.signoff:
        top = tops[0]
        for name in order:
            path = os.path.join(arguments.signoff, name, "report.json")
            try:
                with open(path) as stream:
                    figures = json.load(stream)["figures"]
                placed = figures["placed_cells"]
                logic = figures["logic_cells"]
                every = figures["all_levels_cells"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"cannot read the figures of {path}: {error}")
            print(f"cell counts: {name} sign-off placed_cells {placed:,}, DEF {results[name]['placed']:,}")
            if placed != results[name]["placed"]:
                fail(f"{name}: placed cells differ from the sign-off figure")
            if "synthesized" not in results[name]:
                fail(f"{name}: no synthesized netlist beside its DEF to compare logic_cells with")
            if "synthesized" in results[name]:
                print(f"cell counts: {name} sign-off logic_cells {logic:,}, synthesized netlist "
                      f"{results[name]['synthesized']:,}")
                if logic != results[name]["synthesized"]:
                    fail(f"{name}: logic cells differ from the sign-off figure")
            if name == top and "synthesized" in totals:
                print(f"cell counts: sign-off all_levels_cells {every:,}, over every instance {totals['synthesized']:,}")
                if every != totals["synthesized"]:
                    fail("logic cells over every instance differ from the sign-off figure")
    print("cell counts: PASS")


if __name__ == "__main__":
    main()
