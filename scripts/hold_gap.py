#!/usr/bin/env python3
"""Measure the hold gap g between the ECO stage's FF figures and the sign-off command's.

Reads the stage's list of hold ends at FF (reports/4_eco_hold_ff_ends.rpt) and the sign-off command's
per-end hold slacks of the functional mode at FF (timing/func/FF/sta.tsv of a sign-off run), matches
the ends by name, and prints, for the ends that sign-off reads under the target plus a window, the
largest and the mean of (stage slack - sign-off slack). The largest is the gap g: a repair margin of
H + g at the stage keeps sign-off at H or more on those ends. Exits with 1 on a missing or unparsed
file, or when no end matches.
"""

import argparse
import re
import sys

END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def read_stage(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            match = END_LINE.match(line.strip())
            if match:
                name, slack = match.group(1), float(match.group(4))
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def read_signoff(path):
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if len(fields) < 6:
                    raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
                name, slack = fields[5], float(fields[4]) * 1000.0
                slacks[name] = min(slack, slacks.get(name, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True, help="the ECO stage's hold ends at FF")
    parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off run's func mode at FF")
    parser.add_argument("--target", type=float, default=10.0, help="hold target H in ps")
    parser.add_argument("--window", type=float, default=10.0, help="ends within this much over H count, in ps")
    args = parser.parse_args()
    try:
        stage = read_stage(args.stage)
        signoff = read_signoff(args.signoff)
    except (OSError, ValueError) as error:
        print(f"hold gap: FAIL {error}")
        return 1
    if not stage or not signoff:
        print(f"hold gap: FAIL no ends read ({len(stage)} from the stage, {len(signoff)} from sign-off)")
        return 1
    close = {name: slack for name, slack in signoff.items() if slack < args.target + args.window}
    matched = sorted((signoff[name], stage[name] - signoff[name], name) for name in close if name in stage)
    if not matched:
        print(f"hold gap: FAIL none of the {len(close)} ends under {args.target + args.window:g} ps at sign-off "
              "is in the stage's list")
        return 1
    gaps = [gap for _, gap, _ in matched]
    worst = min(signoff.values())
    print(f"hold gap: {args.level}: sign-off hold at FF {worst:.1f} ps; {len(close)} ends under "
          f"{args.target + args.window:g} ps, {len(matched)} of them in the stage's list of {len(stage)}")
    print(f"hold gap: {args.level}: stage minus sign-off, largest {max(gaps):+.1f} ps, mean "
          f"{sum(gaps) / len(gaps):+.1f} ps, smallest {min(gaps):+.1f} ps")
    for slack, gap, name in matched[:5]:
        print(f"  {name}: sign-off {slack:.1f} ps, stage {slack + gap:.1f} ps, gap {gap:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
