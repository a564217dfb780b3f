#!/usr/bin/env python3
"""Netlist copy without some outputs of its top module."""

import re
import sys


def drop(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        # Turn the output into an inner wire, so that its drivers stay legal
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if not count:
            sys.exit(f"drop_outputs: {top} has no output {name}")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: drop_outputs.py TOP NAME.. < netlist > copy")
    top, names = sys.argv[1], sys.argv[2:]
    sys.stdout.write(drop(sys.stdin.read(), top, names))
    print(f"drop_outputs: {top} without {', '.join(names)}", file=sys.stderr)
