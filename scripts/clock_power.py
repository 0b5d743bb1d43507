#!/usr/bin/env python3
"""Clock-network cells by kind, with their count, area and power.

    python3 scripts/clock_power.py --kinds KINDS.tsv --power INSTANCES.tsv

KINDS.tsv is written by scripts/clock_kinds.tcl. INSTANCES.tsv holds one
row for each instance with its power in watts (columns instance, cell,
internal_w, switching_w, leakage_w, total_w), as the power tables of a
sign-off run or of scripts/power_estimate.tcl give. A clock cell missing
from the power table fails the run. The table ends with the power of the
rest of the block by group, so that the clock share can be read.
"""

import argparse
import re
import csv
import sys
from collections import OrderedDict

ORDER = ["port", "trunk", "tap", "gate_tap", "gate", "gate_clone", "tree",
         "split", "balance_tap", "balance_gate", "balance_free", "gate_delay",
         "sram_lead", "eco_skew", "eco_launch", "eco_capture", "eco_leaf",
         "eco_split"]


def read_tsv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--power", required=True)
    args = parser.parse_args()

    kinds = read_tsv(args.kinds)
    # Escapes in names differ between tools: compare names without them.
    power = {row["instance"].replace("\\", ""): row for row in read_tsv(args.power)}
    if not kinds or not power:
        sys.exit("clock_power: an input table is empty")

    summary = OrderedDict((kind, {"count": 0, "area": 0.0, "internal": 0.0,
                                  "switching": 0.0, "total": 0.0, "cells": {}})
                          for kind in ORDER)
    missing = []
    clock_names = set()
    for row in kinds:
        kind = row["kind"]
        if kind not in summary:
            sys.exit(f"clock_power: kind {kind} is not in the table's order")
        entry = summary[kind]
        name = row["instance"].replace("\\", "")
        clock_names.add(name)
        if name not in power:
            missing.append(name)
            continue
        watts = power[name]
        entry["count"] += 1
        entry["area"] += float(row["area_um2"])
        entry["internal"] += float(watts["internal_w"])
        entry["switching"] += float(watts["switching_w"])
        entry["total"] += float(watts["total_w"])
        entry["cells"][row["cell"]] = entry["cells"].get(row["cell"], 0) + 1
    if missing:
        sys.exit(f"clock_power: {len(missing)} clock cells have no power row, first {missing[0]}")

    print(f"{'kind':<13} {'cells':>6} {'area um2':>10} {'int mW':>8} {'sw mW':>8} {'total mW':>9}  masters")
    total = {"count": 0, "area": 0.0, "internal": 0.0, "switching": 0.0, "total": 0.0}
    for kind, entry in summary.items():
        if entry["count"] == 0:
            continue
        masters = ", ".join(f"{cell.replace('sg13g2_', '')} {count}"
                            for cell, count in sorted(entry["cells"].items()))
        print(f"{kind:<13} {entry['count']:>6} {entry['area']:>10.1f} {entry['internal'] * 1e3:>8.3f} "
              f"{entry['switching'] * 1e3:>8.3f} {entry['total'] * 1e3:>9.3f}  {masters}")
        for key in total:
            total[key] += entry[key]
    print(f"{'clock cells':<13} {total['count']:>6} {total['area']:>10.1f} {total['internal'] * 1e3:>8.3f} "
          f"{total['switching'] * 1e3:>8.3f} {total['total'] * 1e3:>9.3f}")

    # The rest of the block, by the kind of cell
    rest = {"registers": 0.0, "macros": 0.0, "other": 0.0}
    for name, watts in power.items():
        if name in clock_names:
            continue
        cell = watts["cell"]
        if cell.startswith("RM_"):
            rest["macros"] += float(watts["total_w"])
        elif re.match(r"sg13g2_(s?df|dll|dlh)", cell):
            rest["registers"] += float(watts["total_w"])
        else:
            rest["other"] += float(watts["total_w"])
    block = sum(float(watts["total_w"]) for watts in power.values())
    print(f"registers {rest['registers'] * 1e3:.3f} mW, macros {rest['macros'] * 1e3:.3f} mW, "
          f"other cells {rest['other'] * 1e3:.3f} mW, block {block * 1e3:.3f} mW, "
          f"clock cells {100 * total['total'] / block:.1f}% of the block")


if __name__ == "__main__":
    main()
