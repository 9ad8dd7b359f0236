#!/usr/bin/env python3
# ------------------------------------------------------------------
# region_report.py
# Cell density and route overflow by floorplan region
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

PHYSICAL_ONLY = re.compile(r"__(decap|fill|tapvpwrvgnd|diode)_")


# ==================================================================
# Regions of the floorplan
# ==================================================================

def regions(outline):
    """Splits the core into the regions of the floorplan, in die
    coordinates. Each region is a list of boxes, and the rows of macros
    with their channels make up the rest."""
    x0 = outline["core_x"]
    y0 = outline["core_y"]
    x1 = x0 + outline["core_width"]
    y1 = y0 + outline["core_height"]
    bands = {name: (low + y0, high + y0) for name, (low, high) in outline["bands"].items()}
    channels = outline["channels"]
    west_end = channels["A0"][0]
    store_west = channels["H0"][0]
    datapath = bands["datapath band"]
    update = bands["update band"]
    north = bands["north strip"]
    return {
        "south strip": [(store_west, y0, x1, datapath[0])],
        "south-west block": [(x0, y0, store_west, datapath[0])],
        "datapath band": [(x0, datapath[0], x1, datapath[1])],
        "west column": [(x0, datapath[1], west_end, north[0])],
        "update band": [(west_end, update[0], x1, update[1])],
        "north strip": [(x0, north[0], x1, y1)],
        "macro rows": [(west_end, datapath[1], x1, update[0]),
                       (west_end, update[1], x1, north[0])],
    }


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


def free_area(boxes, taken):
    area = 0.0
    for box in boxes:
        inside = [clipped(t, box) for t in taken if overlap(t, box) > 0]
        area += (box[2] - box[0]) * (box[3] - box[1]) - union_area(inside)
    return area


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
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith("sky130_sram") or PHYSICAL_ONLY.search(master):
                continue
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(2)) / dbu
            y = int(match.group(3)) / dbu
            cells.append((x, y, x + width, y + height))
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

def main():
    parser = argparse.ArgumentParser(description="Density and overflow by region")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    with open(args.outline) as text:
        outline = json.load(text)
    parts = regions(outline)
    taken = [tuple(box) for box in outline["channels"].values()]
    cells = placed_cells(args.layout, cell_sizes(args.lef))
    found = overflows(args.congestion) if args.congestion else []

    print("Regions of %s %s" % (args.layout.split("/")[-1], args.label))
    print("%-17s %11s %11s %11s %8s %9s %9s"
          % ("region", "area um2", "free um2", "cells um2", "density", "overflow", "gcells"))
    total_cells = 0.0
    total_free = 0.0
    counted = 0
    for name, boxes in parts.items():
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        free = free_area(boxes, taken)
        used = sum(overlap(cell, box) for cell in cells for box in boxes)
        tracks = 0
        gcells = 0
        for x, y, congestion in found:
            if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes):
                tracks += congestion
                gcells += 1
                counted += 1
        total_cells += used
        total_free += free
        density = "%7.1f%%" % (100 * used / free) if free > 1.0 else "       -"
        print("%-17s %11.0f %11.0f %11.0f %8s %9s %9s"
              % (name, area, free, used, density,
                 tracks if args.congestion else "-", gcells if args.congestion else "-"))
    print("%-17s %11s %11.0f %11.0f %7.1f%%"
          % ("core", "", total_free, total_cells, 100 * total_cells / total_free))
    if args.congestion and counted != len(found):
        sys.exit("%d overflowing gcells lie outside every region" % (len(found) - counted))


if __name__ == "__main__":
    main()
