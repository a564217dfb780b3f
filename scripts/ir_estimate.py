#!/usr/bin/env python3
# Static IR drop at a faster clock

import argparse
import json
import math
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$")


def fail(message):
    print(f"ir estimate: FAIL {message}")
    sys.exit(1)


def figure(figures, key):
    value = figures.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"figure {key} is missing or unreadable: {value!r}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="Scale a sign-off report's static IR drop to a faster clock.")
    parser.add_argument("report", help="the sign-off command's report.json of one level")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--factor", type=float, default=1.25, help="ratio of the new clock frequency to the old")
    parser.add_argument("--fixed-mw", type=float, help="power that the sign-off counted at the old clock, the rest "
                        "being at the new clock already; only this much is then scaled")
    arguments = parser.parse_args()
    if arguments.factor < 1.0:
        fail(f"factor {arguments.factor} is below 1, where the bound does not hold")

    print(f"ir estimate: reading {arguments.report}")
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
        figures = report["figures"]
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {arguments.report}: {error}")
    name = report.get("name", "level")

    # Read the power split at sign-off
    power = figure(figures, "power_mw")
    macros = figure(figures, "macro_power_mw")
    leakage = figure(figures, "leakage_power_mw")
    worst = figure(figures, "ir_drop_pct")
    if power <= 0 or macros > power or leakage > power:
        fail(f"power figures do not add up: total {power}, macros {macros}, leakage {leakage}")

    # Read each rail's drop from the ir check's items
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check did not run: status {check.get('status')!r}")
    rails = {}
    for item in check.get("items", []):
        if not str(item.get("name", "")).startswith("drop/"):
            continue
        match = DROP.match(str(item.get("text", "")))
        if not match:
            fail(f"cannot read the item {item.get('name')}: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = (float(match[1]), float(match[2]), match[3])
    if not rails:
        fail("the ir check gives no drop of any rail")
    if abs(max(drop for drop, _, _ in rails.values()) - worst) > 0.0005:
        fail(f"the worst rail does not match ir_drop_pct {worst}")

    # Scale all power but leakage with the clock, or only the power counted at the old clock
    if arguments.fixed_mw is None:
        scaled = arguments.factor * (power - leakage) + leakage
    else:
        if arguments.fixed_mw > macros:
            fail(f"{arguments.fixed_mw} mW at the old clock is more than the macros' {macros} mW")
        scaled = power + (arguments.factor - 1.0) * arguments.fixed_mw
        print(f"ir estimate: {arguments.fixed_mw:.2f} mW counted at the old clock, the rest at the new one")
    ratio = scaled / power
    print(f"ir estimate: {name} at sign-off {power:.2f} mW, macros {macros:.2f} mW, the rest {power - macros:.2f} mW, "
          f"leakage {leakage:.2f} mW")
    print(f"ir estimate: at {arguments.factor:g} times the clock {scaled:.2f} mW, {ratio:.4f} times the sign-off power")
    print(f"{'rail':<6}{'sign-off %':>12}{'mV':>8}{'estimate %':>12}{'bound %':>10}{'limit %':>10}  worst place")
    failed = []
    for rail, (drop, volts, place) in sorted(rails.items()):
        bound = arguments.factor * drop
        estimate = drop * ratio
        print(f"{rail:<6}{drop:>12.4f}{volts:>8.2f}{estimate:>12.4f}{bound:>10.4f}{arguments.limit:>10.2f}  {place}")
        if estimate > arguments.limit:
            failed.append(f"{rail} estimate {estimate:.4f}% over {arguments.limit}%")
    if failed:
        fail(f"{name}: " + ", ".join(failed))
    print(f"ir estimate: PASS {name}: every estimate within {arguments.limit}%")


if __name__ == "__main__":
    main()
