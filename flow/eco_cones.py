# ===========================================================================
# eco_cones.py  Changed registers and their fan-in cones
# ===========================================================================
# python3 flow/eco_cones.py --base BASE.v --patched PATCHED.v --lef CELLS.lef
#   [--lef MACRO.lef ...] --liberty CELLS.lib --out PLAN.json
#
# Synthesis maps the whole design afresh, so the two netlists differ in
# structure far beyond the change. Both are therefore simulated on the same
# random values of registers, ports, macros and clock gates, and a register,
# clock gate or output port whose inputs then differ is changed. Its cone is
# copied whole, back to those boundary cells, which keep their names in the
# layout. Equal values are no proof: the sign-off equivalence check proves
# the patched layout against the patched netlist.
#
# --rebuild GLOB (repeatable) names registers whose cones the patch
# restructures for timing without changing their function. Their data
# inputs count as changed, and their cones are copied back to registers,
# ports, macros and clock gates alone, since any equal signal of the
# released netlist would bring back its slow structure.

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfrbpq?_\d|s?dfrbp_\d|dllrq_\d|dlhq_\d|dlhrq_\d)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d$")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE_COPY = re.compile(r"_part\d+$")
# A register of the layout is the scan twin of the synthesized one and may
# be of another drive strength.
SCAN_FAMILY = re.compile(r"^sg13g2_s?(\w+?)_\d+$")


def register_family(master):
    match = SCAN_FAMILY.match(master)
    return match.group(1) if match else master


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_key(name):
    """Register name without the cell type that synthesis appends."""
    return REGISTER_SUFFIX.sub("", name)


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(liberty):
    """Output functions of the logic cells, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(liberty) as file:
        for line in file:
            match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell and pin:
                text = match.group(1)
                if re.search(r"IQ|int_", text):
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    # Signatures are numbered in one table for both netlists, so that cones
    # compare by number and not by walking shared subtrees again.
    def __init__(self, path, directions):
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        # Statements end in semicolons: the netlists of synthesis and of the
        # layout differ only in where their lines break.
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule", "wire"):
                continue
            if words[0] in ("input", "output"):
                width = re.search(r"\[(\d+):(\d+)\]", statement)
                names = [w for w in words[1:] if not w.startswith("[")]
                target = self.inputs if words[0] == "input" else self.outputs
                for name in names:
                    name = unescape(name.rstrip(","))
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{name}[{bit}]")
                    else:
                        target.add(name)
                continue
            match = INSTANCE.match(statement)
            if not match:
                if words[0] == "endmodule":
                    continue
                raise SystemExit(f"eco_cones: cannot read statement {' '.join(words[:3])}")
            current = {"master": match.group(1), "pins": {}}
            self.cells[unescape(match.group(2))] = current
            for pin, value in CONNECTION.findall(match.group(3)):
                self.connect(current, pin, value)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if re.fullmatch(r"1'[bh][01]", net):
                    continue
                direction = directions.get((cell["master"], pin))
                if direction is None:
                    raise SystemExit(f"eco_cones: no direction for {cell['master']}/{pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}

    # A bus pin takes a concatenation, most significant bit first
    @staticmethod
    def connect(cell, pin, value):
        value = value.strip()
        if not value.startswith("{"):
            cell["pins"][pin] = unescape(value)
            return
        items = [unescape(item) for item in re.split(r"\s*,\s*", value.strip("{} "))]
        for index, item in enumerate(items):
            if not re.fullmatch(r"[^\s']+|1'[bh][01]", item):
                raise SystemExit(f"eco_cones: cannot read {pin} item {item}")
            cell["pins"][f"{pin}[{len(items) - 1 - index}]"] = item

    def kind(self, name):
        master = self.cells[name]["master"]
        if SEQUENTIAL.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if MACRO.match(master):
            return "macro"
        return "logic"

    # The layout's clock tree splits a clock gate into copies named
    # NAME_partN, which stand for the gate of the synthesized netlist.
    def boundary_name(self, name):
        kind = self.kind(name)
        if kind == "register":
            return register_key(name)
        if kind == "clock_gate":
            return CLOCK_GATE_COPY.sub("", name)
        return name

    def value(self, net, functions, boundary_values):
        """Simulated value of a net, from the boundary's values."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top not in self.driver:
                if top in self.inputs:
                    self.memo[top] = boundary_values(("port", top))
                elif re.fullmatch(r"1'[bh]1", top):
                    self.memo[top] = MASK
                elif re.fullmatch(r"1'[bh]0", top):
                    self.memo[top] = 0
                else:
                    raise SystemExit(f"eco_cones: net {top} has no driver")
                stack.pop()
                continue
            cell_name, pin = self.driver[top]
            if self.kind(cell_name) != "logic":
                self.memo[top] = boundary_values((self.boundary_name(cell_name), pin))
                stack.pop()
                continue
            cell = self.cells[cell_name]
            inputs = {p: n for p, n in cell["pins"].items() if self.driver.get(n) != (cell_name, p)}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get((cell["master"], pin))
            if function is None:
                raise SystemExit(f"eco_cones: no function for {cell['master']}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            values["MASK"] = MASK
            self.memo[top] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]

    def input_values(self, name, functions, boundary_values):
        cell = self.cells[name]
        return {pin: self.value(net, functions, boundary_values) for pin, net in cell["pins"].items()
                if self.driver.get(net) != (name, pin)}

    def boundary_cells(self):
        """Registers, clock gates and macros, by their boundary name."""
        cells = {}
        for name in sorted(self.cells):
            if self.kind(name) != "logic":
                key = self.boundary_name(name)
                if key not in cells or name == key:
                    cells[key] = name
        return cells

    def cone(self, nets):
        """Logic cells behind the given nets, up to the boundary."""
        cells = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            cell_name, _ = self.driver[net]
            if self.kind(cell_name) != "logic" or cell_name in cells:
                continue
            cells.add(cell_name)
            for pin, input_net in self.cells[cell_name]["pins"].items():
                if self.driver.get(input_net) != (cell_name, pin):
                    stack.append(input_net)
        return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rebuild", action="append", default=[])
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    functions = read_functions(arguments.liberty)
    generator = random.Random(1)
    drawn = {}

    # One random value per boundary output, the same in both netlists. An
    # inverted output is the inverse of the true one.
    def boundary_values(key):
        if key[-1] == "Q_N":
            return ~boundary_values(key[:-1] + ("Q",)) & MASK
        if key not in drawn:
            drawn[key] = generator.getrandbits(PATTERNS)
        return drawn[key]

    base = Netlist(arguments.base, directions)
    patched = Netlist(arguments.patched, directions)
    base_boundary = base.boundary_cells()
    patched_boundary = patched.boundary_cells()

    # Changed and new boundary cells, and the inputs that changed
    changed = {}
    added = []
    rebuilt = set()
    for key, name in sorted(patched_boundary.items()):
        if key not in base_boundary:
            if patched.kind(name) != "register":
                raise SystemExit(f"eco_cones: new {patched.kind(name)} {name} is not handled")
            added.append(name)
            continue
        base_name = base_boundary[key]
        base_master = base.cells[base_name]["master"]
        patched_master = patched.cells[name]["master"]
        if base_master != patched_master and (patched.kind(name) != "register" or
                                              register_family(base_master) != register_family(patched_master)):
            raise SystemExit(f"eco_cones: {key} changes from {base.cells[base_name]['master']} "
                             f"to {patched.cells[name]['master']}")
        base_values = base.input_values(base_name, functions, boundary_values)
        patched_values = patched.input_values(name, functions, boundary_values)
        pins = {pin: patched.cells[name]["pins"][pin] for pin, value in patched_values.items()
                if base_values.get(pin) != value}
        if patched.kind(name) == "register" and any(fnmatch.fnmatchcase(name, glob) for glob in arguments.rebuild):
            data = patched.cells[name]["pins"].get("D")
            if data not in patched.driver or patched.kind(patched.driver[data][0]) != "logic":
                raise SystemExit(f"eco_cones: rebuilt register {name} has no data input from logic")
            pins["D"] = data
            rebuilt.add(data)
        if pins:
            changed[name] = pins
    for glob in arguments.rebuild:
        if not any(fnmatch.fnmatchcase(name, glob) for name in changed):
            raise SystemExit(f"eco_cones: --rebuild {glob} names no register")
    removed = sorted(set(base_boundary) - set(patched_boundary))
    if removed:
        raise SystemExit(f"eco_cones: {len(removed)} registers or macros removed, first {removed[0]}")

    # Scan chains are stitched in the layout, where the synthesized netlist
    # ties their outputs low; they are the layout's and no part of a change.
    output_ports = []
    for port in sorted(patched.outputs):
        if port.startswith("scan_out"):
            continue
        if port in patched.driver or port in base.driver:
            if base.value(port, functions, boundary_values) != patched.value(port, functions, boundary_values):
                output_ports.append(port)

    # A signal that the released netlist already has, driven by a gate or a
    # register, is taken from there rather than built again. A signal that
    # is nearly constant over the patterns is always built again, since its
    # values say too little of its function.
    reusable = {}
    for net, (cell_name, pin) in sorted(base.driver.items()):
        kind = base.kind(cell_name)
        if kind not in ("logic", "register") or base.cells[cell_name]["master"].startswith("sg13g2_tie"):
            continue
        value = base.value(net, functions, boundary_values)
        ones = bin(value).count("1")
        if not PATTERNS // 32 <= ones <= PATTERNS - PATTERNS // 32:
            continue
        if value not in reusable or (kind == "register" and reusable[value][2] != "register"):
            reusable[value] = (base.boundary_name(cell_name), pin, kind)

    # Cones of the changed inputs and of the new registers, up to the
    # boundary or to a signal that can be reused
    roots = [net for pins in changed.values() for net in pins.values()]
    for name in added:
        cell = patched.cells[name]
        roots.extend(net for pin, net in cell["pins"].items() if patched.driver.get(net) != (name, pin))
    roots.extend(output_ports)
    cone = set()
    reused = {}
    seen = set()
    # The rebuilt cones first, without reuse, then the others
    stack = [(net, False) for net in roots if net not in rebuilt] + [(net, True) for net in sorted(rebuilt)]
    while stack:
        net, whole = stack.pop()
        if net in seen or net not in patched.driver:
            continue
        seen.add(net)
        cell_name, _ = patched.driver[net]
        if patched.kind(cell_name) != "logic":
            continue
        value = patched.value(net, functions, boundary_values)
        if value in reusable and not whole:
            reused[net] = reusable[value]
            continue
        cone.add(cell_name)
        for pin, input_net in patched.cells[cell_name]["pins"].items():
            if patched.driver.get(input_net) != (cell_name, pin):
                stack.append((input_net, whole))

    # Nets: those the copied cells drive are new; the others are found in
    # the layout by the cell and pin that drive them.
    copied = cone | set(added)
    nets = {}
    def describe(net):
        if net in nets:
            return
        if net in reused:
            cell_name, pin, kind = reused[net]
            nets[net] = {"kind": "pin", "cell": cell_name, "pin": pin, "boundary": kind}
        elif net in patched.driver:
            cell_name, pin = patched.driver[net]
            if cell_name in copied:
                nets[net] = {"kind": "new"}
            else:
                nets[net] = {"kind": "pin", "cell": patched.boundary_name(cell_name),
                             "pin": pin, "boundary": patched.kind(cell_name)}
        elif net in patched.inputs:
            nets[net] = {"kind": "port", "port": net}
        else:
            raise SystemExit(f"eco_cones: net {net} has no driver")

    for name in sorted(copied):
        for net in patched.cells[name]["pins"].values():
            describe(net)
    for pins in changed.values():
        for net in pins.values():
            describe(net)
    for port in output_ports:
        describe(port)

    plan = {
        "changed": [{"key": register_key(name), "master": patched.cells[name]["master"],
                     "kind": patched.kind(name), "pins": pins} for name, pins in sorted(changed.items())],
        "added": [{"name": name, "master": patched.cells[name]["master"],
                   "pins": patched.cells[name]["pins"]} for name in added],
        "cells": [{"name": name, "master": patched.cells[name]["master"],
                   "pins": patched.cells[name]["pins"]} for name in sorted(cone)],
        "output_ports": output_ports,
        "nets": nets,
    }
    with open(arguments.out, "w") as file:
        json.dump(plan, file, indent=1, sort_keys=True)

    print(f"eco_cones: {len(changed)} changed, {len(added)} added registers, "
          f"{len(output_ports)} changed output ports, {len(cone)} logic cells copied, {len(reused)} signals reused, "
          f"{sum(1 for n in nets.values() if n['kind'] == 'new')} new nets, "
          f"{sum(1 for n in nets.values() if n['kind'] != 'new')} boundary nets")
    for name, pins in sorted(changed.items()):
        print(f"  changed {name} ({', '.join(sorted(pins))})")
    for name in added:
        print(f"  added   {name}")
    if not changed and not added and not output_ports:
        print("eco_cones: the netlists do not differ", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
