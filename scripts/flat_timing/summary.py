#!/usr/bin/env python3
# Flat timing summary and verdict

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--runs", required=True, help="folder holding one folder per corner and mode")
parser.add_argument("--expect", nargs="+", required=True, metavar="CORNER_MODE")
parser.add_argument("--label", default="FLAT TIMING")
parser.add_argument("--hold-target", type=float, default=0.0,
                    help="least hold slack in ps that passes, the sign-off hold target H")
arguments = parser.parse_args()

failures = []
slacks = []
crossings = []
for run in arguments.expect:
    path = os.path.join(arguments.runs, run, "summary.txt")
    if not os.path.exists(path):
        failures.append(f"{run} did not run (no {path})")
        continue
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    if not lines:
        failures.append(f"{run} wrote no results")
    for fields in lines:
        corner, mode, check = fields[:3]
        if fields[3] == "worst":
            worst, total, failing = float(fields[4]), float(fields[6]), int(fields[8])
            slacks.append((corner, mode, check, worst, total, failing))
            if worst < 0:
                failures.append(f"{corner} {mode} {check} slack {worst} ps")
            elif check == "hold" and worst < arguments.hold_target:
                failures.append(f"{corner} {mode} hold slack {worst} ps under the target of {arguments.hold_target:g} ps")
        elif fields[3] == "boundary" and fields[5] != "none":
            slack = float(fields[5])
            crossings.append((corner, mode, check, fields[4], slack, fields[6], fields[7]))
            if slack < 0:
                failures.append(f"{corner} {mode} {check} across {fields[4]} slack {slack} ps")

# Print worst slack per corner, mode and check
print(f"{'corner':6} {'mode':6} {'check':6} {'worst ps':>9} {'tns ps':>9} {'failing':>8}")
for corner, mode, check, worst, total, failing in slacks:
    print(f"{corner:6} {mode:6} {check:6} {worst:9.1f} {total:9.1f} {failing:8d}")

# Print the worst path across each partition boundary
print()
print(f"{'corner':6} {'mode':6} {'check':6} {'partition':9} {'slack ps':>9}  path")
for corner, mode, check, instance, slack, start, end in crossings:
    print(f"{corner:6} {mode:6} {check:6} {instance:9} {slack:9.1f}  {start} -> {end}")

print()
for failure in failures:
    print(f"flat timing: FAIL {failure}")
print(f"{arguments.label} {'PASS' if not failures else 'FAIL'}")
raise SystemExit(1 if failures else 0)
