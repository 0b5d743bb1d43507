#!/usr/bin/env python3
# ===========================================================================
# check_stack_drc.py  Kit DRC deck on the merged burst SRAM stack
# ===========================================================================
# $PYTHON_EXE scripts/check_stack_drc.py BLOCK.def|BLOCK.gds [--work DIR] [--threads 4]
#   A DEF brings the SRAMs alone, a streamed GDS also its cells and wiring.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
DEF_ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270",
               "FN": "m90", "FS": "m0", "FW": "m135", "FE": "m45"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Kit SRAMs
# ---------------------------------------------------------------------------
def sram_size(sram_dir, master):
    text = (sram_dir / "lef" / f"{master}.lef").read_text()
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", text)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size or (origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0)):
        fail(f"{master}.lef has no SIZE at the origin")
    return db.DBox(0, 0, float(size.group(1)), float(size.group(2)))


def kit_masters(sram_dir):
    return {path.stem: path for path in sorted((sram_dir / "gds").glob("*.gds"))}


# ---------------------------------------------------------------------------
# Merged layout
# ---------------------------------------------------------------------------
# SRAM components of a DEF at their placed corners, as kit layouts
def layout_from_def(path, masters, sram_dir):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not (design and units and section):
        fail(f"{path} has no DESIGN, UNITS or COMPONENTS")
    scale = 1.0 / float(units.group(1))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.group(1))
    cells = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not head or head.group(2) not in masters:
            continue
        if not place:
            fail(f"SRAM {head.group(1)} is not placed")
        master = head.group(2)
        if master not in cells:
            layout.read(str(masters[master]))
            cells[master] = layout.cell(master)
        rotation = db.DCplxTrans.from_s(DEF_ORIENTATIONS[place.group(3)])
        corner = (rotation * sram_size(sram_dir, master)).p1
        shift = db.DVector(float(place.group(1)) * scale, float(place.group(2)) * scale) - db.DVector(corner)
        top.insert(db.DCellInstArray(cells[master].cell_index(), db.DCplxTrans(shift) * rotation))
    return layout, top


# Streamed block with its SRAM cells replaced by the kit layouts
def layout_from_gds(path, masters, top_name):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if not top_name or cell.name == top_name]
    if len(tops) != 1:
        fail(f"{path} needs --top, it holds top cells {[cell.name for cell in layout.top_cells()]}")
    used = [name for name in masters if layout.has_cell(name)]
    for name in used:
        cell = layout.cell(name)
        cell.prune_subcells()
        cell.clear()
    for name in used:
        layout.read(str(masters[name]))
    return layout, tops[0]


def stack_region(top, master, size, margin):
    boxes = [instance.dcplx_trans * size for instance in top.each_inst() if instance.cell.name == master]
    if not boxes:
        fail(f"no instance of {master} in {top.name}")
    region = db.DBox()
    for box in boxes:
        region += box
    return region.enlarged(margin, margin), len(boxes)


# Clip to the stack, so that the deck sees whole SRAMs and the nearby block
def write_clip(layout, top, box, out_path):
    clip_index = layout.clip(top.cell_index(), box)
    clipped = db.Layout()
    clipped.dbu = layout.dbu
    name = f"{top.name}_stack"
    clipped.create_cell(name).copy_tree(layout.cell(clip_index))
    clipped.write(str(out_path))
    return clipped, name


# ---------------------------------------------------------------------------
# Kit deck
# ---------------------------------------------------------------------------
def run_deck(deck, gds, top, report, threads, tables):
    switches = {"input": gds, "topcell": top, "report": report, "log": report.with_suffix(".log"),
                "run_mode": "deep", "threads": threads}
    if tables:
        switches.update({"tables": " ".join(tables), "no_feol": "true", "no_beol": "true",
                         "no_offgrid": "true", "no_angle": "true"})
    command = ["klayout", "-b", "-r", str(deck)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    if report.exists():
        report.unlink()
    start = time.time()
    try:
        with open(report.with_suffix(".out"), "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        fail(f"klayout does not start: {error}")
    if status != 0 or not report.exists():
        fail(f"the deck stopped on {gds} (exit {status}), see {report.with_suffix('.out')}")
    return time.time() - start


# Markers as (rule, box in the top frame, multiplicity). A deep run reports
# a marker once in the cell that holds it, and the first reference of each
# cell leads it to the top.
def read_markers(report):
    root = ElementTree.parse(report).getroot()
    parents = {}
    for cell in root.find("cells"):
        variant = cell.findtext("variant") or ""
        name = cell.findtext("name") + (f":{variant}" if variant else "")
        reference = cell.find("references/ref")
        parents[name] = None if reference is None else (
            reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans")))
    markers = []
    for item in root.find("items"):
        cell = item.findtext("cell")
        trans = db.DCplxTrans()
        for depth in range(64):
            if not parents.get(cell):
                break
            cell, step = parents[cell]
            trans = step * trans
        box = db.DBox()
        for value in item.find("values"):
            parsed = rdb.RdbItemValue.from_s(value.text)
            for test, shape in (("is_box", "box"), ("is_edge_pair", "edge_pair"), ("is_polygon", "polygon"),
                                ("is_edge", "edge"), ("is_path", "path")):
                if getattr(parsed, test)():
                    box += (trans * getattr(parsed, shape)()).bbox()
        markers.append((item.findtext("category").strip("'"), box, int(item.findtext("multiplicity") or 1)))
    return markers


def rule_counts(markers):
    counts = {}
    for rule, box, multiplicity in markers:
        counts[rule] = counts.get(rule, 0) + multiplicity
    return counts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--top", default="")
    parser.add_argument("--work", default="")
    parser.add_argument("--stack-master", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--sram-dir", default=str(KIT / "libs.ref" / "sg13g2_sram"))
    parser.add_argument("--deck", default=str(KIT / "libs.tech" / "klayout" / "tech" / "drc" / "ihp-sg13g2.drc"))
    parser.add_argument("--tables", nargs="*", default=[])
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--border", type=float, default=10.0)
    parser.add_argument("--edge", type=float, default=2.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout_path = Path(args.layout).resolve()
    sram_dir = Path(args.sram_dir)
    deck = Path(args.deck)
    for path in (layout_path, deck, sram_dir / "gds" / f"{args.stack_master}.gds"):
        if not path.exists():
            fail(f"{path} is missing")
    work = Path(args.work or f"{layout_path}.stack_drc").resolve()
    work.mkdir(parents=True, exist_ok=True)
    masters = kit_masters(sram_dir)
    size = sram_size(sram_dir, args.stack_master)

    # Merge and clip
    if layout_path.suffix.lower() == ".def":
        layout, top = layout_from_def(layout_path, masters, sram_dir)
    else:
        layout, top = layout_from_gds(layout_path, masters, args.top)
    region, count = stack_region(top, args.stack_master, size, args.margin)
    clip_gds = work / "stack.gds"
    clipped, clip_top = write_clip(layout, top, region.enlarged(args.border, args.border), clip_gds)
    placed = [(instance.cell.name, instance.dcplx_trans * sram_size(sram_dir, instance.cell.name))
              for instance in clipped.cell(clip_top).each_inst() if instance.cell.name in masters]
    print(f"INFO  {count} x {args.stack_master} in {top.name}, stack region {region}")

    # Kit layouts alone, once a master
    alone = {}
    for master in sorted({name for name, box in placed}):
        report = work / f"alone_{master}.lyrdb"
        stamp = work / f"alone_{master}.key"
        key = f"{deck.resolve()} {masters[master].stat().st_mtime} {' '.join(args.tables)}"
        if not (report.exists() and stamp.exists() and stamp.read_text() == key):
            seconds = run_deck(deck, masters[master], master, report, args.threads, args.tables)
            stamp.write_text(key)
            print(f"INFO  {master} alone checked in {seconds:.0f} s")
        alone[master] = rule_counts(read_markers(report))
        for rule, number in sorted(alone[master].items()):
            print(f"INFO  {master} alone: {number} {rule}")

    # Merged stack
    report = work / "stack.lyrdb"
    seconds = run_deck(deck, clip_gds, clip_top, report, args.threads, args.tables)
    markers = read_markers(report)
    print(f"INFO  stack checked in {seconds:.0f} s, {len(markers)} markers")

    # A marker deep inside an SRAM, of a rule that its layout also breaks
    # alone, belongs to the kit layout. Every other marker in the region,
    # including any within the edge band of an SRAM, counts.
    kit = {}
    failed = {}
    for rule, box, multiplicity in markers:
        inner = [sram.enlarged(-args.edge, -args.edge) for name, sram in placed if rule in alone[name]]
        if not box.empty() and any(sram.contains(box.p1) and sram.contains(box.p2) for sram in inner):
            kit[rule] = kit.get(rule, 0) + multiplicity
        elif box.empty() or region.touches(box):
            failed.setdefault(rule, []).append((box, multiplicity))
    for rule, number in sorted(kit.items()):
        print(f"INFO  {rule}: {number} markers deep inside the SRAMs, as in the kit layout alone")
    total = 0
    for rule, found in sorted(failed.items()):
        number = sum(multiplicity for box, multiplicity in found)
        total += number
        print(f"FAIL  {rule}: {number} markers in the stack region, such as {found[0][0]}")
    if total:
        print(f"FAIL  {total} DRC markers at the burst stack of {layout_path.name}")
        return 1
    print(f"PASS  no DRC marker at the burst stack of {layout_path.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
