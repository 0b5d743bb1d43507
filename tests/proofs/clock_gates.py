#!/usr/bin/env python3
# ===========================================================================
# clock_gates.py  Gated flops of a netlist as flops with an enable
# ===========================================================================
# python3 clock_gates.py IN.json OUT.json, on a flat Yosys JSON netlist

import json
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}
WITH_ENABLE = set(ENABLED.values()) | {"$sdffce"}

source, target = sys.argv[1:3]
design = json.load(open(source))
if len(design["modules"]) != 1:
    sys.exit("clock_gates: the netlist must be flat, with one module")
(name, module), = design["modules"].items()
cells = module["cells"]
next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def add_cell(kind, inputs, parameters):
    output = new_bit()
    cells[f"$clock_gates${len(cells)}"] = {
        "hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
        "port_directions": {**{port: "input" for port in inputs}, "Y": "output"},
        "connections": {**inputs, "Y": [output]},
    }
    return output


def one(width):
    return format(width, "032b")


# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# The gate's latch is open while CLK is low, so at a rising edge of CLK it
# holds the enable of the cycle before, which is what a flop enable samples.
latches = {}
for cell in cells.values():
    if cell["type"] == "$dlatch":
        if int(cell["parameters"]["WIDTH"], 2) != 1 or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            sys.exit("clock_gates: a latch that is not a clock gate's")
        latches[cell["connections"]["Q"][0]] = (cell["connections"]["EN"][0], cell["connections"]["D"][0])

gated = {}
for cell in cells.values():
    if cell["type"] in ("$and", "$logic_and"):
        pins = [cell["connections"]["A"], cell["connections"]["B"]]
        if all(len(pin) == 1 for pin in pins):
            for latch, other in (pins, pins[::-1]):
                if latch[0] in latches and latches[latch[0]][0] == other[0]:
                    gated[cell["connections"]["Y"][0]] = latches[latch[0]]

clocks = {clock for clock, _ in latches.values()}
if len(clocks) > 1:
    sys.exit("clock_gates: clock gates on more than one clock")

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------
converted = 0
for cell in list(cells.values()):
    kind = cell["type"]
    if kind not in ENABLED and kind not in WITH_ENABLE:
        continue
    clock = cell["connections"]["CLK"][0]
    if clock not in gated:
        continue
    clock, enable = gated[clock]
    parameters = cell["parameters"]
    if kind in WITH_ENABLE:
        previous = cell["connections"]["EN"][0]
        if int(parameters["EN_POLARITY"], 2) == 0:
            previous = add_cell("$not", {"A": [previous]}, {"A_SIGNED": one(0), "A_WIDTH": one(1), "Y_WIDTH": one(1)})
        enable = add_cell("$and", {"A": [previous], "B": [enable]},
                          {"A_SIGNED": one(0), "B_SIGNED": one(0), "A_WIDTH": one(1), "B_WIDTH": one(1),
                           "Y_WIDTH": one(1)})
    else:
        cell["type"] = ENABLED[kind]
        cell["port_directions"]["EN"] = "input"
    cell["connections"]["CLK"] = [clock]
    cell["connections"]["EN"] = [enable]
    parameters["EN_POLARITY"] = one(1)
    converted += 1

# Every flop must now run on one clock, because the proof treats each step as
# one cycle of it.
flops = [cell for cell in cells.values() if cell["type"] in ENABLED or cell["type"] in WITH_ENABLE]
other = {cell["connections"]["CLK"][0] for cell in flops} - clocks
if other or any(int(cell["parameters"]["CLK_POLARITY"], 2) != 1 for cell in flops):
    sys.exit(f"clock_gates: flops on another clock or edge remain ({len(other)} clock nets)")

json.dump(design, open(target, "w"))
print(f"clock_gates: {converted} of {len(flops)} flops moved from {len(latches)} clock gates to enables")
