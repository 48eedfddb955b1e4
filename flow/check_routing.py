#!/usr/bin/env python3
"""Routing check of one nextpnr run: every net is routed and every global buffer has a network."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True, help="routed netlist written by nextpnr --write")
parser.add_argument("--log", required=True, help="log of the same run")
args = parser.parse_args()

try:
    design = json.load(open(args.json))
    log = open(args.log).read()
except (OSError, ValueError) as error:
    print(f"FAIL: cannot read the run: {error}")
    sys.exit(1)

modules = [module for module in (design.get("modules") or {}).values()
           if not int((module.get("attributes") or {}).get("blackbox", 0) or 0)]
if len(modules) != 1:
    print(f"FAIL: {args.json} holds {len(modules)} modules with contents, not one flattened design")
    sys.exit(1)
module = modules[0]
failures = []

# names and routing of every net bit
names = defaultdict(list)
routing = {}
for name, net in module["netnames"].items():
    text = (net.get("attributes") or {}).get("ROUTING")
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
            if text and text.strip():
                routing[bit] = text
if not routing:
    failures.append(f"{args.json} has no routed net, so it was not written after the route")

drivers = Counter()
loads = Counter()
for cell in module["cells"].values():
    directions = cell.get("port_directions") or {}
    for port, bits in cell["connections"].items():
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if directions.get(port) == "output":
                drivers[bit] += 1
            elif directions.get(port) == "input":
                loads[bit] += 1

# Nets that nextpnr marks global are left to its global router, and router1 skips
# them, so a global buffer that got no network leaves its loads unconnected and
# timed at zero delay.
unrouted = [bit for bit in loads if drivers[bit] and bit not in routing]
if routing:
    for bit in sorted(unrouted, key=lambda bit: -loads[bit])[:20]:
        failures.append(f"net {min(names[bit], key=len)} drives {loads[bit]} inputs and has no routing")
    if len(unrouted) > 20:
        failures.append(f"{len(unrouted) - 20} more nets have no routing")
print(f"nets with loads: {sum(1 for bit in loads if drivers[bit])}, unrouted: {len(unrouted)}")

# global networks
start = log.find("Routing globals...")
if start < 0:
    failures.append("the log has no global routing section")
assigned = {}
for match in re.finditer(r"routing clock net (\S+) using global (\d+)", log[start:] if start >= 0 else ""):
    assigned[match.group(1)] = int(match.group(2))

print()
print(f"{'global buffer':50s} {'net':45s} {'loads':>6s} network")
buffers = 0
for name, cell in sorted(module["cells"].items()):
    if cell["type"] != "DCCA":
        continue
    buffers += 1
    bit = cell["connections"]["CLKO"][0]
    nets = [net for net in names.get(bit, []) if net in assigned]
    network = assigned[nets[0]] if nets else None
    shown = nets[0] if nets else min(names.get(bit, [f"bit {bit}"]), key=len)
    print(f"{name:50s} {shown:45s} {loads[bit]:6d} {'none' if network is None else network}")
    if network is None:
        failures.append(f"global buffer {name} ({shown}, {loads[bit]} loads) was given no global network")
if buffers == 0:
    failures.append("the design has no global buffer")

print()
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print(f"{buffers} global buffers on networks, every net routed")
