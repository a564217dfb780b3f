#!/usr/bin/env python3
"""List what the post-route ECO stage changed, from the routed DEF and the ECO stage's DEF.

Cells: added, removed and resized components. Nets: new and removed nets, and every net whose
wiring differs between the two files. A rerouted net is marked 'edited' where it connects to an added
or resized cell, and 'neighbour' otherwise, since the router may move wires that no edit touched.
Exits with 1 on a file that it cannot read or parse.
"""

import argparse
import re
import sys


def read_def(path):
    """Return (components, nets): components name -> master, nets name -> (pins, wiring)."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if re.match(r"^COMPONENTS \d+ ;$", text):
                    section = "COMPONENTS"
                elif re.match(r"^NETS \d+ ;$", text):
                    section = "NETS"
                continue
            if text == f"END {section}":
                if statement:
                    raise ValueError(f"{path}: unterminated statement in {section}")
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if not body.startswith("- "):
                raise ValueError(f"{path}: unparsed line in {section}: {body[:80]}")
            if section == "COMPONENTS":
                fields = body.split()
                components[fields[1]] = fields[2]
            else:
                name = body.split()[1]
                head, _, wiring = body.partition(" + ROUTED ")
                pins = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[name] = (pins, " ".join(wiring.split()))
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    if not components or not nets:
        raise ValueError(f"{path}: no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="DEF of the routed database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO stage")
    args = parser.parse_args()
    try:
        routed_cells, routed_nets = read_def(args.routed)
        eco_cells, eco_nets = read_def(args.eco)
    except (OSError, ValueError) as error:
        print(f"eco: FAIL {error}")
        return 1

    added = sorted(set(eco_cells) - set(routed_cells))
    removed = sorted(set(routed_cells) - set(eco_cells))
    resized = sorted(name for name in set(eco_cells) & set(routed_cells) if eco_cells[name] != routed_cells[name])
    edited = set(added) | set(resized)
    new_nets = sorted(set(eco_nets) - set(routed_nets))
    gone_nets = sorted(set(routed_nets) - set(eco_nets))
    rerouted = sorted(name for name in set(eco_nets) & set(routed_nets) if eco_nets[name][1] != routed_nets[name][1])

    def kind(name):
        return "edited" if any(inst in edited for inst, _ in eco_nets[name][0]) else "neighbour"

    neighbours = [name for name in rerouted if kind(name) == "neighbour"]
    print(f"eco: {args.level}: {args.routed} against {args.eco}")
    print(f"eco: {args.level}: cells added {len(added)}, resized {len(resized)}, removed {len(removed)}")
    print(f"eco: {args.level}: nets new {len(new_nets)}, removed {len(gone_nets)}, rerouted {len(rerouted)} "
          f"({len(rerouted) - len(neighbours)} on an edited cell, {len(neighbours)} neighbours), "
          f"unchanged {len(set(eco_nets) & set(routed_nets)) - len(rerouted)}")
    if not (added or removed or resized or new_nets or gone_nets or rerouted):
        print(f"eco: {args.level}: the ECO stage changed nothing")
    for name in added:
        print(f"added    {name} {eco_cells[name]}")
    for name in resized:
        print(f"resized  {name} {routed_cells[name]} -> {eco_cells[name]}")
    for name in removed:
        print(f"removed  {name} {routed_cells[name]}")
    for name in new_nets:
        print(f"new net  {name}")
    for name in gone_nets:
        print(f"gone net {name}")
    for name in rerouted:
        print(f"rerouted {name} {kind(name)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
