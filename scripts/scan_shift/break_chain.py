#!/usr/bin/env python3
# Copy of a routed netlist with one scan chain cut

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chain", type=int, default=1)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Pick the flop in the middle of the chain
modules = netlist.read_netlist([arguments.netlist])
netlist.index_drivers(modules)
result = netlist.trace(modules, arguments.top, f"scan_out[{arguments.chain}]")
flop = result["flops"][len(result["flops"]) // 2]
print(f"break: chain {arguments.chain} has {len(result['flops'])} flops, tying the scan input of {flop} low")

# Tie that flop's SI pin low in a copy of the netlist
with open(arguments.netlist) as stream:
    text = stream.read()
start = text.index(f" \\{flop} ")
end = text.index(";", start)
instance = text[start:end]
edited, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
if count != 1:
    sys.exit(f"break: no single SI pin on {flop}")
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as stream:
    stream.write(text[:start] + edited + text[end:])
print(f"break: wrote {arguments.out}")
