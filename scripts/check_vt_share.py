#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py     SLVT share and utilization of the routed levels
# ============================================================================

import argparse
import os
import re
import sys

VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVORS = ("L", "R", "SL")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = re.compile(r"^\s*set\s+utilization_target\s+([0-9.]+)\s*$", re.MULTILINE)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": 0.0}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


# Shares are given for the logic cells, which are the netlist's, and for
# every placed cell with taps, filler and decap. Utilization counts taps and,
# at the top, the footprints of the tiles and SRAMs, over the rows' extent.
def read_def(path, masters):
    counts = {flavor: 0 for flavor in FLAVORS}
    placed = {flavor: 0 for flavor in FLAVORS}
    level = {"cells": 0, "taps": 0, "cell_area": 0.0, "macro_area": 0.0,
             "macros": 0, "unknown": set()}
    units = 1000.0
    rows = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = int(words[11]), int(words[12])
            size = masters.get(words[2], {}).get("size_um")
            if size is None:
                level["unknown"].add(f"site {words[2]}")
                size = (0, 0)
            width, height = (round(value * units) for value in size)
            rows.append((x, y, x + max(count_x - 1, 0) * step_x + width,
                         y + max(count_y - 1, 0) * step_y + height))
        elif words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            master_name = words[2]
            master = masters.get(master_name)
            if master is None:
                level["unknown"].add(master_name)
                continue
            kind = master["class"]
            if kind.startswith("BLOCK"):
                level["macros"] += 1
                level["macro_area"] += master["area"]
                continue
            flavor = VT.search(master_name)
            if flavor is None:
                level["unknown"].add(master_name)
                continue
            placed[flavor.group(1)] += 1
            if kind == "CORE SPACER":
                continue
            level["cell_area"] += master["area"]
            if kind == "CORE WELLTAP":
                level["taps"] += 1
                continue
            counts[flavor.group(1)] += 1
            level["cells"] += 1
    level["counts"] = counts
    level["placed"] = placed
    level["rows"] = rows
    level["units"] = units
    return level


# A site is defined by a SITE statement of its own. A macro's "SITE name ;"
# line only refers to one, and the macro's SIZE must not be taken for it.
def read_sites(paths, masters):
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "SITE":
                name = words[1]
            elif words[:1] in (["MACRO"], ["SITE"]):
                name = None
            elif name and words and words[0] == "SIZE":
                masters.setdefault(name, {"class": "SITE", "area": 0.0})
                masters[name]["size_um"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["END"] and words[1:] == [name]:
                name = None


def core_area(level):
    units = level["units"]
    boxes = level["rows"]
    if not boxes:
        return 0.0
    return ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes))) / units ** 2


# The level's utilization target, which the floorplan check reads too
def utilization_target(level):
    path = os.path.join(ROOT, "flow", level, "targets.tcl")
    try:
        found = TARGET.search(open(path).read())
    except OSError:
        return None
    return float(found.group(1)) if found else None


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--band", type=float, default=0.5)
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    read_sites(options.lef, masters)
    levels = {"djd_tile": read_def(options.tile, masters),
              "djd_decoder": read_def(options.top, masters)}

    failures = []
    for name, level in levels.items():
        if level["unknown"]:
            failures.append(f"{name}: masters without a view or flavor: "
                            + " ".join(sorted(level["unknown"])[:5]))
        if level["cells"] == 0:
            failures.append(f"{name}: no logic cells")
    if levels["djd_decoder"]["macros"] == 0:
        failures.append("djd_decoder: no tiles or SRAMs placed")

    # Threshold mix
    tile, top = levels["djd_tile"], levels["djd_decoder"]
    whole = {kind: {flavor: options.tiles * tile[kind][flavor] + top[kind][flavor]
                    for flavor in FLAVORS}
             for kind in ("counts", "placed")}
    rows = [("djd_tile", tile), ("djd_decoder own", top),
            (f"block ({options.tiles} tiles + top)", whole)]

    print(f"{'level':<24}{'cells':>8}{'LVT':>8}{'RVT':>8}{'SLVT':>8}{'SLVT %':>8}"
          f"{'placed':>9}{'SLVT %':>8}")
    for label, level in rows:
        counts, placed = level["counts"], level["placed"]
        print(f"{label:<24}{sum(counts.values()):>8}{counts['L']:>8}{counts['R']:>8}"
              f"{counts['SL']:>8}{share(counts):>8.1f}{sum(placed.values()):>9}"
              f"{share(placed):>8.1f}")
        for value, what in ((share(counts), "logic cells"), (share(placed), "placed cells")):
            if value > options.limit:
                failures.append(f"{label}: SLVT {value:.1f}% of {what}, "
                                f"limit {options.limit:.0f}%")

    # Utilization
    # The routed figure must lie within half a point of the target. The
    # floorplan check allows a wider band, since it also judges placement.
    print()
    print(f"{'level':<22}{'core um2':>12}{'used um2':>12}{'util %':>9}{'target %':>10}  counted")
    for name, level in levels.items():
        core = core_area(level)
        used = level["cell_area"] + level["macro_area"]
        counted = "cells and taps" if level["macros"] == 0 else "cells, taps, tiles and SRAMs"
        target = utilization_target(name)
        if core <= 0:
            failures.append(f"{name}: no rows, so no core area")
            continue
        if target is None:
            failures.append(f"{name}: no utilization_target in flow/{name}/targets.tcl")
            continue
        utilization = 100 * used / core
        print(f"{name:<22}{core:>12.0f}{used:>12.0f}{utilization:>9.1f}{target:>10.1f}  {counted}")
        if abs(utilization - target) > options.band:
            failures.append(f"{name}: utilization {utilization:.2f}%, more than "
                            f"{options.band} points from the target {target:.1f}%")

    for failure in failures:
        print("error:", failure)
    print("VT SHARE FAIL" if failures else "VT SHARE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
