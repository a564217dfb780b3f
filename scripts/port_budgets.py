#!/usr/bin/env python3
"""Partition port budgets against the top's use of them"""

import argparse
import csv
import os
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (?P<value>-?[0-9.]+) -clock \[get_clocks \{(?P<clock>[^}]+)\}\]"
                   r"(?P<options>.*) \[get_ports \{(?P<port>[^}]+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup ([0-9.]+) (\S+)$")


def fail(message):
    print(f"port budgets: {message}")
    sys.exit(1)


def read_budgets(path):
    budgets = {}
    periods = {}
    uncertainties = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    fail(f"cannot read this line of {path}: {line}")
                if "-max" in match["options"].split():
                    budgets[match["port"]] = (match["clock"], float(match["value"]))
            elif line.startswith("create_clock"):
                match = PERIOD.match(line)
                if not match:
                    fail(f"cannot read this line of {path}: {line}")
                periods[match[1]] = float(match[2])
            elif line.startswith("set_clock_uncertainty -setup"):
                match = UNCERTAINTY.match(line)
                if not match:
                    fail(f"cannot read this line of {path}: {line}")
                uncertainties[match[2]] = float(match[1])
    if not budgets:
        fail(f"no port delays in {path}")
    return budgets, periods, uncertainties


def read_references(path):
    with open(path) as stream:
        return {row["clock"]: float(row["arrival_ps"]) for row in csv.DictReader(stream)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--sdc", required=True, help="the partition's written functional SDC")
    parser.add_argument("--reference", required=True, help="the partition's reference arrivals")
    parser.add_argument("--port-slack", required=True, help="the partition's own setup slack at its ports")
    parser.add_argument("--top-pins", required=True, help="the top's timing at the partitions' pins")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="scale every budget, to show the check failing")
    parser.add_argument("--shift", type=float, default=0.0, help="take this many ps off every budget, to show the check failing")
    parser.add_argument("--strict", action="store_true", help="fail on any port over its budget, covered or not")
    parser.add_argument("--spare", type=float, default=0.0,
                        help="with --strict, the ps that the top must leave of every budget")
    args = parser.parse_args()
    for path in (args.sdc, args.reference, args.port_slack, args.top_pins):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    budgets, periods, uncertainties = read_budgets(args.sdc)
    references = read_references(args.reference)
    with open(args.port_slack) as stream:
        port_slack = {row["port"]: row["slack_ps"] for row in csv.DictReader(stream)}
    print(f"port budgets: {args.partition}, {len(budgets)} ports with a budget in {args.sdc}")

    # Convert the top's figures to the partition's reference register, the point its budgets count from
    worst = {}
    instances = set()
    with open(args.top_pins) as stream:
        for row in csv.DictReader(stream):
            if row["master"] != args.partition:
                continue
            instances.add(row["instance"])
            port = row["pin"]
            if port not in budgets:
                continue
            clock, budget = budgets[port]
            if clock not in references or clock not in periods:
                fail(f"no reference arrival or period for clock {clock}")
            start = float(row["clock_pin_arrival_ps"]) + references[clock]
            if row["direction"] == "input":
                if row["arrival_ps"] == "":
                    continue
                used = float(row["arrival_ps"]) - start
            else:
                if row["required_ps"] == "":
                    continue
                used = periods[clock] - uncertainties.get(clock, 0.0) + start - float(row["required_ps"])
            if port not in worst or used > worst[port][0]:
                worst[port] = (used, row["instance"], row["direction"])
    if not instances:
        fail(f"the top's pin timing holds no instance of {args.partition}")

    # Write every port
    # Where the top needs more than the budget, the partition's slack at the port must cover it.
    over = []
    short = []
    tight = []
    untimed = []
    with open(args.output, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["port", "direction", "clock", "budget_ps", "top_ps", "margin_ps", "partition_slack_ps",
                         "combined_margin_ps", "worst_instance"])
        for port in sorted(budgets):
            clock, budget = budgets[port]
            budget = budget * args.scale - args.shift
            if port not in worst:
                untimed.append(port)
                writer.writerow([port, "", clock, f"{budget:.1f}", "", "", "", "", ""])
                continue
            used, instance, direction = worst[port]
            margin = budget - used
            if port not in port_slack:
                fail(f"no slack figure for {port} in {args.port_slack}")
            slack = None if port_slack[port] == "" else float(port_slack[port])
            combined = "" if slack is None else f"{margin + slack:.1f}"
            writer.writerow([port, direction, clock, f"{budget:.1f}", f"{used:.1f}", f"{margin:.1f}",
                             "" if slack is None else f"{slack:.1f}", combined, instance])

            if margin < args.spare:
                tight.append((margin, port, instance))

            # A port with no timed path inside the partition feeds nothing there, so only the top's side counts
            if margin < 0:
                over.append((margin, port, instance, slack))
                if slack is not None and margin + slack < 0:
                    short.append((margin + slack, port, instance))

    # Summarize by interface
    groups = {}
    for port, (used, instance, direction) in worst.items():
        group = port.split("[")[0]
        margin = budgets[port][1] * args.scale - args.shift - used
        if group not in groups or margin < groups[group][0]:
            groups[group] = (margin, used, port, instance)
    for group in sorted(groups):
        margin, used, port, instance = groups[group]
        print(f"port budgets: {args.partition} {group:24s} top uses {used:7.1f} ps, margin {margin:7.1f} ps ({instance}/{port})")
    print(f"port budgets: {len(untimed)} ports with no timed path at the top: {' '.join(untimed) or 'none'}")
    for margin, port, instance, slack in sorted(over, key=lambda item: item[0]):
        cover = "no timed path behind it in the partition" if slack is None else f"the partition's own slack there is {slack:.1f} ps"
        print(f"port budgets: over budget at {instance}/{port} by {-margin:.1f} ps; {cover}")
    print(f"port budgets: {args.partition} table in {args.output}")
    if short:
        fail(f"FAIL {args.partition}: at {len(short)} ports the top needs more than the budget and the partition's slack")
    if args.strict and over:
        fail(f"FAIL {args.partition}: at {len(over)} ports the top needs more than the budget")
    if args.strict:
        for margin, port, instance in sorted(tight, key=lambda item: item[0]):
            print(f"port budgets: {instance}/{port} leaves {margin:.1f} ps of its budget, under {args.spare:.1f} ps")
        if tight:
            fail(f"FAIL {args.partition}: at {len(tight)} ports the top leaves less than {args.spare:.1f} ps of the budget")
        closest = min((budgets[port][1] * args.scale - args.shift - used, port, instance)
                      for port, (used, instance, direction) in worst.items())
        print(f"port budgets: PASS {args.partition}, every port inside its budget by at least {args.spare:.1f} ps, "
              f"the closest {closest[2]}/{closest[1]} by {closest[0]:.1f} ps")
        return
    print(f"port budgets: PASS {args.partition}, {len(over)} ports over budget, each covered by the partition's slack or unused")


if __name__ == "__main__":
    main()
