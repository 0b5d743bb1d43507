# ===========================================================================
# placement_picture.py  Placed cells of acic coloured by unit
# ===========================================================================
# $PYTHON_EXE scripts/placement_picture.py build/acic/3_place.odb
#   --out runs/acic_placement.png --width 800 [--out LARGE.png --width 2400]
#   [--path worst_setup_path.txt]
# $PYTHON_EXE scripts/placement_picture.py build/acic_rel12/6_final.odb
#   --out runs/acic_layout_units_1_2.png --width 1100
#   --units top --clock-cells --trunk _trunk_ --no-fences

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import klayout.db as kdb
import klayout.lay as klay

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------
# First match wins, so a unit nested in another comes before it.
UNITS = [
    ("Register file",            0xd62728, ("u_detector.u_regfile.",)),
    ("ACS lanes",                0xff7f0e, ("u_detector.g_lane[",)),
    ("Stream in and out",        0xbcbd22, ("u_stream_in.", "u_detector.u_stream_out.")),
    ("Trellis and traceback",    0x9467bd, ("u_detector.",)),
    ("CFAR detection",           0x17becf, ("u_estimator.u_cfar.",)),
    ("Estimator",                0x1f77b4, ("u_estimator.",)),
    ("Regenerator",              0x2ca02c, ("u_regen.",)),
    ("Burst channels",           0x8c564b, ("u_burst_mem.",)),
    ("Sequencer and registers",  0xe377c2, ("u_sequencer.", "u_cfg_regs.", "u_core_reset_sync.", "u_cfg_reset_sync.")),
]
OTHER = ("Buffers, clock, ties", 0xc4c4c4)

# Top-level instances, for --units top
TOP_UNIT = re.compile(r"^(u_[^.]+)\.")
TOP_COLOURS = {
    "u_detector":        0x9467bd,
    "u_estimator":       0x1f77b4,
    "u_burst_mem":       0x8c564b,
    "u_regen":           0x2ca02c,
    "u_cfg_regs":        0xe377c2,
    "u_stream_in":       0xbcbd22,
    "u_sequencer":       0x17becf,
    "u_core_reset_sync": 0xff7f0e,
    "u_cfg_reset_sync":  0xffbb78,
}
SPARE_COLOURS = [0x98df8a, 0xaec7e8, 0xc5b0d5, 0xc49c94, 0xf7b6d2, 0xdbdb8d, 0x9edae5]
INSERTED = ("Inserted by tools", 0xe2e2e2)
CLOCK = ("Clock tree", 0x5a5a5a)
TRUNK_COLOURS = [0xe8000b, 0x000000, 0x0044cc]

# Gates from synthesis, and gates that an ECO copied from a patched netlist
SYNTHESIZED = re.compile(r"^(_\d+_|[a-z0-9]+_cell_\d+)$")
SUPPORT = re.compile(r"^sg13g2_(tie|fill|decap|antenna)")
SRAM = re.compile(r"^RM_IHPSG13")

# Scan, clock and reset pins join every unit, so unit membership is not
# inferred across them.
SKIPPED_PINS = {"CLK", "GCLK", "SCE", "SCD", "RESET_B"}
LARGEST_NET = 24

SRAM_FILL = 0xf2f2f2
OUTLINE = 0x303030
CORE = 0x808080
FENCE = 0x000000
PATH = 0x000000
TEXT = 0x000000


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed DEF, or an OpenROAD database to write one from")
parser.add_argument("--out", action="append", required=True, help="PNG file, once per width")
parser.add_argument("--width", action="append", type=int, help="picture width in pixels, once per --out")
parser.add_argument("--path", help="text file with the instances of a timing path, one a line")
parser.add_argument("--lef", action="append", help="LEF files for the cell sizes (default: the kit's)")
parser.add_argument("--units", choices=("function", "top"), default="function",
                    help="colour by the function table or by top-level instance")
parser.add_argument("--clock-cells", action="store_true", help="give the clock-tree cells a colour of their own")
parser.add_argument("--trunk", help="regular expression for the nets whose routed wires are drawn")
parser.add_argument("--no-fences", action="store_true", help="leave out the channel fences")
arguments = parser.parse_args()
widths = arguments.width or [800]
if len(widths) != len(arguments.out):
    sys.exit("placement_picture: give one --width for every --out")

design = Path(arguments.design)
if not design.is_file():
    sys.exit(f"placement_picture: {design} is missing")

lefs = arguments.lef
if not lefs:
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", *sorted((kit / "sg13g2_sram" / "lef").glob("*.lef"))]

# A database is written out as DEF first, because the picture is drawn by
# KLayout, which does not read OpenROAD databases.
scratch = tempfile.TemporaryDirectory()
if design.suffix == ".odb":
    def_path = Path(scratch.name) / "placed.def"
    script = Path(scratch.name) / "write_def.tcl"
    script.write_text(f"read_db {{{design.resolve()}}}\nwrite_def {{{def_path}}}\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not def_path.is_file():
        sys.exit(f"placement_picture: openroad could not write a DEF of {design}\n{result.stderr}")
else:
    def_path = design

# ---------------------------------------------------------------------------
# Cell sizes
# ---------------------------------------------------------------------------
sizes = {}
for lef in lefs:
    master = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))
            master = None
if not sizes:
    sys.exit("placement_picture: no cell sizes in the LEF files")

# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
text = def_path.read_text()


def statements(name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return [statement for statement in found.group(1).split(";") if statement.strip()] if found else []


def section(name):
    return [statement.split() for statement in statements(name)]


def clean(name):
    return name.replace("\\", "")


scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

# Core from the rows, one row height above the highest
rows_found = [tuple(int(value) for value in found) for found in
              re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
core = None
if rows_found:
    row_bottoms = sorted({y for _, y, _, _ in rows_found})
    row_height = min((upper - lower for lower, upper in zip(row_bottoms, row_bottoms[1:])), default=0)
    core = kdb.DBox(min(x for x, _, _, _ in rows_found) / scale, row_bottoms[0] / scale,
                    max(x + count * step for x, _, count, step in rows_found) / scale,
                    (row_bottoms[-1] + row_height) / scale)

cells = {}
missing = Counter()
for words in section("COMPONENTS"):
    if words[0] != "-":
        continue
    name, master = clean(words[1]), words[2]
    status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        continue
    at = words.index(status)
    x, y, orient = float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]
    if master not in sizes:
        missing[master] += 1
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells[name] = (master, kdb.DBox(x, y, x + width, y + height))
if missing:
    sys.exit(f"placement_picture: no LEF size for {', '.join(sorted(missing))}")
if not cells:
    sys.exit(f"placement_picture: {def_path} has no placed components")

fences = []
for words in [] if arguments.no_fences else section("REGIONS"):
    if words[0] == "-" and "FENCE" in words:
        numbers = [float(word) / scale for word in words[2:] if re.match(r"^-?\d+$", word)]
        fences.append((words[1], kdb.DBox(*numbers[:4])))


def wires(routing):
    """Point lists of the routed segments, without vias and patches."""
    found = []
    for piece in re.split(r"\bNEW\b", routing.split("+")[0]):
        for run in re.split(r"\bVIRTUAL\b", re.split(r"\bRECT\b", piece)[0]):
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", run):
                last = points[-1] if points else None
                points.append(kdb.DPoint(last.x if x == "*" else float(x) / scale,
                                         last.y if y == "*" else float(y) / scale))
            if len(points) >= 2:
                found.append(points)
    return found


trunk_pattern = re.compile(arguments.trunk) if arguments.trunk else None
trunks = {}
nets = []
clock_driven = set()
for statement in statements("NETS"):
    head, _, tail = statement.partition("+")
    words = head.split()
    if not words or words[0] != "-":
        continue
    pins = []
    for index, word in enumerate(words):
        if word == "(" and words[index + 1] != "PIN" and words[index + 2] not in SKIPPED_PINS:
            pins.append(clean(words[index + 1]))
    if 2 <= len(pins) <= LARGEST_NET:
        nets.append(pins)

    # A cell that has any pin but a register's clock on a clock net is a
    # clock buffer, a clock gate or a dummy load.
    if re.search(r"\bUSE\s+CLOCK\b", tail):
        for index, word in enumerate(words):
            if word == "(" and words[index + 1] != "PIN" and words[index + 2] != "CLK":
                clock_driven.add(clean(words[index + 1]))

    name = clean(words[1])
    found = trunk_pattern.search(name) if trunk_pattern else None
    if found and "ROUTED" in tail:
        trunks.setdefault(name[:found.start()], []).extend(wires(tail.split("ROUTED", 1)[1]))
if trunk_pattern and not trunks:
    sys.exit(f"placement_picture: no routed net of {def_path} matches {arguments.trunk}")

# ---------------------------------------------------------------------------
# Units from names and connectivity
# ---------------------------------------------------------------------------
if arguments.units == "top":
    named = sorted({found.group(1) for found in map(TOP_UNIT.match, cells) if found})
    spare = iter(SPARE_COLOURS)
    groups = [(name, TOP_COLOURS.get(name) or next(spare, OTHER[1])) for name in named]
    group_index = {name: index for index, (name, _) in enumerate(groups)}

    def unit_of(name):
        found = TOP_UNIT.match(name)
        return group_index[found.group(1)] if found else None
else:
    groups = [(label, colour) for label, colour, _ in UNITS]

    def unit_of(name):
        for index, (_, _, prefixes) in enumerate(UNITS):
            if name.startswith(prefixes):
                return index
        return None

# Synthesis flattened the netlist, so only registers and clock gates keep
# their hierarchical names. Each synthesized gate takes the unit of the
# nearest named cell through signal nets, with placement buffers passed
# through but still drawn as buffers.
unit = {}
for name, (master, _) in cells.items():
    if SRAM.match(master) or SUPPORT.match(master):
        continue
    found = unit_of(name)
    if found is not None:
        unit[name] = found

neighbours = {}
for pins in nets:
    for pin in pins:
        neighbours.setdefault(pin, []).append(pins)

frontier = list(unit)
inferred = {}
while frontier:
    votes = {}
    for name in frontier:
        for pins in neighbours.get(name, ()):
            for other in pins:
                if other not in unit and other not in inferred and other in cells and not SUPPORT.match(cells[other][0]):
                    votes.setdefault(other, Counter())[unit.get(name, inferred.get(name))] += 1
    for name, count in votes.items():
        inferred[name] = count.most_common(1)[0][0]
    frontier = list(votes)

other_index = len(groups)
clock_index = other_index + 1
colour_of = {}
counts = Counter()
for name, (master, _) in cells.items():
    if SRAM.match(master):
        continue
    if name in unit:
        index = unit[name]
    elif SYNTHESIZED.match(name) and name in inferred:
        index = inferred[name]
    elif arguments.clock_cells and name in clock_driven:
        index = clock_index
    else:
        index = other_index
    colour_of[name] = index
    counts[index] += 1

other = INSERTED if arguments.clock_cells or arguments.units == "top" else OTHER
labels = [label for label, _ in groups] + [other[0]]
if arguments.clock_cells:
    labels.append(CLOCK[0])
for index, label in enumerate(labels):
    print(f"{label:26s} {counts[index]:7d} cells")
synthesized = [name for name in cells if SYNTHESIZED.match(name) and name not in unit]
reached = sum(1 for name in synthesized if name in inferred)
print(f"{reached} synthesized gates given a unit through their nets, {len(synthesized) - reached} left as other")

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("acic_placement")
styles = []


def layer(colour):
    number = len(styles) + 1
    styles.append((number, colour))
    return layout.layer(number, 0)


def outline(target, box, width):
    ring = kdb.Region(box.to_itype(layout.dbu)) - kdb.Region(box.enlarged(-width, -width).to_itype(layout.dbu))
    top.shapes(target).insert(ring)


glyphs = kdb.TextGenerator.default_generator()


def write(target, label, x, y, height):
    region = glyphs.text(label.upper(), layout.dbu, height / glyphs.dheight())
    top.shapes(target).insert(region.moved(kdb.Vector(round(x / layout.dbu), round(y / layout.dbu))))


# Later layers are drawn over earlier ones.
other_layer = layer(other[1])
unit_layers = [layer(colour) for _, colour in groups]
clock_layer = layer(CLOCK[1])
for name, index in colour_of.items():
    target = other_layer if index == other_index else clock_layer if index == clock_index else unit_layers[index]
    top.shapes(target).insert(cells[name][1])

# SRAMs with their instance names
sram_layer = layer(SRAM_FILL)
outline_layer = layer(OUTLINE)
core_layer = layer(CORE)
text_layer = layer(TEXT)
die_box = kdb.DBox(*die)
outline(outline_layer, die_box, 2.0)
if core:
    outline(core_layer, core, 2.0)
srams = 0
for name, (master, box) in cells.items():
    if not SRAM.match(master):
        continue
    top.shapes(sram_layer).insert(box)
    outline(outline_layer, box, 5.0)
    label = name.split(".")[-2] if name.endswith(".u_macro") else name
    write(text_layer, label, box.left + 20.0, box.center().y - 16.0, 32.0)
    srams += 1
if srams == 0:
    sys.exit(f"placement_picture: {def_path} has no SRAM")

# Channel fences
fence_layer = layer(FENCE)
for name, box in fences:
    outline(fence_layer, box, 4.0)
    write(text_layer, name.replace("_", " "), box.right - 300.0, box.center().y - 14.0, 28.0)

# Clock trunks, longest first, over a white edge so that they stand out
# from any unit colour
halo_layer = layer(0xffffff)
trunk_entries = []
lengths = {name: sum(kdb.DPath(points, 0).length() for points in paths) for name, paths in trunks.items()}
for colour, name in zip(TRUNK_COLOURS, sorted(trunks, key=lengths.get, reverse=True)):
    trunk_layer = layer(colour)
    for points in trunks[name]:
        top.shapes(halo_layer).insert(kdb.DPath(points, 14.0, 7.0, 7.0))
        top.shapes(trunk_layer).insert(kdb.DPath(points, 8.0, 4.0, 4.0))
    trunk_entries.append((f"{name} trunk", trunk_layer))
    print(f"{name} trunk: {len(trunks[name])} wires, {lengths[name]:.0f} um")

# Timing path as a line through its cells
path_layer = layer(PATH)
on_path = []
if arguments.path:
    names = [clean(line.strip()) for line in Path(arguments.path).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    on_path = [cells[name][1].center() for name in names if name in cells]
    print(f"{len(on_path)} of {len(names)} path cells found in the design")
    if len(on_path) < 2:
        sys.exit(f"placement_picture: fewer than two cells of {arguments.path} are placed in the design")
    top.shapes(path_layer).insert(kdb.DPath(on_path, 7.0))
    start, end = on_path[0], on_path[-1]
    top.shapes(path_layer).insert(kdb.DBox(start.x - 16.0, start.y - 16.0, start.x + 16.0, start.y + 16.0))
    outline(path_layer, kdb.DBox(end.x - 20.0, end.y - 20.0, end.x + 20.0, end.y + 20.0), 7.0)

# Legend below the die, three columns
order = range(len(groups))
if arguments.units == "top":
    order = sorted(order, key=lambda index: -counts[index])
entries = [(groups[index][0], unit_layers[index]) for index in order]
entries.append((other[0], other_layer))
if arguments.clock_cells:
    entries.append((CLOCK[0], clock_layer))
entries.append(("SRAM", sram_layer))
entries.extend(trunk_entries)
if on_path:
    entries.append(("Worst path, end hollow", path_layer))
column_width = die_box.width() / 3.0
row_height = 52.0
rows = -(-len(entries) // 3)
for index, (label, target) in enumerate(entries):
    x = die_box.left + (index // rows) * column_width
    y = die_box.bottom - 70.0 - (index % rows) * row_height
    swatch = kdb.DBox(x, y, x + 60.0, y + 34.0)
    top.shapes(target).insert(swatch)
    if target == sram_layer:
        outline(outline_layer, swatch, 3.0)
    write(text_layer, label, x + 80.0, y + 2.0, 30.0)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for number, colour in styles:
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = kdb.DBox(die_box.left - 20.0, die_box.bottom - 90.0 - rows * row_height, die_box.right + 20.0, die_box.top + 20.0)
for out, width in zip(arguments.out, widths):
    height = round(width * frame.height() / frame.width())
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(out, width, height, 0, 3, 800.0 / width, frame, False)
    print(f"wrote {out}, {width} x {height}")
