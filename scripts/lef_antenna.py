# ===========================================================================
# lef_antenna.py  Antenna areas of the abstract's signal pins
# ===========================================================================
# openroad -no_splash -exit -python scripts/lef_antenna.py FINAL.odb ABSTRACT.lef
#
# Each figure is written once per routing layer, from the first layer on
# which the block's routed shapes join a gate or diffusion to the pin up to
# the top of the stack. The figure on a layer counts only what the shapes on
# that layer and below join to the pin, because that is all the chip top's
# wires can charge while the layer is etched. Partial metal and cut areas
# are not written.

import re
import sys
from pathlib import Path

import odb

DECIMALS = 4


class AntennaError(Exception):
    pass


# ---------------------------------------------------------------------------
# Shapes and terminals of a net
# ---------------------------------------------------------------------------
class Joiner:
    """Union-find over shapes, each a list of (routing level, rectangle)."""

    def __init__(self):
        self.parent = []
        self.boxes = {}

    def root(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def add(self, boxes):
        node = len(self.parent)
        self.parent.append(node)
        for level, rect in boxes:
            for other, other_rect in self.boxes.get(level, []):
                if touch(rect, other_rect):
                    self.parent[self.root(other)] = self.root(node)
            self.boxes.setdefault(level, []).append((node, rect))
        return node


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def wire_shapes(wire, levels):
    # A via exists once its upper metal is made, and joins through its two
    # metal boxes only.
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [(levels[box.getTechLayer().getName()], (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                         for box in via.getBoxes() if box.getTechLayer().getName() in levels]
            else:
                boxes = [(levels[shape.getTechLayer().getName()], (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            if not boxes:
                raise AntennaError(f"net {wire.getNet().getName()}: a wire shape without a routing layer")
            shapes.append((max(level for level, _ in boxes), boxes))
    return shapes


def layer_value(entries, level, levels):
    # A figure given on a layer holds on that layer and every layer above it,
    # and one given without a layer holds on all of them.
    found = [(levels[layer.getName()] if layer else 0, value) for value, layer in entries]
    found = [item for item in found if item[0] <= level]
    return max(found)[1] if found else 0.0


def terminal_areas(mterm):
    gate = []
    if mterm.hasDefaultAntennaModel():
        gate = mterm.getDefaultAntennaModel().getGateArea()
    return gate, mterm.getDiffArea()


# ---------------------------------------------------------------------------
# Figures of one pin
# ---------------------------------------------------------------------------
def pin_figures(bterm, levels, names):
    """{level: (gate area, diffusion area)} for every level from the pin up."""
    net = bterm.getNet()
    if net is None:
        return {}
    iterms = list(net.getITerms())
    if not iterms:
        return {}
    wire = net.getWire()
    if wire is None:
        raise AntennaError(f"net {net.getName()} of pin {bterm.getName()} has no routed wire")

    pin_boxes = [(levels[box.getTechLayer().getName()], (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    pin_level = min(level for level, _ in pin_boxes)
    pending = [(level, boxes, None) for level, boxes in wire_shapes(wire, levels)]
    pending.append((pin_level, pin_boxes, bterm))
    for iterm in iterms:
        boxes = [(levels[layer.getName()], (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                 for layer, rect in iterm.getGeometries() if layer.getName() in levels]
        if not boxes:
            raise AntennaError(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape on a routing layer")
        pending.append((min(level for level, _ in boxes), boxes, iterm))
    pending.sort(key=lambda item: item[0])

    # Shapes join level by level, from Metal1 up
    joiner = Joiner()
    nodes = {}
    figures = {}
    position = 0
    for level in sorted(names):
        while position < len(pending) and pending[position][0] <= level:
            _, boxes, owner = pending[position]
            node = joiner.add(boxes)
            if owner is not None:
                nodes[owner] = node
            position += 1
        if level < pin_level:
            continue
        pin_root = joiner.root(nodes[bterm])
        gate = diff = 0.0
        loose = []
        for iterm in iterms:
            if joiner.root(nodes[iterm]) != pin_root:
                loose.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
                continue
            gate_entries, diff_entries = terminal_areas(iterm.getMTerm())
            gate += layer_value(gate_entries, level, levels)
            diff += layer_value(diff_entries, level, levels)
        figures[level] = (gate, diff)

    # Every cell pin must hang on the pin once all layers are made
    if loose:
        raise AntennaError(f"pin {bterm.getName()}: the routed shapes do not join {', '.join(loose[:5])} to the pin")
    return figures


# ---------------------------------------------------------------------------
# LEF text
# ---------------------------------------------------------------------------
def antenna_lines(figures, names, indent):
    diff_lines = []
    gate_lines = []
    for level in sorted(figures):
        gate, diff = figures[level]
        if diff > 0 or diff_lines:
            diff_lines.append(f"{indent}ANTENNADIFFAREA {diff:.{DECIMALS}f} LAYER {names[level]} ;")
        if gate > 0 or gate_lines:
            gate_lines.append(f"{indent}  ANTENNAGATEAREA {gate:.{DECIMALS}f} LAYER {names[level]} ;")
    if gate_lines:
        gate_lines.insert(0, f"{indent}ANTENNAMODEL OXIDE1 ;")
    return diff_lines + gate_lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_antenna.py FINAL.odb ABSTRACT.lef")
    db_path, lef_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (db_path, lef_path):
        if not path.is_file():
            sys.exit(f"lef_antenna: {path} is missing")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_path))
    block = db.getChip().getBlock()
    routing = [layer for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    levels = {layer.getName(): layer.getRoutingLevel() for layer in routing}
    names = {level: name for name, level in levels.items()}

    text = lef_path.read_text()
    if "ANTENNA" in text:
        sys.exit(f"lef_antenna: {lef_path} already holds antenna statements")

    # Figures by pin
    written = {}
    bare = []
    try:
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            figures = pin_figures(bterm, levels, names)
            if any(gate > 0 or diff > 0 for gate, diff in figures.values()):
                written[bterm.getName()] = figures
            else:
                bare.append(bterm.getName())
    except AntennaError as error:
        sys.exit(f"lef_antenna: {error}")

    # Statements go ahead of the first PORT of each pin, as in the kit's cell LEF
    inserted = set()

    def insert(match):
        name = match.group(2)
        head, port, rest = match.group(0).partition(f"\n{match.group(1)}  PORT")
        if name not in written or not port:
            return match.group(0)
        inserted.add(name)
        lines = antenna_lines(written[name], names, match.group(1) + "  ")
        return head + "\n" + "\n".join(lines) + port + rest

    text = re.sub(r"^( *)PIN (\S+)\n.*?^\1END \2$", insert, text, flags=re.M | re.S)
    missing = sorted(set(written) - inserted)
    if missing:
        sys.exit(f"lef_antenna: {lef_path} has no PIN with a PORT for {', '.join(missing[:5])}")
    lef_path.write_text(text)

    # Summary
    top = max(names)
    gate_pins = sum(1 for figures in written.values() if figures[top][0] > 0)
    diff_pins = sum(1 for figures in written.values() if figures[top][1] > 0)
    print(f"lef_antenna: {len(written)} of {len(written) + len(bare)} signal pins carry figures, "
          f"{gate_pins} with gate area and {diff_pins} with diffusion area, in {lef_path}")
    for name in bare:
        print(f"lef_antenna: pin {name} joins no gate or diffusion and carries no figure")


if __name__ == "__main__":
    main()
