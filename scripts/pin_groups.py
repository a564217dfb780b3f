#!/usr/bin/env python3
"""Pin order by bus"""

import csv
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: pin_groups.py PINS.csv")

# Merge consecutive bits of one bus on one edge and layer
groups = []
with open(sys.argv[1]) as stream:
    for row in csv.DictReader(stream):
        bus = re.sub(r"\[\d+\]$", "", row["pin"])
        key = (bus, row["side"], row["layer"])
        if groups and groups[-1][0] == key:
            groups[-1][1].append(row)
        else:
            groups.append((key, [row]))
if not groups:
    sys.exit(f"pin groups: no pins in {sys.argv[1]}")

print(f"{'bus':16s} {'side':5s} {'layer':5s} {'pins':>4s} {'first um':>9s} {'last um':>9s}")
for (bus, side, layer), rows in groups:
    first = float(rows[0]["position_um"])
    last = float(rows[-1]["position_um"])
    print(f"{bus:16s} {side:5s} {layer:5s} {len(rows):4d} {first:9.3f} {last:9.3f}")
