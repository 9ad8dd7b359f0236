# ------------------------------------------------------------------
# xor_base.py
# GDS XOR of the layers below mcon
# ------------------------------------------------------------------

import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

# ==================================================================
# Layers
# ==================================================================

# Every layer of either file is compared unless it belongs to the
# interconnect from mcon up or carries only text. An unknown layer is
# compared, so a base layer that this list does not know is never missed.
INTERCONNECT = {68, 69, 70, 71, 72, 76, 89, 97}
MCON = (67, 44)
TEXT_LAYERS = {83}
LABEL_DATATYPE = 5

NAMES = {
    (64, 20): "nwell", (64, 16): "nwell.pin", (64, 18): "dnwell", (64, 59): "pwell.res",
    (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1", (66, 15): "poly.res",
    (66, 83): "poly.model", (67, 20): "li1", (67, 16): "li1.pin", (78, 44): "hvtp",
    (81, 2): "areaid.sram", (81, 4): "areaid.sc", (81, 23): "areaid.lvtn", (93, 44): "nsdm",
    (94, 20): "psdm", (95, 20): "npc", (125, 44): "lvtn", (235, 4): "prBoundary",
}

SHAPES = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def compared(info):
    if info.layer in INTERCONNECT or (info.layer, info.datatype) == MCON:
        return False
    return info.layer not in TEXT_LAYERS and info.datatype != LABEL_DATATYPE


def layer_name(key):
    return "%d/%d %s" % (key[0], key[1], NAMES.get(key, ""))


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit("ERROR: cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("ERROR: %s has %d top cells, expected one" % (path, len(tops)))
    return layout, tops[0]


# ==================================================================
# One layer
# ==================================================================

# Both layouts are read once, before the workers are forked, and each
# worker takes whole layers. The XOR is hierarchical: cells placed alike
# in both files cancel without being flattened, which keeps the SRAM
# arrays out of the work.
SIDES = []
DIFF_FOLDER = None


def compare_layer(key):
    info = db.LayerInfo(*key)
    store = db.DeepShapeStore()
    regions = []
    for layout, top in SIDES:
        index = layout.find_layer(info)
        if index is None:
            index = layout.insert_layer(info)
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = SHAPES
        regions.append(db.Region(shapes, store))
    difference = (regions[0] ^ regions[1]).merged()
    count = difference.count()
    dbu = SIDES[0][0].dbu
    first = None
    if count:
        box = difference.bbox()
        first = (box.left * dbu, box.bottom * dbu)
        if DIFF_FOLDER:
            marks = db.Layout()
            marks.dbu = dbu
            cell = marks.create_cell(SIDES[0][1].name + "_xor")
            cell.shapes(marks.layer(info)).insert(difference.flatten())
            marks.write(os.path.join(DIFF_FOLDER, "%d_%d.gds" % key))
    return key, count, difference.area() * dbu * dbu, first


# ==================================================================
# Comparison
# ==================================================================

def main():
    global DIFF_FOLDER
    parser = argparse.ArgumentParser(description="XOR of the base layers of two GDS files")
    parser.add_argument("gds", help="layout after the change")
    parser.add_argument("reference", help="layout before the change")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, at most 4")
    parser.add_argument("--diff", help="GDS to write the differences into")
    args = parser.parse_args()

    start = time.time()
    SIDES.extend([read(args.gds), read(args.reference)])
    (layout, top), (reference, reference_top) = SIDES
    if top.name != reference_top.name:
        sys.exit("ERROR: top cells differ: %s and %s" % (top.name, reference_top.name))
    if abs(layout.dbu - reference.dbu) > 1e-9:
        sys.exit("ERROR: database units differ: %g and %g" % (layout.dbu, reference.dbu))
    print("read in %.1f s" % (time.time() - start))

    keys = set()
    for side, _ in SIDES:
        for index in side.layer_indexes():
            info = side.get_info(index)
            if compared(info):
                keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("ERROR: no base layer found in either file")

    workers = max(1, min(args.threads, 4))
    with tempfile.TemporaryDirectory() as folder:
        DIFF_FOLDER = folder if args.diff else None
        with multiprocessing.get_context("fork").Pool(workers) as pool:
            results = sorted(pool.map(compare_layer, sorted(keys), chunksize=1))

        failed = 0
        for key, count, area, first in results:
            print("%-4s %-20s %8d differences  %12.4f um2" % ("FAIL" if count else "PASS", layer_name(key), count, area))
            if count:
                failed += 1
                print("     first at (%.3f, %.3f)" % first)

        if args.diff and failed:
            marks = db.Layout()
            for name in sorted(os.listdir(folder)):
                marks.read(os.path.join(folder, name))
            marks.write(args.diff)
            print("differences written to %s" % args.diff)

    print("%d layers compared in %.1f s by %d workers" % (len(keys), time.time() - start, workers))
    if failed:
        print("CHECK FAIL %d of %d base layers differ" % (failed, len(keys)))
        return 1
    print("CHECK PASS no difference on %d base layers" % len(keys))
    return 0


if __name__ == "__main__":
    sys.exit(main())
