# ===========================================================================
# current_density.py  Supply current density against the LEF's DC limits
# ===========================================================================
# openroad -python scripts/current_density.py [build/acic/6_final.odb] [build/signoff/acic/ir]
#
# The drop analysis gives each supply segment's current in amperes, but no
# width, so each segment is matched to the wire, pin or via that carries it.

import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

TECH_LEF = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
BUCKET_UM = 20.0
TOLERANCE_UM = 0.01
VIA_REACH_UM = 4.0

database = Path(sys.argv[1] if len(sys.argv) > 1 else "build/acic/6_final.odb")
folder = Path(sys.argv[2] if len(sys.argv) > 2 else "build/signoff/acic/ir")
for path in (TECH_LEF, database, folder):
    if not path.exists():
        sys.exit(f"current_density: {path} is missing")

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a metal and in mA per
# cut on a via.
limits = {}
for layer, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", TECH_LEF.read_text(), re.S | re.M):
    found = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
    if found:
        limits[layer] = float(found.group(1))
if not limits:
    sys.exit(f"current_density: no DCCURRENTDENSITY in {TECH_LEF}")

# ---------------------------------------------------------------------------
# Supply shapes
# ---------------------------------------------------------------------------
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
order = {layer.getName(): index for index, layer in enumerate(db.getTech().getLayers())}


def bucket_keys(x_min, y_min, x_max, y_max):
    for i in range(int(x_min // BUCKET_UM), int(x_max // BUCKET_UM) + 1):
        for j in range(int(y_min // BUCKET_UM), int(y_max // BUCKET_UM) + 1):
            yield i, j


def um(box):
    return box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units


supplies = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
wires = {}
vias = {}
for net in supplies:
    net_wires = wires[net.getName()] = defaultdict(list)
    net_vias = vias[net.getName()] = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = um(box)
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                cut_boxes = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                if not cut_boxes:
                    continue
                entry = (rect, cut_boxes[0].getTechLayer().getName(), len(cut_boxes))
                for key in bucket_keys(*rect):
                    net_vias[key].append(entry)
            else:
                entry = (rect, box.getTechLayer().getName())
                for key in bucket_keys(*rect):
                    net_wires[(entry[1],) + key].append(entry)
    # Supply pins of cells and macros carry current as part of the grid
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() != "ROUTING":
                continue
            entry = ((rect.xMin() / units, rect.yMin() / units, rect.xMax() / units, rect.yMax() / units),
                     layer.getName())
            for key in bucket_keys(*entry[0]):
                net_wires[(entry[1],) + key].append(entry)


def inside(x, y, rect):
    return (rect[0] - TOLERANCE_UM <= x <= rect[2] + TOLERANCE_UM
            and rect[1] - TOLERANCE_UM <= y <= rect[3] + TOLERANCE_UM)


def wire_width(net, layer, x0, y0, x1, y1):
    """The width across the segment of the narrowest shape holding it. A
    segment between two shapes of one pin takes the narrower of the two."""
    along_x = abs(x1 - x0) >= abs(y1 - y0)

    def holding(x, y):
        return [rect for rect, _ in wires[net].get((layer, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])
                if inside(x, y, rect)]

    first, second = holding(x0, y0), holding(x1, y1)
    both = [rect for rect in first if inside(x1, y1, rect)]
    shapes = both or (first + second if first and second else [])
    if not shapes:
        return None
    return min(rect[3] - rect[1] if along_x else rect[2] - rect[0] for rect in shapes)


def via_cuts(net, lower, upper, points):
    """The cut count of the via between two layers at either node. The
    drop analysis places the two nodes of a via from TopMetal1 down to a
    macro grid's Metal5 strap on each strap's own grid, up to a few um
    apart, so a via that holds neither node but lies in the box of the two
    nodes, widened by VIA_REACH_UM, stands in."""
    between = {name for name, index in order.items() if order[lower] < index < order[upper]}
    for x, y in points:
        for rect, cut_layer, cuts in vias[net].get((int(x // BUCKET_UM), int(y // BUCKET_UM)), []):
            if cut_layer in between and inside(x, y, rect):
                return cut_layer, cuts
    (x0, y0), (x1, y1) = points
    box = (min(x0, x1) - VIA_REACH_UM, min(y0, y1) - VIA_REACH_UM, max(x0, x1) + VIA_REACH_UM, max(y0, y1) + VIA_REACH_UM)
    found = None
    for key in set(bucket_keys(*box)):
        for rect, cut_layer, cuts in vias[net].get(key, []):
            if cut_layer in between and rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]:
                if found is None or cuts < found[1]:
                    found = (cut_layer, cuts)
    return found if found else (None, None)


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------
failures = 0
checked = 0
for net in supplies:
    name = net.getName()
    path = folder / f"{name}.current.csv"
    if not path.is_file():
        print(f"FAIL {path} is missing")
        failures += 1
        continue
    worst = {}
    unmatched = 0
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or len(rows[0]) != 7:
        print(f"FAIL {path} has no segments")
        failures += 1
        continue
    for row in rows[1:]:
        layer0, x0, y0, layer1, x1, y1, amperes = row
        x0, y0, x1, y1, current_ma = float(x0), float(y0), float(x1), float(y1), abs(float(amperes)) * 1e3
        if layer0 == layer1:
            width = wire_width(name, layer0, x0, y0, x1, y1)
            if width is None:
                unmatched += 1
                continue
            layer, capacity = layer0, limits[layer0] * width
        else:
            lower, upper = sorted((layer0, layer1), key=order.get)
            layer, cuts = via_cuts(name, lower, upper, [(x1, y1), (x0, y0)])
            if layer is None:
                unmatched += 1
                continue
            capacity = limits[layer] * cuts
        checked += 1
        ratio = current_ma / capacity
        if ratio > worst.get(layer, (0.0,))[0]:
            worst[layer] = (ratio, current_ma, capacity, x0, y0)
    for layer in sorted(worst, key=order.get):
        ratio, current_ma, capacity, x, y = worst[layer]
        state = "FAIL" if ratio > 1.0 else "ok  "
        print(f"{state} {name:4} {layer:9} {current_ma:9.4f} mA of {capacity:9.4f} mA ({100 * ratio:6.1f}%) at ({x:.2f}, {y:.2f})")
        failures += ratio > 1.0
    if unmatched:
        print(f"FAIL {name}: {unmatched} of {len(rows) - 1} segments lie on no wire or via of the database")
        failures += 1

if not supplies or checked == 0:
    sys.exit("current_density: no segment was checked")
if failures:
    sys.exit(f"current_density: FAIL, {failures} problems")
print(f"current_density: pass, {checked} segments")
