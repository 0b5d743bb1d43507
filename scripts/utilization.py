# ===========================================================================
# utilization.py  Starting and final utilization of acic
# ===========================================================================
# openroad -no_splash -exit -python scripts/utilization.py FLOORPLAN.odb [FINAL.odb]
#
# Starting utilization is the floorplan's own figure: the synthesized cells
# at scan size plus the SRAMs, before ties, buffers and clock cells, over
# the core. Only it is judged. The final figure counts every placed cell
# except fill and decap, plus the SRAMs, over the core.

import re
import sys
from pathlib import Path

import odb

TARGET_PCT = 53.0
TOLERANCE_PCT = 2.0

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
ANTENNA = re.compile(r"^sg13g2_antenna")
PLAIN_FLOP = re.compile(r"^sg13g2_(dfrbpq?_\d)$")


def fail(message):
    sys.exit(f"utilization: FAIL, {message}")


def load(path):
    if not path.is_file():
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    return db, block


def core_um2(block):
    core = block.getCoreArea()
    units = block.getDbUnitsPerMicron()
    if core.dx() == 0 or core.dy() == 0:
        fail("the database has no core area")
    return core.dx() * core.dy() / units**2, core.dx() / units, core.dy() / units


def area_um2(block, master):
    return master.getWidth() * master.getHeight() / block.getDbUnitsPerMicron()**2


# ---------------------------------------------------------------------------
# Target of the flow
# ---------------------------------------------------------------------------
settings = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
setting = re.search(r"^set\s+utilization\s+([\d.]+)", settings.read_text(), re.M) if settings.is_file() else None
if setting is None:
    fail(f"no utilization setting in {settings}")
if abs(100.0 * float(setting.group(1)) - TARGET_PCT) > 1e-6:
    fail(f"the floorplan is sized for {100.0 * float(setting.group(1)):.1f}%, not {TARGET_PCT:.0f}%")

paths = [Path(arg) for arg in sys.argv[1:]]
if not 1 <= len(paths) <= 2:
    sys.exit("usage: utilization.py FLOORPLAN.odb [FINAL.odb]")

# ---------------------------------------------------------------------------
# Starting utilization
# ---------------------------------------------------------------------------
db, block = load(paths[0])
recorded = odb.dbDoubleProperty.find(block, "utilization_start")
start_area = odb.dbDoubleProperty.find(block, "start_area_um2")
if recorded is None or start_area is None:
    fail(f"{paths[0]} carries no starting utilization from the floorplan")
core_area, core_width, core_height = core_um2(block)
start = 100.0 * start_area.getValue() / core_area
if abs(start - recorded.getValue()) > 0.01:
    fail(f"the floorplan recorded {recorded.getValue():.2f}%, but its area over this core "
         f"({core_width:.2f} x {core_height:.2f} um) gives {start:.2f}%")

# Recount of the floorplan's cells. Synthesis leaves a few tie cells that
# the floorplan counted before it spread them out one per pin, so the
# record may exceed the recount without ties by at most the tie area.
cells = macros = ties = 0.0
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros += area_um2(block, master)
    elif TIE.match(master.getName()):
        ties += area_um2(block, master)
    elif not FILL.match(master.getName()) and not ANTENNA.match(master.getName()):
        plain = PLAIN_FLOP.match(master.getName())
        twin = db.findMaster(f"sg13g2_s{plain.group(1)}") if plain else None
        cells += area_um2(block, twin or master)
        placed += inst.isPlaced()
print(f"start  {paths[0]}")
print(f"       cells at scan size {start_area.getValue() - macros:10.0f} um2   SRAMs {macros:.0f} um2")
print(f"       core {core_width:.2f} x {core_height:.2f} um = {core_area:.0f} um2")
print(f"       starting utilization {start:.2f}%   with ties {100.0 * (start_area.getValue() + ties) / core_area:.2f}%")
if placed == 0:
    excess = start_area.getValue() - cells - macros
    print(f"       recount without ties {100.0 * (cells + macros) / core_area:.2f}%, {excess:.1f} um2 under the record")
    if not 0.0 <= excess <= ties + 0.01:
        fail(f"the recount of {paths[0]} ({cells + macros:.0f} um2) does not match the record "
             f"({start_area.getValue():.0f} um2)")
else:
    print("       no recount, the standard cells are already placed")

# ---------------------------------------------------------------------------
# Final utilization
# ---------------------------------------------------------------------------
if len(paths) == 2:
    db, block = load(paths[1])
    core_area, core_width, core_height = core_um2(block)
    cells = macros = 0.0
    count = fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += area_um2(block, master)
        elif FILL.match(master.getName()):
            fill += 1
        else:
            cells += area_um2(block, master)
            count += 1
    print(f"final  {paths[1]}")
    print(f"       {count} cells {cells:.0f} um2 ({fill} fill and decap cells left out)   SRAMs {macros:.0f} um2")
    print(f"       core {core_width:.2f} x {core_height:.2f} um = {core_area:.0f} um2")
    print(f"       final utilization {100.0 * (cells + macros) / core_area:.2f}%")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if abs(start - TARGET_PCT) > TOLERANCE_PCT:
    fail(f"starting utilization {start:.2f}% is not within {TOLERANCE_PCT:.0f} points of {TARGET_PCT:.0f}%")
print(f"utilization: pass, starting utilization {start:.2f}% is within {TOLERANCE_PCT:.0f} points of {TARGET_PCT:.0f}%")
