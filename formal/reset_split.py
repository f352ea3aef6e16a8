#!/usr/bin/env python3
# ============================================================================
# reset_split.py   one view of HRESETn for every flip-flop
# ============================================================================

"""Rewrite a flattened gate-level netlist so that every flip-flop pin and
output port that HRESETn reaches takes the reset through its own input bit
of the port hreset_view. The gates between HRESETn and that pin are copied
for it, so no two flip-flops share a view. Also writes the port widths as
defines for the harness."""

import argparse
import json
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("sizes")
parser.add_argument("--top", default="reset_split_design")
parser.add_argument("--module", default="reset_split_cut")
parser.add_argument("--views", type=int, default=2048)
parser.add_argument("--expose", nargs="*", default=[],
                    help="internal names made ports, as NAME=PORT")
arguments = parser.parse_args()

design = json.load(open(arguments.netlist))
module = design["modules"][arguments.top]
ports = module["ports"]
cells = module["cells"]
reset_bit = ports["HRESETn"]["bits"][0]

# Flip-flops and latches end a cone, every other cell is combinational
def sequential(cell):
    kind = cell["type"]
    return kind.startswith(("$_DFF", "$_SDFF", "$_ALDFF", "$_DLATCH", "$_SR_", "$_FF_")) or \
        kind in ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                 "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$ff")

next_bit = 1 + max(bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int))
next_bit = max(next_bit, 1 + max(bit for port in ports.values() for bit in port["bits"]
                                 if isinstance(bit, int)))

driver = {}
loads = defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            if cell["port_directions"][pin] == "output":
                driver[bit] = name
            else:
                loads[bit].append((name, pin, index))

# Combinational cells that HRESETn reaches
cone = set()
frontier = [reset_bit]
while frontier:
    bit = frontier.pop()
    for name, pin, index in loads[bit]:
        if name in cone or sequential(cells[name]):
            continue
        cone.add(name)
        for out_pin, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][out_pin] == "output":
                frontier.extend(b for b in bits if isinstance(b, int))

reached = {reset_bit}
for name in cone:
    for pin, bits in cells[name]["connections"].items():
        if cells[name]["port_directions"][pin] == "output":
            reached.update(b for b in bits if isinstance(b, int))

views = []
copies = {}


def fresh():
    global next_bit
    next_bit += 1
    return next_bit - 1


def rebuild(bit, view, memo):
    """The bit as seen through one view: the cone above it copied."""
    if bit == reset_bit:
        return view
    if bit not in reached:
        return bit
    if bit in memo:
        return memo[bit]
    name = driver[bit]
    original = cells[name]
    connections = {}
    for pin, bits in original["connections"].items():
        if original["port_directions"][pin] == "output":
            connections[pin] = [fresh() if isinstance(b, int) else b for b in bits]
            for old, new in zip(bits, connections[pin]):
                memo[old] = new
        else:
            connections[pin] = [rebuild(b, view, memo) for b in bits]
    copy_name = f"{name}$view{len(views)}"
    copies[copy_name] = dict(original, connections=connections, attributes={})
    return memo[bit]


# Every sequential pin and every output port bit in the reach
sinks = []
for name, cell in cells.items():
    if not sequential(cell):
        continue
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            continue
        for index, bit in enumerate(bits):
            if bit in reached:
                sinks.append((cell["connections"][pin], index))
for port in ports.values():
    if port["direction"] == "output":
        for index, bit in enumerate(port["bits"]):
            if bit in reached:
                sinks.append((port["bits"], index))

for bits, index in sinks:
    view = fresh()
    views.append(view)
    bits[index] = rebuild(bits[index], view, {})

if len(views) > arguments.views:
    sys.exit(f"reset_split.py: {len(views)} views needed, only {arguments.views} available")

for name in cone:
    del cells[name]
cells.update(copies)
ports["hreset_view"] = {"direction": "input",
                        "bits": views + [fresh() for _ in range(arguments.views - len(views))]}

# Internal signals made ports keep short names
for rename in arguments.expose:
    old, new = rename.split("=")
    ports[new] = ports.pop(old)

design["modules"] = {arguments.module: module}
json.dump(design, open(arguments.output, "w"))

with open(arguments.sizes, "w") as handle:
    for name, port in sorted(ports.items()):
        handle.write(f"`define WIDTH_{name.upper()} {len(port['bits'])}\n")
print(f"reset_split.py: {len(views)} views of HRESETn through {len(copies)} copied gates")
