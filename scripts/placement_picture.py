# ===========================================================================
# placement_picture.py  Placed cells of acic coloured by unit
# ===========================================================================
# $PYTHON_EXE scripts/placement_picture.py build/acic/3_place.odb
#   --out runs/acic_placement.png --width 800 [--out LARGE.png --width 2400]
#   [--path worst_setup_path.txt]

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

SYNTHESIZED = re.compile(r"^_\d+_$")
SUPPORT = re.compile(r"^sg13g2_(tie|fill|decap|antenna)")
SRAM = re.compile(r"^RM_IHPSG13")

# Scan, clock and reset pins join every unit, so unit membership is not
# inferred across them.
SKIPPED_PINS = {"CLK", "GCLK", "SCE", "SCD", "RESET_B"}
LARGEST_NET = 24

SRAM_FILL = 0xf2f2f2
OUTLINE = 0x303030
FENCE = 0x000000
PATH = 0x000000
TEXT = 0x000000


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed DEF, or an OpenROAD database to write one from")
parser.add_argument("--out", action="append", required=True, help="PNG file, once per width")
parser.add_argument("--width", action="append", type=int, help="picture width in pixels, once per --out")
parser.add_argument("--path", help="text file with the instances of a timing path, one a line")
parser.add_argument("--lef", action="append", help="LEF files for the cell sizes (default: the kit's)")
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


def section(name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return [statement.split() for statement in found.group(1).split(";") if statement.strip()] if found else []


def clean(name):
    return name.replace("\\", "")


scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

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
for words in section("REGIONS"):
    if words[0] == "-" and "FENCE" in words:
        numbers = [float(word) / scale for word in words[2:] if re.match(r"^-?\d+$", word)]
        fences.append((words[1], kdb.DBox(*numbers[:4])))

nets = []
for words in section("NETS"):
    if words[0] != "-":
        continue
    if "+" in words:
        words = words[:words.index("+")]
    pins = []
    for index, word in enumerate(words):
        if word == "(" and words[index + 1] != "PIN" and words[index + 2] not in SKIPPED_PINS:
            pins.append(clean(words[index + 1]))
    if 2 <= len(pins) <= LARGEST_NET:
        nets.append(pins)

# ---------------------------------------------------------------------------
# Units from names and connectivity
# ---------------------------------------------------------------------------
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

colour_of = {}
counts = Counter()
for name, (master, _) in cells.items():
    if SRAM.match(master):
        continue
    if name in unit:
        index = unit[name]
    elif SYNTHESIZED.match(name) and name in inferred:
        index = inferred[name]
    else:
        index = len(UNITS)
    colour_of[name] = index
    counts[index] += 1

labels = [label for label, _, _ in UNITS] + [OTHER[0]]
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


unit_layers = [layer(OTHER[1])] + [layer(colour) for _, colour, _ in UNITS]
for name, index in colour_of.items():
    target = unit_layers[0] if index == len(UNITS) else unit_layers[index + 1]
    top.shapes(target).insert(cells[name][1])

# SRAMs with their instance names
sram_layer = layer(SRAM_FILL)
outline_layer = layer(OUTLINE)
text_layer = layer(TEXT)
die_box = kdb.DBox(*die)
outline(outline_layer, die_box, 2.0)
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
entries = [(label, unit_layers[index + 1]) for index, (label, _, _) in enumerate(UNITS)]
entries.append((OTHER[0], unit_layers[0]))
entries.append(("SRAM", sram_layer))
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
