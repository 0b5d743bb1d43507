# ===========================================================================
# hold_share.py  Hold-buffer share of the standard-cell area
# ===========================================================================
# openroad -python scripts/hold_share.py [build/acic/6_final.odb]

import re
import sys
from pathlib import Path

import odb

LIMIT_PCT = 8.0

# Hold repair names its cells hold<N>, and the ECO names its own eco_hold<N>.
# Delay cells serve only hold, whatever their name, except those that drive
# a clock net, which balance release 2.0's tree.
HOLD_NAME = re.compile(r"^(eco_)?hold_?\d+$")
DELAY_CELL = re.compile(r"^sg13g2_dlygate")
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")

path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/acic/6_final.odb")
if not path.is_file():
    sys.exit(f"hold_share: {path} is missing")

db = odb.dbDatabase.create()
odb.read_db(db, str(path))
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()

cell_area = 0.0
hold_area = 0.0
hold_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / units**2
    cell_area += area
    drives_clock = any(term.isOutputSignal() and term.getNet() is not None
                       and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms())
    if HOLD_NAME.match(inst.getName()) or (DELAY_CELL.match(master.getName()) and not drives_clock):
        hold_area += area
        hold_cells += 1

if cell_area == 0:
    sys.exit(f"hold_share: {path} holds no standard cells")

share = 100 * hold_area / cell_area
print(f"hold cells {hold_cells}, {hold_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area: {share:.2f}%")
if share >= LIMIT_PCT:
    sys.exit(f"hold_share: FAIL, {share:.2f}% is not under {LIMIT_PCT}%")
print("hold_share: pass")
