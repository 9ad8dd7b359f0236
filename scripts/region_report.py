#!/usr/bin/env python3
# ------------------------------------------------------------------
# region_report.py
# Cell density, units and route overflow by region
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

from check_floorplan import EdgeMapError, read_edge_map

PHYSICAL_ONLY = re.compile(r"__(decap|fill|tapvpwrvgnd|diode)_")


# ==================================================================
# Regions of the floorplan
# ==================================================================

REST = "macro rows"


def regions(outline):
    """Named regions of the outline in die coordinates, each inside the
    core and apart from the others. The macro rows with their channels
    are what the regions leave of the core."""
    if not outline.get("regions"):
        sys.exit("outline has no regions")
    core = core_box(outline)
    found = {}
    for name, box in outline["regions"].items():
        box = tuple(box)
        if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3] or clipped(box, core) != box:
            sys.exit("region %s %s is empty or leaves the core" % (name, list(box)))
        for other, placed in found.items():
            if overlap(box, placed) > 0.01:
                sys.exit("regions %s and %s overlap by %.1f um2" % (other, name, overlap(box, placed)))
        found[name] = box
    return found


def core_box(outline):
    x0 = outline["core_x"]
    y0 = outline["core_y"]
    return (x0, y0, x0 + outline["core_width"], y0 + outline["core_height"])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        top = None
        for low, high in spans:
            if top is not None and high <= top:
                continue
            area += (high - (low if top is None else max(low, top))) * (right - left)
            top = high
    return area


def clipped(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def free_area(box, taken):
    inside = [clipped(t, box) for t in taken if overlap(t, box) > 0]
    return (box[2] - box[0]) * (box[3] - box[1]) - union_area(inside)


# ==================================================================
# Inputs
# ==================================================================

def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
                    name = None
    return sizes


def placed_cells(path, sizes):
    """(name, box) of every placed cell that takes area, in die um"""
    dbu = None
    cells = []
    unknown = set()
    inside = False
    with open(path) as text:
        for line in text:
            if dbu is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = float(match.group(1))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if master.startswith("sky130_sram") or PHYSICAL_ONLY.search(master):
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / dbu
            y = int(match.group(4)) / dbu
            cells.append((name, (x, y, x + width, y + height)))
    if dbu is None or not inside:
        sys.exit("%s: no units or components" % path)
    if unknown:
        sys.exit("%s: masters without a size: %s" % (path, " ".join(sorted(unknown))))
    return cells


def overflows(path):
    """gcells of a congestion report: centre and tracks over capacity"""
    found = []
    congestion = None
    with open(path) as text:
        for line in text:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if congestion is None:
                    sys.exit("%s: bbox without a congestion figure" % path)
                x0, y0, x1, y1 = (float(v) for v in match.groups())
                found.append(((x0 + x1) / 2, (y0 + y1) / 2, congestion))
                congestion = None
    return found


# ==================================================================
# Report
# ==================================================================

def unit_of(name, units):
    return next((unit for unit in units if name == unit or name.startswith(unit + ".")), None)


def main():
    parser = argparse.ArgumentParser(description="Density, units and overflow by region")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--edge-map", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    try:
        units = read_edge_map(args.edge_map)["units"]
    except (EdgeMapError, OSError) as error:
        sys.exit(str(error))
    if outline.get("units", units) != units:
        sys.exit("the outline's units differ from those of %s" % args.edge_map)
    parts = regions(outline)
    missing = sorted(unit for unit, region in units.items() if region not in parts)
    if missing:
        sys.exit("units in no region of the outline: %s" % " ".join(missing))
    core = core_box(outline)
    taken = [tuple(box) for box in outline["channels"].values()]
    cells = placed_cells(args.layout, cell_sizes(args.lef))
    found = overflows(args.congestion) if args.congestion else []

    # Cell area of each region, whole and by unit; the macro rows take
    # what the regions leave of the core
    names = list(parts) + [REST]
    used = dict.fromkeys(names, 0.0)
    by_unit = {unit: dict.fromkeys(names, 0.0) for unit in units}
    counts = dict.fromkeys(units, 0)
    for name, cell in cells:
        unit = unit_of(name, units)
        if unit:
            counts[unit] += 1
        rest = overlap(cell, core)
        for region, box in parts.items():
            share = overlap(cell, box)
            if share:
                used[region] += share
                rest -= share
                if unit:
                    by_unit[unit][region] += share
        used[REST] += rest
        if unit:
            by_unit[unit][REST] += rest
    empty = sorted(unit for unit, count in counts.items() if not count)
    if empty:
        sys.exit("no cells named after unit %s in %s" % (" ".join(empty), args.layout))

    area = {region: (box[2] - box[0]) * (box[3] - box[1]) for region, box in parts.items()}
    free = {region: free_area(box, taken) for region, box in parts.items()}
    core_free = free_area(core, taken)
    area[REST] = overlap(core, core) - sum(area.values())
    free[REST] = core_free - sum(free.values())

    gcells = dict.fromkeys(names, 0)
    tracks = dict.fromkeys(names, 0)
    for x, y, congestion in found:
        if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
            sys.exit("an overflowing gcell at (%.1f, %.1f) lies outside the core" % (x, y))
        region = next((region for region, b in parts.items() if b[0] <= x < b[2] and b[1] <= y < b[3]), REST)
        gcells[region] += 1
        tracks[region] += congestion

    print("Regions of %s %s" % (os.path.basename(args.layout), args.label))
    print("%-17s %11s %11s %11s %8s %9s %9s"
          % ("region", "area um2", "free um2", "cells um2", "density", "overflow", "gcells"))
    for region in names:
        density = "%7.1f%%" % (100 * used[region] / free[region]) \
            if free[region] > 0.01 * area[region] else "       -"
        print("%-17s %11.0f %11.0f %11.0f %8s %9s %9s"
              % (region, area[region], free[region], used[region], density,
                 tracks[region] if args.congestion else "-", gcells[region] if args.congestion else "-"))
    total = sum(used.values())
    print("%-17s %11.0f %11.0f %11.0f %7.1f%%" % ("core", overlap(core, core), core_free, total,
                                                   100 * total / core_free))

    # Units of the edge map by region, as shares of each unit's cell area
    print("")
    print("Units by region (share of cell area, * marks the region of %s)" % os.path.basename(args.edge_map))
    widths = [max(len(region), 7) for region in names]
    print("%-14s %6s %9s  %s" % ("unit", "cells", "area um2",
                                 "  ".join(region.rjust(width) for region, width in zip(names, widths))))
    for unit, shares in by_unit.items():
        whole = sum(shares.values())
        columns = []
        for region, width in zip(names, widths):
            mark = "*" if region == units[unit] else ""
            share = max(0.0, shares[region] / whole) if whole else 0.0
            columns.append(("%s%.1f%%" % (mark, 100 * share)).rjust(width))
        print("%-14s %6d %9.0f  %s" % (unit, counts[unit], whole, "  ".join(columns)))


if __name__ == "__main__":
    main()
