#!/usr/bin/env python3
# ===========================================================================
# check_lef_antenna.py  Antenna figures of the abstract against the cells
# ===========================================================================
# python3 scripts/check_lef_antenna.py [--lef build/acic/views/acic.lef]
#   [--def build/acic/final.def]
#
# The figures are recounted from the kit's LEF text and the DEF's nets. Only
# the figure on the top routing layer, where every cell pin of the net hangs
# on the pin, can be recounted without the routing. The figures below it are
# held to their order only.

import argparse
import os
import re
import sys
from pathlib import Path

DESIGN = "acic"
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN = 12

# Half a unit in the fourth decimal, to which the abstract rounds
ROUNDING = 0.00005


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def lef_lines(path):
    # Both the kit's LEF and the abstract give one statement a line.
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    for line in text.splitlines():
        words = line.split("#")[0].replace(";", " ; ").split()
        if words:
            yield words[:-1] if words[-1] == ";" else words


def read_routing_layers(path):
    layers = []
    name = None
    for words in lef_lines(path):
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
        elif words == ["END", name]:
            name = None
        elif name and words == ["TYPE", "ROUTING"]:
            layers.append(name)
    if not layers:
        raise CheckError(f"{path}: no routing layer")
    return layers


def read_macros(path, wanted=None):
    """{macro: {pin: {direction, use, layers, gate, diff, model}}}"""
    macros = {}
    macro = pin = pin_name = None
    in_port = False
    for words in lef_lines(path):
        keyword = words[0]
        if keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            if wanted is None or macro in wanted:
                macros[macro] = {}
        elif macro not in macros:
            continue
        elif pin is None:
            if keyword == "PIN" and len(words) == 2:
                pin_name = words[1]
                pin = {"direction": None, "use": "SIGNAL", "layers": set(), "gate": [], "diff": [], "model": None}
                macros[macro][pin_name] = pin
            elif words == ["END", macro]:
                macro = None
        elif keyword == "PORT":
            in_port = True
        elif words == ["END"]:
            in_port = False
        elif words == ["END", pin_name]:
            pin = None
        elif in_port:
            if keyword == "LAYER":
                pin["layers"].add(words[1])
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "ANTENNAMODEL":
            pin["model"] = words[1]
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                raise CheckError(f"{path}: MACRO {macro} PIN {pin_name}: unreadable {' '.join(words)}")
            try:
                value = float(words[1])
            except ValueError:
                raise CheckError(f"{path}: MACRO {macro} PIN {pin_name}: unreadable {' '.join(words)}")
            if keyword == "ANTENNAGATEAREA" and pin["model"] not in (None, "OXIDE1"):
                continue
            layer = words[3] if len(words) == 4 else None
            pin["gate" if keyword == "ANTENNAGATEAREA" else "diff"].append((layer, value))
    if macro in macros and (macro is not None or pin is not None):
        raise CheckError(f"{path}: ends inside MACRO {macro}")
    return macros


def def_statements(handle, section):
    """Statements of one DEF section, as word lists, with routing cut off."""
    words = []
    for line in handle:
        if line.startswith(f"END {section}"):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    raise CheckError(f"DEF: section {section} has no END")


def read_def(path):
    masters = {}
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                for words in def_statements(handle, "COMPONENTS"):
                    masters[words[1]] = words[2]
            elif line.startswith("NETS "):
                for words in def_statements(handle, "NETS"):
                    end = words.index("+") if "+" in words else len(words)
                    connections = words[2:end]
                    if len(connections) % 4:
                        raise CheckError(f"{path}: net {words[1]}: unreadable connections")
                    pins = []
                    terminals = []
                    for index in range(0, len(connections), 4):
                        opening, owner, terminal, closing = connections[index:index + 4]
                        if opening != "(" or closing != ")":
                            raise CheckError(f"{path}: net {words[1]}: unreadable connection {' '.join(connections[index:index + 4])}")
                        if owner == "PIN":
                            pins.append(terminal.replace("\\", ""))
                        else:
                            terminals.append((owner, terminal))
                    for pin in pins:
                        nets[pin] = (words[1], terminals)
    if not masters or not nets:
        raise CheckError(f"{path}: no COMPONENTS or no NETS")
    return masters, nets


# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
def top_value(entries, order):
    # Figures build up layer by layer, so the one on the highest layer holds
    # every gate or diffusion of the pin.
    if not entries:
        return 0.0
    return max(entries, key=lambda entry: -1 if entry[0] is None else order[entry[0]])[1]


def expected_figures(terminals, masters, cells, order):
    gate = diff = 0.0
    parts = []
    for instance, terminal in terminals:
        master = masters.get(instance)
        if master is None:
            raise CheckError(f"DEF: instance {instance} is not among the components")
        if master not in cells:
            raise CheckError(f"no kit LEF holds MACRO {master}")
        pin = cells[master].get(terminal)
        if pin is None:
            raise CheckError(f"MACRO {master} has no PIN {terminal}")
        gate_area, diff_area = top_value(pin["gate"], order), top_value(pin["diff"], order)
        gate += gate_area
        diff += diff_area
        parts.append((instance, master, terminal, gate_area, diff_area))
    return gate, diff, parts


def check_pin(pin, expected, joined, order, top_layer):
    faults = []
    gate, diff = expected
    if pin["direction"] == "INPUT" and joined and not pin["gate"]:
        faults.append("input without ANTENNAGATEAREA")
    if pin["direction"] == "OUTPUT" and not pin["diff"]:
        faults.append("output without ANTENNADIFFAREA")
    if pin["gate"] and pin["model"] != "OXIDE1":
        faults.append("gate area outside ANTENNAMODEL OXIDE1")
    lowest = min((order[layer] for layer in pin["layers"] if layer in order), default=None)
    if lowest is None:
        faults.append("no port shape on a routing layer")
    for kind, entries, value in (("gate", pin["gate"], gate), ("diffusion", pin["diff"], diff)):
        if not entries:
            if value > 0:
                faults.append(f"{kind} area {value:.4f} um2 on the net, none written")
            continue
        if any(layer not in order for layer, _ in entries):
            faults.append(f"{kind} area without a routing layer")
            continue
        ranked = sorted((order[layer], area) for layer, area in entries)
        levels = [level for level, _ in ranked]
        if levels != list(range(levels[0], len(order))):
            faults.append(f"{kind} area not given on every layer up to {top_layer}")
        if lowest is not None and levels[0] < lowest:
            faults.append(f"{kind} area on a layer below the pin")
        if any(later < earlier for (_, earlier), (_, later) in zip(ranked, ranked[1:])):
            faults.append(f"{kind} area falls from one layer to the next")
        written = ranked[-1][1]
        if abs(written - value) > ROUNDING + 1e-9:
            faults.append(f"{kind} area {written:.4f} um2 on the top layer written, the cells give {value:.4f} um2")
    return faults


def show_pin(label, name, pin, expected, parts):
    print(f"{label} {name}, {pin['direction'].lower()}: cells give gate {expected[0]:.4f} um2, diffusion {expected[1]:.4f} um2")
    for instance, master, terminal, gate, diff in sorted(parts, key=lambda part: -part[3] - part[4])[:SHOWN]:
        print(f"    {instance.replace(chr(92), '')}/{terminal}  {master}  gate {gate:.4f}  diffusion {diff:.4f}")
    if len(parts) > SHOWN:
        print(f"    and {len(parts) - SHOWN} more cell pins")
    for kind, entries in (("gate", pin["gate"]), ("diffusion", pin["diff"])):
        if entries:
            print(f"    written {kind}: " + ", ".join(f"{area:.4f} on {layer}" for layer, area in entries))


def main():
    parser = argparse.ArgumentParser(description="Checks the antenna figures of the block's abstract")
    parser.add_argument("--lef", default=f"build/{DESIGN}/views/{DESIGN}.lef")
    parser.add_argument("--def", dest="def_file", default=f"build/{DESIGN}/final.def")
    parser.add_argument("--kit", default=None, help="libs.ref folder of the kit, from $PDK_ROOT by default")
    arguments = parser.parse_args()

    try:
        if arguments.kit:
            kit = Path(arguments.kit)
        elif "PDK_ROOT" in os.environ:
            kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
        else:
            raise CheckError("PDK_ROOT is not set and no --kit is given")
        routing = read_routing_layers(kit / "sg13g2_stdcell/lef/sg13g2_tech.lef")
        order = {layer: index for index, layer in enumerate(routing)}
        block = read_macros(arguments.lef).get(DESIGN)
        if block is None:
            raise CheckError(f"{arguments.lef}: no MACRO {DESIGN}")
        masters, nets = read_def(arguments.def_file)
        cells = read_macros(kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", set(masters.values()))
        for master in sorted(set(masters.values()) - set(cells)):
            sram = kit / f"sg13g2_sram/lef/{master}.lef"
            if sram.is_file():
                cells.update(read_macros(sram, {master}))
    except CheckError as error:
        print(f"FAIL  {error}")
        print("check_lef_antenna: an input is missing or unreadable")
        return 2

    # Every signal pin against its net
    signals = {name: pin for name, pin in block.items() if pin["use"] not in SUPPLY_USES}
    print(f"Abstract: {len(signals)} signal pins in {arguments.lef}, routing layers {routing[0]} to {routing[-1]}")
    failures = 0
    figures = {}
    bare = []
    for name, pin in sorted(signals.items()):
        try:
            net, terminals = nets.get(name, (None, []))
            if net is None:
                raise CheckError(f"no DEF net reaches pin {name}")
            gate, diff, parts = expected_figures(terminals, masters, cells, order)
        except CheckError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        figures[name] = (gate, diff, parts)
        faults = check_pin(pin, (gate, diff), len(parts), order, routing[-1])
        if faults:
            failures += 1
            print(f"FAIL  {name}: " + "; ".join(faults))
        elif not parts:
            bare.append(name)
    if bare:
        print(f"{len(bare)} pins join no cell pin and carry no figure: {', '.join(bare)}")

    # Example pins in detail
    inputs = [name for name in figures if signals[name]["direction"] == "INPUT"]
    outputs = [name for name in figures if signals[name]["direction"] == "OUTPUT" and re.match(r"^(m_axis|s_axil)_", name)]
    if inputs:
        name = max(inputs, key=lambda item: figures[item][0])
        show_pin("Input with the largest gate area:", name, signals[name], figures[name][:2], figures[name][2])
    if outputs:
        name = max(outputs, key=lambda item: figures[item][1])
        show_pin("AXI output with the largest diffusion area:", name, signals[name], figures[name][:2], figures[name][2])
    if not inputs or not outputs:
        print("FAIL  no input or no AXI output to recount")
        failures += 1

    print(f"check_lef_antenna: {len(signals)} signal pins, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
