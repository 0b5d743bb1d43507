#!/usr/bin/env python3
# ===========================================================================
# integration_tables.py  Integration note tables from a finished build
# ===========================================================================
# python3 scripts/integration_tables.py --build build/acic
#   --signoff build/signoff/acic --run R17 [--signoff-run S6] [--table pins]
#   [--update doc/integration.rst]
# Without --update the tables are printed; with it, each table of the
# document whose caption starts with the same title is replaced in place.

import argparse
import json
import os
import re
import struct
import sys
from pathlib import Path

DESIGN = "acic"
CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "Slow", "typ": "Typical", "fast": "Fast"}
CLOCKS = ["clk", "cfg_clk", "all"]
RAILS = ["VDD", "VSS"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
TOLERANCE = 0.0005

# Port groups in the order of the tables, matched on the bus name
PORT_GROUPS = [
    ("clk",       re.compile(r"^clk$")),
    ("cfg_clk",   re.compile(r"^cfg_clk$")),
    ("rst_n",     re.compile(r"^rst_n$")),
    ("cfg_rst_n", re.compile(r"^cfg_rst_n$")),
    ("test_mode", re.compile(r"^test_mode$")),
    ("scan_*",    re.compile(r"^scan_")),
    ("s_axis_*",  re.compile(r"^s_axis_")),
    ("m_axis_*",  re.compile(r"^m_axis_")),
    ("s_axil_*",  re.compile(r"^s_axil_")),
]
EDGES = ["south", "west", "north", "east"]

SIGNOFF_POWER = [
    ("Total",                 "power_mw"),
    ("Internal",              "internal_power_mw"),
    ("Switching",             "switching_power_mw"),
    ("Leakage",               "leakage_power_mw"),
    ("Clock network group",   "clock_power_mw"),
    ("Sequential group",      "sequential_power_mw"),
    ("Combinational group",   "combinational_power_mw"),
    ("SRAM macro group",      "macro_power_mw"),
]


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def shown(path):
    # Paths in captions start at the build folder, as in a checkout
    parts = Path(path).resolve().parts
    if "build" in parts:
        index = len(parts) - 1 - parts[::-1].index("build")
        return "/".join(parts[index:])
    return str(path)


def need(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    return Path(path)


def text_lines(path):
    try:
        return need(path).read_text().splitlines()
    except UnicodeDecodeError:
        raise InputError(f"{path}: not a text file")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------
def read_lef(path):
    macro = None
    pin = None
    layer = None
    state = "top"
    ignored = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
    macro_statements = {"FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "PROPERTY"}
    pin_statements = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY"}

    for line_number, raw in enumerate(text_lines(path), 1):
        words = raw.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{line_number}"

        if state == "units":
            if keyword == "END" and words[1:2] == ["UNITS"]:
                state = "top"
            continue

        if state == "top":
            if keyword in ignored:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise InputError(f"{where}: a second MACRO {words[1]}")
                macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                         "pins": {}, "obs": [], "closed": False, "has_obs": False}
                state = "macro"
            elif keyword == "END" and words[1:2] == ["LIBRARY"]:
                break
            else:
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
            continue

        if state == "macro":
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:-1])
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (number(words[1], path, line_number), number(words[3], path, line_number))
            elif keyword == "ORIGIN" and len(words) == 4:
                macro["origin"] = (number(words[1], path, line_number), number(words[2], path, line_number))
            elif keyword in macro_statements:
                pass
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                state = "pin"
            elif keyword == "OBS":
                macro["has_obs"] = True
                layer = None
                state = "obs"
            elif keyword == "END" and words[1:2] == [macro["name"]]:
                macro["closed"] = True
                state = "top"
            else:
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
            continue

        if state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in pin_statements or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif keyword == "END" and words[1:2] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                state = "macro"
            else:
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
            continue

        if state in ("port", "obs"):
            if keyword == "END" and len(words) == 1:
                state = "pin" if state == "port" else "macro"
                continue
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:-1] if word != "MASK"]
                if words[1] == "MASK":
                    values = values[1:]
                if layer is None or len(values) != 4 or words[-1] != ";":
                    raise InputError(f"{where}: cannot parse '{raw.strip()}'")
                x0, y0, x1, y1 = (number(value, path, line_number) for value in values)
                shape = (layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                (pin["shapes"] if state == "port" else macro["obs"]).append(shape)
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise InputError(f"{where}: {keyword} shapes are not read, only RECT")
            else:
                raise InputError(f"{where}: cannot parse '{raw.strip()}'")
            continue

    if macro is None:
        raise InputError(f"{path}: no MACRO section")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["closed"]:
        raise InputError(f"{path}: MACRO {macro['name']} has no END")
    if not macro["has_obs"]:
        raise InputError(f"{path}: MACRO {macro['name']} has no OBS section")
    for rail in RAILS:
        if rail not in macro["pins"]:
            raise InputError(f"{path}: no PIN {rail}")
    if not any(pin["use"] == "SIGNAL" for pin in macro["pins"].values()):
        raise InputError(f"{path}: no signal PIN")
    return macro


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(y0) <= TOLERANCE:
        return "south"
    if abs(x0) <= TOLERANCE:
        return "west"
    if abs(y1 - height) <= TOLERANCE:
        return "north"
    if abs(x1 - width) <= TOLERANCE:
        return "east"
    return None


def group_of(name):
    bus = re.sub(r"\[\d+\]$", "", name)
    for label, pattern in PORT_GROUPS:
        if pattern.search(bus):
            return label
    return None


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = None
        covered = 0.0
        for bottom, top in spans:
            if reach is None or bottom > reach:
                covered += top - bottom
                reach = top
            elif top > reach:
                covered += top - reach
                reach = top
        area += covered * (right - left)
    return area


# ---------------------------------------------------------------------------
# DEF and GDS, for shapes on the chip's layers
# ---------------------------------------------------------------------------
def def_chip_shapes(path):
    counted = {"PINS", "SPECIALNETS", "NETS"}
    section = None
    chip_vias = set()
    found = {layer: 0 for layer in CHIP_LAYERS}
    seen = set()
    layer_words = re.compile(r"\b(TopMetal2|TopVia2\w*)\b")
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            match = re.match(r"^(VIAS|PINS|SPECIALNETS|NETS|COMPONENTS|BLOCKAGES|NONDEFAULTRULES)\s+\d+\s*;", line)
            if match:
                section = match.group(1)
                seen.add(section)
                continue
            if line.startswith("END ") and section and line.split()[1] == section:
                section = None
                continue
            if section == "VIAS":
                via = re.match(r"^\s*-\s+(\S+)", line)
                if via and ("TopVia2" in line or "TopMetal2" in line):
                    chip_vias.add(via.group(1))
            elif section in counted:
                for word in layer_words.findall(line):
                    found["TopMetal2" if word == "TopMetal2" else "TopVia2"] += 1
                for via in chip_vias:
                    if re.search(rf"\b{re.escape(via)}\b", line):
                        found["TopVia2"] += 1
    for section in sorted(counted - seen):
        raise InputError(f"{path}: no {section} section")
    return found


def kit_layer_numbers():
    if "PDK_ROOT" not in os.environ:
        raise InputError("PDK_ROOT is not set, so the GDS layer numbers of the kit are unknown")
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
    numbers = {layer: set() for layer in CHIP_LAYERS}
    for line in text_lines(path):
        words = line.split()
        if len(words) >= 4 and words[0] in numbers and words[-2].isdigit():
            numbers[words[0]].add(int(words[-2]))
    for layer, found in numbers.items():
        if not found:
            raise InputError(f"{path}: no GDS layer number for {layer}")
    return numbers


def gds_chip_shapes(path, numbers):
    data = need(path).read_bytes()
    by_number = {value: layer for layer, values in numbers.items() for value in values}
    found = {layer: 0 for layer in CHIP_LAYERS}
    position = 0
    ended = False
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise InputError(f"{path}: broken record at byte {position}")
        if record == 0x0D and length >= 6:
            layer = struct.unpack_from(">h", data, position + 4)[0]
            if layer in by_number:
                found[by_number[layer]] += 1
        elif record == 0x04:
            ended = True
            break
        position += length
    if not ended:
        raise InputError(f"{path}: no ENDLIB record")
    return found


# ---------------------------------------------------------------------------
# Clock check logs
# ---------------------------------------------------------------------------
def read_clock_log(path, corner):
    summary = re.compile(r"^(\S+)\s+(\S+)\s+sinks\s+(\d+)\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)\s+skew\s+(\S+)\s+ns$")
    extreme = re.compile(r"^(earliest|latest)\s+(\S+)\s+ns\s+at\s+(\S+)$")
    sram = re.compile(r"^sram\s+(\S+)\s+(\S+)\s+clock\s+(\S+)\s+captures\s+(\d+)\s+mean\s+(\S+)\s+lead\s+(\S+)\s+ns$")
    verdict = re.compile(r"^clock_insertion: (?:pass|(\d+) failures) at (\S+)$")
    clocks, extremes, srams, failures = {}, {}, [], []
    result = None

    for line_number, raw in enumerate(text_lines(path), 1):
        line = raw.strip()
        if not line:
            continue
        where = f"{path}:{line_number}"
        if match := summary.match(line):
            name, at = match.group(1), match.group(2)
            if at != corner:
                raise InputError(f"{where}: corner {at}, expected {corner}")
            values = [number(value, path, line_number) for value in match.group(4, 5, 6, 7)]
            clocks[name] = {"sinks": int(match.group(3)), "min": values[0], "mean": values[1],
                            "max": values[2], "skew": values[3]}
        elif match := extreme.match(line):
            extremes[match.group(1)] = (number(match.group(2), path, line_number), match.group(3))
        elif match := sram.match(line):
            if match.group(1) != corner:
                raise InputError(f"{where}: corner {match.group(1)}, expected {corner}")
            srams.append({"name": match.group(2), "clock": number(match.group(3), path, line_number),
                          "captures": int(match.group(4)), "mean": number(match.group(5), path, line_number),
                          "lead": number(match.group(6), path, line_number)})
        elif line.startswith("FAIL "):
            failures.append(line[5:])
        elif match := verdict.match(line):
            if match.group(2) != corner:
                raise InputError(f"{where}: corner {match.group(2)}, expected {corner}")
            result = "pass" if match.group(1) is None else f"{match.group(1)} failures"
        else:
            raise InputError(f"{where}: cannot parse '{line}'")

    for name in CLOCKS:
        if name not in clocks:
            raise InputError(f"{path}: no line for clock {name}")
    for label in ("earliest", "latest"):
        if label not in extremes:
            raise InputError(f"{path}: no {label} sink line")
    if not srams:
        raise InputError(f"{path}: no SRAM clock lead line")
    if result is None:
        raise InputError(f"{path}: no closing clock_insertion line, so the check did not finish")
    if len(failures) != (0 if result == "pass" else int(result.split()[0])):
        raise InputError(f"{path}: {len(failures)} FAIL lines against '{result}'")
    return {"clocks": clocks, "extremes": extremes, "srams": srams, "failures": failures, "result": result}


# ---------------------------------------------------------------------------
# Sign-off report
# ---------------------------------------------------------------------------
def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}:{error.lineno}: not JSON ({error.msg})")
    for key in ("figures", "checks"):
        if not isinstance(report.get(key), dict):
            raise InputError(f"{path}: no '{key}' section")
    return report


def check_of(report, path, name):
    check = report["checks"].get(name)
    if not isinstance(check, dict) or "items" not in check:
        raise InputError(f"{path}: no checks.{name} section")
    return check


def item_text(check, path, section, name):
    for item in check["items"]:
        if item.get("name") == name:
            return item.get("status"), item.get("text", "")
    raise InputError(f"{path}: no item {name} in checks.{section}")


def figure(report, path, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no figure {name}")
    return float(value)


def read_ir_log(path):
    found = {}
    patterns = {"net": r"^Net\s*:\s*(\S+)$",
                "average": r"^Average IR drop\s*:\s*(\S+)\s+V$", "worst": r"^Worstcase IR drop\s*:\s*(\S+)\s+V$"}
    lines = text_lines(path)
    for line_number, raw in enumerate(lines, 1):
        for key, pattern in patterns.items():
            match = re.match(pattern, raw.strip())
            if match and key not in found:
                found[key] = match.group(1) if key == "net" else number(match.group(1), path, line_number)
    for key in patterns:
        if key not in found:
            raise InputError(f"{path}: no '{key}' line in the IR report")
    return found


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
def table(caption, header, rows, right=()):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        parts = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            parts.append(str(cell).rjust(width) if index in right else str(cell).ljust(width))
        return "  ".join(parts).rstrip()

    body = [f".. table:: {caption}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule, ""]
    return "\n".join(body)


def um(value):
    return f"{value:.2f}"


def ns(value):
    return f"{value:.3f}"


def literal(name):
    return f"``{name}``"


def spread(values, format_value):
    low, high = min(values), max(values)
    if high - low <= TOLERANCE:
        return format_value(low)
    return f"{format_value(low)} to {format_value(high)}"


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def outline_table(lef, source, run):
    width, height = lef["size"]
    signals = [pin for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    rows = [
        ["Macro", literal(lef["name"])],
        ["Class", lef["class"] or "."],
        ["Size (um)", f"{um(width)} x {um(height)}"],
        ["Origin", f"{lef['origin'][0]:g}, {lef['origin'][1]:g} (south-west corner)"],
        ["Signal pins", str(len(signals))],
        ["Supply pins", ", ".join(literal(rail) for rail in RAILS)],
    ]
    return table(f"Abstract outline, {run} ({source})", ["Item", "Value"], rows)


def pins_table(lef, source, run):
    width, height = lef["size"]
    groups = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        label = group_of(name)
        if label is None:
            raise InputError(f"{source}: PIN {name} belongs to no port group")
        if not pin["shapes"]:
            raise InputError(f"{source}: PIN {name} has no shape")
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, width, height)
            if edge is None:
                raise InputError(f"{source}: PIN {name} has a shape on no die edge")
            entry = groups.setdefault((label, edge, layer), {"pins": set(), "low": None, "high": None})
            low, high = (rect[0], rect[2]) if edge in ("south", "north") else (rect[1], rect[3])
            entry["pins"].add(name)
            entry["low"] = low if entry["low"] is None else min(entry["low"], low)
            entry["high"] = high if entry["high"] is None else max(entry["high"], high)

    order = [label for label, _ in PORT_GROUPS]
    rows = []
    for (label, edge, layer), entry in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), EDGES.index(item[0][1]), item[0][2])):
        rows.append([literal(label), edge.capitalize(), layer, str(len(entry["pins"])),
                     f"{um(entry['low'])} to {um(entry['high'])}"])
    for label in order:
        if not any(row[0] == literal(label) for row in rows):
            raise InputError(f"{source}: no PIN of the port group {label}")
    return table(f"Pins by edge and layer, {run} ({source})",
                 ["Ports", "Edge", "Layer", "Pins", "Span used (um)"], rows, right={3})


def obstruction_table(lef, source, run):
    width, height = lef["size"]
    layers = {}
    for layer, rect in lef["obs"]:
        layers.setdefault(layer, []).append(rect)
    if not layers:
        raise InputError(f"{source}: the OBS section holds no shape")
    rows = []
    for layer, rects in layers.items():
        x0, y0 = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        x1, y1 = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        clipped = [(max(r[0], 0.0), max(r[1], 0.0), min(r[2], width), min(r[3], height)) for r in rects]
        share = 100.0 * union_area([r for r in clipped if r[2] > r[0] and r[3] > r[1]]) / (width * height)
        rows.append([layer, str(len(rects)), f"{um(x0)}, {um(y0)} to {um(x1)}, {um(y1)}", f"{share:.1f}"])
    return table(f"Obstructions of the abstract, {run} ({source})",
                 ["Layer", "Rectangles", "Extent (um)", "Die covered (%)"], rows, right={1, 3})


def supply_table(lef, source, run):
    width, height = lef["size"]
    rows = []
    for rail in RAILS:
        pin = lef["pins"][rail]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            raise InputError(f"{source}: PIN {rail} has shapes on {', '.join(layers) or 'no layer'}, expected {SUPPLY_LAYER} only")
        rects = [rect for _, rect in pin["shapes"]]
        vertical = [rect for rect in rects if rect[3] - rect[1] >= height - TOLERANCE]
        horizontal = [rect for rect in rects if rect[2] - rect[0] >= width - TOLERANCE]
        if vertical and not horizontal:
            straps, direction = vertical, "Vertical"
            centres = sorted((rect[0] + rect[2]) / 2 for rect in straps)
            widths = [rect[2] - rect[0] for rect in straps]
        elif horizontal and not vertical:
            straps, direction = horizontal, "Horizontal"
            centres = sorted((rect[1] + rect[3]) / 2 for rect in straps)
            widths = [rect[3] - rect[1] for rect in straps]
        else:
            raise InputError(f"{source}: PIN {rail} has no straps across the die in one direction")
        pitch = spread([b - a for a, b in zip(centres, centres[1:])], um) if len(centres) > 1 else "."
        x0, y0 = min(rect[0] for rect in rects), min(rect[1] for rect in rects)
        x1, y1 = max(rect[2] for rect in rects), max(rect[3] for rect in rects)
        rows.append([literal(rail), SUPPLY_LAYER, str(len(rects)), str(len(straps)), direction,
                     spread(widths, um), pitch, um(centres[0]), f"{um(x0)}, {um(y0)} to {um(x1)}, {um(y1)}"])
    return table(f"Supply pins, {run} ({source})",
                 ["Net", "Layer", "Shapes", "Straps", "Direction", "Width (um)", "Pitch (um)", "First centre (um)", "Extent (um)"],
                 rows, right={2, 3})


def chip_layer_table(lef, lef_source, def_path, gds_path, run):
    numbers = kit_layer_numbers()
    in_lef = {layer: 0 for layer in CHIP_LAYERS}
    for pin in lef["pins"].values():
        for layer, _ in pin["shapes"]:
            if layer in in_lef:
                in_lef[layer] += 1
    for layer, _ in lef["obs"]:
        if layer in in_lef:
            in_lef[layer] += 1
    in_def = def_chip_shapes(def_path)
    in_gds = gds_chip_shapes(gds_path, numbers)
    gds_layers = ", ".join(f"{layer} {'/'.join(str(value) for value in sorted(numbers[layer]))}" for layer in CHIP_LAYERS)
    rows = [
        [f"{lef_source}, pins and obstructions"] + [str(in_lef[layer]) for layer in CHIP_LAYERS],
        [f"{shown(def_path)}, pins, special nets and nets"] + [str(in_def[layer]) for layer in CHIP_LAYERS],
        [f"{shown(gds_path)}, GDS layers {gds_layers}"] + [str(in_gds[layer]) for layer in CHIP_LAYERS],
    ]
    return table(f"Shapes of the block on the chip's layers, {run}",
                 ["Source", "TopMetal2", "TopVia2"], rows, right={1, 2})


def clock_tables(build, run):
    logs = {corner: read_clock_log(build / "logs" / f"check_clock_{corner}.log", corner) for corner in CORNERS}
    source = shown(build / "logs") + "/check_clock_{slow,typ,fast}.log"

    rows = []
    for corner in CORNERS:
        for name in CLOCKS:
            entry = logs[corner]["clocks"][name]
            notes = [text[len(name) + 1:] for text in logs[corner]["failures"] if text.startswith(name + " ")]
            rows.append([CORNER_NAMES[corner], literal(name) if name != "all" else "All", str(entry["sinks"]),
                         ns(entry["min"]), ns(entry["mean"]), ns(entry["max"]), ns(entry["skew"]),
                         "; ".join(notes) or "within limits"])
    insertion = table(f"Clock insertion delay from the clock pins, {run} ({source})",
                      ["Corner", "Clock", "Sinks", "Min (ns)", "Mean (ns)", "Max (ns)", "Skew (ns)", "Check"],
                      rows, right={2, 3, 4, 5, 6})

    rows = []
    for corner in CORNERS:
        for label in ("earliest", "latest"):
            value, pin = logs[corner]["extremes"][label]
            rows.append([CORNER_NAMES[corner], label.capitalize(), ns(value), literal(pin)])
    extremes = table(f"Earliest and latest clock sinks, {run} ({source})",
                     ["Corner", "Sink", "Delay (ns)", "Clock pin"], rows, right={2})

    names = [entry["name"] for entry in logs[CORNERS[0]]["srams"]]
    by_corner = {corner: {entry["name"]: entry for entry in logs[corner]["srams"]} for corner in CORNERS}
    rows = []
    for name in names:
        row = [literal(name), str(by_corner[CORNERS[0]][name]["captures"])]
        for corner in CORNERS:
            entry = by_corner[corner].get(name)
            if entry is None:
                raise InputError(f"{build / 'logs' / f'check_clock_{corner}.log'}: no SRAM line for {name}")
            row += [ns(entry["clock"]), f"{entry['lead']:+.3f}"]
        rows.append(row)
    header = ["SRAM", "Capture flops"]
    for corner in CORNERS:
        header += [f"{CORNER_NAMES[corner]} clock (ns)", f"{CORNER_NAMES[corner]} lead (ns)"]
    lead = table(f"SRAM clock and its lead on the capture flops, {run} ({source})",
                 header, rows, right=set(range(1, len(header))))
    return [insertion, extremes, lead]


def scan_table(build, run):
    path = build / "scan_chains.txt"
    header = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$")
    chains = []
    for line_number, raw in enumerate(text_lines(path), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        if match := header.match(raw.strip()):
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "input": match.group(3),
                           "output": match.group(4), "length": int(match.group(5)), "flops": 0})
        elif raw.startswith("  ") and len(raw.split()) == 1 and chains:
            chains[-1]["flops"] += 1
        else:
            raise InputError(f"{path}:{line_number}: cannot parse '{raw.strip()}'")
    if not chains:
        raise InputError(f"{path}: no chain")
    rows = []
    for chain in chains:
        if chain["flops"] != chain["length"]:
            raise InputError(f"{path}: chain {chain['index']} lists {chain['flops']} flops against its length {chain['length']}")
        rows.append([str(chain["index"]), literal(chain["clock"]), literal(chain["input"]), literal(chain["output"]),
                     f"{chain['length']:,}"])
    rows.append(["All", ".", ".", ".", f"{sum(chain['length'] for chain in chains):,}"])
    return table(f"Scan chains, {run} ({shown(path)})", ["Chain", "Clock", "Input", "Output", "Flops"], rows, right={4})


def signoff_tables(signoff, run):
    path = signoff / "report.json"
    source = shown(path)
    report = read_report(path)

    ir = check_of(report, path, "ir")
    rows = []
    for rail in RAILS:
        status, text = item_text(ir, path, "ir", f"drop/{rail}")
        match = re.match(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (\S+) \((\S+), (\S+)\)$", text)
        if not match:
            raise InputError(f"{path}: cannot parse checks.ir drop/{rail} '{text}'")
        log = read_ir_log(signoff / "ir" / f"{rail}.log")
        if log["net"] != rail:
            raise InputError(f"{signoff / 'ir' / f'{rail}.log'}: reports net {log['net']}, expected {rail}")
        percent, limit, worst, instance, x, y = match.groups()
        rows.append([literal(rail), worst, f"{float(percent):.3f}", limit,
                     f"{1000 * log['average']:.2f}", f"{literal(instance)}, {float(x):.1f}, {float(y):.1f}", status])
    ir_table = table(f"Static IR drop per rail, {run} ({source}, averages from {shown(signoff / 'ir')}/<rail>.log)",
                     ["Rail", "Worst (mV)", "Worst (%)", "Limit (%)", "Average (mV)", "Worst cell, x, y (um)", "Check"],
                     rows, right={1, 2, 3, 4})

    power = check_of(report, path, "power")
    status, text = item_text(power, path, "power", "total")
    # The run is named by its plusargs, which release 1.1 gives with spaces
    match = re.match(r"^\S+ mW on the run (.+), mode (\S+), corner (\S+)$", text)
    test = re.search(r"(?:^|[ ,+])test=([^ ,]+)", match.group(1)) if match else None
    if not match or not test:
        raise InputError(f"{path}: cannot parse checks.power total '{text}'")
    test = test.group(1)
    mode, corner = match.group(2), match.group(3)
    rows = [[name, f"{figure(report, path, key):.3f} mW"] for name, key in SIGNOFF_POWER]
    rows += [["Activity window", f"{figure(report, path, 'workload_ns') / 1000:.1f} us"],
             ["Energy in the window", f"{figure(report, path, 'workload_energy_nj') / 1000:.2f} uJ"]]
    power_table = table(f"Power on test {test}, mode {mode}, corner {corner}, {run} ({source})",
                        ["Item", "Value"], rows, right={1})
    return [ir_table, power_table]


# ---------------------------------------------------------------------------
# Document update
# ---------------------------------------------------------------------------
def caption_title(caption):
    # The title is the caption up to its first comma
    return caption.split(",", 1)[0].strip()


def update_document(path, tables):
    # Replaces each table block (the directive, its blank line and its
    # indented body) whose title matches exactly one generated table
    lines = path.read_text().split("\n")
    for generated in tables:
        title = caption_title(generated.split("\n", 1)[0][len(".. table:: "):])
        starts = [index for index, line in enumerate(lines)
                  if line.startswith(".. table:: ") and caption_title(line[len(".. table:: "):]) == title]
        if len(starts) != 1:
            raise InputError(f"{path}: {len(starts)} tables titled '{title}', expected one")
        start = starts[0]
        end = start + 1
        while end < len(lines) and (lines[end] == "" or lines[end].startswith("   ")):
            end += 1
        while lines[end - 1] == "":
            end -= 1
        new = generated.rstrip("\n").split("\n")
        lines[start:end] = new
    path.write_text("\n".join(lines))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
TABLES = ["outline", "pins", "obstructions", "supplies", "chip-layers",
          "insertion", "sinks", "sram", "scan", "ir", "power"]


def main():
    parser = argparse.ArgumentParser(description="Integration note tables from a finished build")
    parser.add_argument("--build", required=True, type=Path, help="build folder of the block (build/acic)")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off folder of the block (build/signoff/acic)")
    parser.add_argument("--run", required=True, help="run that made the build, named in every caption")
    parser.add_argument("--signoff-run", help="sign-off run, named with --run in the sign-off captions")
    parser.add_argument("--table", choices=TABLES + ["all"], default="all", help="one table only")
    parser.add_argument("--update", type=Path, help="document whose tables are replaced in place")
    arguments = parser.parse_args()
    run = arguments.run
    signoff_run = f"sign-off run {arguments.signoff_run} of {run}" if arguments.signoff_run else run
    wanted = TABLES if arguments.table == "all" else [arguments.table]
    build = arguments.build

    try:
        lef_path = build / "views" / f"{DESIGN}.lef"
        lef_source = shown(lef_path)
        lef = read_lef(lef_path) if set(wanted) & set(TABLES[:5]) else None
        clocks = clock_tables(build, run) if set(wanted) & {"insertion", "sinks", "sram"} else None
        signoff = signoff_tables(arguments.signoff, signoff_run) if set(wanted) & {"ir", "power"} else None
        producers = {
            "outline":      lambda: outline_table(lef, lef_source, run),
            "pins":         lambda: pins_table(lef, lef_source, run),
            "obstructions": lambda: obstruction_table(lef, lef_source, run),
            "supplies":     lambda: supply_table(lef, lef_source, run),
            "chip-layers":  lambda: chip_layer_table(lef, lef_source, build / "final.def",
                                                     build / "views" / f"{DESIGN}.gds", run),
            "insertion":    lambda: clocks[0],
            "sinks":        lambda: clocks[1],
            "sram":         lambda: clocks[2],
            "scan":         lambda: scan_table(build, run),
            "ir":           lambda: signoff[0],
            "power":        lambda: signoff[1],
        }
        output = [producers[name]() for name in wanted]
        if arguments.update:
            update_document(arguments.update, output)
    except InputError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"integration_tables: {error.filename}: {error.strerror}", file=sys.stderr)
        return 1

    if not arguments.update:
        sys.stdout.write("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
