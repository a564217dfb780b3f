#!/usr/bin/env python3
# Scan chain trace for the shift testbench

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

CLOCK_PORTS = {"clk", "ring_clk"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--report", action="append", default=[], metavar="MODULE=PATH")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Read the level and the partitions linked below it
print(f"trace: reading {' '.join(arguments.netlist)}", flush=True)
modules = netlist.read_netlist(arguments.netlist)
netlist.index_drivers(modules)
top = modules[arguments.top]
reports = {}
for entry in arguments.report:
    name, path = entry.split("=", 1)
    reports[name] = netlist.read_chain_report(path)

# Trace every chain from its scan output back to a scan input
failures = 0
chains = []
on_chain = {}
for port_bit in reversed(top.port_bits("scan_out")):
    bit = int(re.search(r"\[(\d+)\]", port_bit).group(1))
    result = netlist.trace(modules, arguments.top, port_bit)
    length = len(result["flops"])
    inverted = result["inverters"] % 2
    notes = []
    if result["broken"]:
        notes.append(f"broken, {result['broken']}")
    elif result["source"] != f"scan_in[{bit}]":
        notes.append(f"starts at {result['source']}")

    # Compare with the flow's chain report
    expected = reports.get(arguments.top, {}).get(bit)
    if isinstance(expected, tuple):
        instance, pin_bit = expected
        expected = reports.get(top.instances[instance][0], {}).get(pin_bit)
    if expected is None:
        notes.append("no length in the flow's report")
    elif expected != length:
        notes.append(f"the flow reported {expected} flops")

    for flop in result["flops"]:
        if flop in on_chain:
            notes.append(f"{flop} is also on chain {on_chain[flop]}")
        on_chain[flop] = bit
    if notes:
        failures += 1
    chains.append({"bit": bit, "length": -1 if result["broken"] else length, "inverted": inverted,
                   "reported": expected if expected is not None else -1, "traced": 0 if notes else 1,
                   "first": result["flops"][0] if result["flops"] else "-", "notes": notes})
    status = "FAIL " + "; ".join(notes) if notes else "ok"
    print(f"trace: chain {bit:2d} {length:5d} flops, {result['inverters'] - length} inverters besides the flops, "
          f"{'inverting' if inverted else 'not inverting'}, reported {expected}: {status}", flush=True)

# Check that no scan flop is left off the chains
missing = [flop for flop in netlist.scan_flops(modules, arguments.top) if flop not in on_chain]
if missing:
    failures += 1
    print(f"trace: FAIL {len(missing)} scan flops on no chain, such as {missing[0]}", flush=True)
print(f"trace: {len(on_chain)} scan flops on {len(chains)} chains, {failures} faults", flush=True)

# Write the chain table and the device instance for the testbench
os.makedirs(arguments.out, exist_ok=True)
count = len(chains)
lengths = ", ".join(str(chain["length"]) for chain in chains)
inversions = ", ".join(str(chain["inverted"]) for chain in chains)
reported = ", ".join(str(chain["reported"]) for chain in chains)
traced = ", ".join(str(chain["traced"]) for chain in chains)
with open(os.path.join(arguments.out, "scan_chains.svh"), "w") as stream:
    stream.write(f"localparam int CHAINS = {count};\n")
    stream.write(f"localparam int LONGEST = {max(max(chain['length'], chain['reported']) for chain in chains)};\n")
    stream.write(f"localparam int TRACE_FAULTS = {failures};\n")
    stream.write(f"localparam int LENGTH [{count}] = '{{{lengths}}};\n")
    stream.write(f"localparam bit INVERTED [{count}] = '{{{inversions}}};\n")
    stream.write(f"localparam int REPORTED [{count}] = '{{{reported}}};\n")
    stream.write(f"localparam bit TRACED [{count}] = '{{{traced}}};\n")

connections = []
for port in top.ports:
    direction = top.direction[port]
    if port in CLOCK_PORTS:
        connections.append(f".{port}(clock)")
    elif port == "scan_en":
        connections.append(f".{port}(1'b1)")
    elif port in ("scan_in", "scan_out"):
        connections.append(f".{port}({port})")
    elif direction == "input":
        connections.append(f".{port}('0)")
    else:
        connections.append(f".{port}()")
with open(os.path.join(arguments.out, "scan_dut.svh"), "w") as stream:
    stream.write(f"{arguments.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")
