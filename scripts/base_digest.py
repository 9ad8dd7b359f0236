#!/usr/bin/env python3
# ------------------------------------------------------------------
# base_digest.py
# Digests of the final DEF and base layers
# ------------------------------------------------------------------

import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time

import klayout
import klayout.db as db

from xor_base import SHAPES, compared, layer_name, read

WORKERS = 4
LINE = re.compile(r"^([0-9a-f]{64}) +(def|\d+/\d+)(?: +(.*))?$")


# ==================================================================
# DEF
# ==================================================================

# OpenROAD's DEF writer puts no date, host or tool version in the file
# (VERSION 5.8 is the syntax version), so no line is left out and the
# digest covers the whole text.
def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as text:
        for block in iter(lambda: text.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ==================================================================
# GDS layers
# ==================================================================

# A cell's digest on a layer hashes its own shapes on the layer, merged
# and sorted, and the sorted placements of the children that carry the
# layer, each as the child's digest and its transformation. Cell names,
# dates and record order do not enter, and a moved or flipped instance
# changes every layer that its cell carries. Points and transformations
# are printed here rather than by klayout, so that its text formats
# cannot change a committed digest.
LAYOUT = None
TOP = None
PLACEMENTS = {}


def transformation(trans):
    return "%g %d %.9g %d,%d" % (trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)


def polygon_text(polygon):
    contours = [polygon.each_point_hull()]
    contours += [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
    return "/".join(";".join("%d,%d" % (point.x, point.y) for point in contour) for contour in contours)


def collect_placements():
    for cell_index in [TOP.cell_index()] + list(TOP.called_cells()):
        cell = LAYOUT.cell(cell_index)
        PLACEMENTS[cell_index] = [(instance.cell_index, transformation(trans))
                                  for instance in cell.each_inst()
                                  for trans in instance.cell_inst.each_cplx_trans()]


def layer_digest(key):
    index = LAYOUT.find_layer(db.LayerInfo(*key))
    digests = {}
    for cell_index in LAYOUT.each_cell_bottom_up():
        if cell_index not in PLACEMENTS:
            continue
        cell = LAYOUT.cell(cell_index)
        own = []
        if not cell.shapes(index).is_empty():
            shapes = cell.begin_shapes_rec(index)
            shapes.shape_flags = SHAPES
            shapes.max_depth = 0
            own = sorted(polygon_text(polygon) for polygon in db.Region(shapes).merged().each())
        children = sorted(digests[child] + " " + trans
                          for child, trans in PLACEMENTS[cell_index] if child in digests)
        if own or children:
            text = "\n".join(own) + "\n--\n" + "\n".join(children)
            digests[cell_index] = hashlib.sha256(text.encode()).hexdigest()
    text = "dbu %.9g\n%s" % (LAYOUT.dbu, digests.get(TOP.cell_index(), "empty"))
    return key, hashlib.sha256(text.encode()).hexdigest()


# Every layer, or the base layers of xor_base.py alone. Text records
# carry no geometry and stay out in both.
def gds_digests(path, layers):
    global LAYOUT, TOP
    LAYOUT, TOP = read(path)
    keys = set()
    for index in LAYOUT.layer_indexes():
        info = LAYOUT.get_info(index)
        if layers == "all" or compared(info):
            keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("ERROR: no %s layer in %s" % ("GDS" if layers == "all" else "base", path))
    collect_placements()

    # Workers are forked after the read, as in xor_base.py
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        return dict(pool.map(layer_digest, sorted(keys), chunksize=1))


# Interconnect names, which xor_base.py does not compare
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
CUTS = {67: "mcon", 68: "via", 69: "via2", 70: "via3", 71: "via4"}


def split_name(key):
    item, _, name = layer_name(key).partition(" ")
    if not name.strip() and key[0] in METALS:
        suffix = {5: ".label", 16: ".pin", 20: ""}.get(key[1])
        if key[1] == 44 and key[0] in CUTS:
            name = CUTS[key[0]]
        elif suffix is not None:
            name = METALS[key[0]] + suffix
    return item, name.strip()


def compute(def_path, gds_path, layers):
    start = time.time()
    if not os.path.isfile(def_path):
        sys.exit("ERROR: cannot read %s" % def_path)
    items = {"def": (def_digest(def_path), os.path.basename(def_path))}
    print("DEF digest in %.1f s" % (time.time() - start))

    start = time.time()
    for key, digest in gds_digests(gds_path, layers).items():
        item, name = split_name(key)
        items[item] = (digest, name)
    print("%d layer digests in %.1f s by %d workers" % (len(items) - 1, time.time() - start, WORKERS))
    return items


def item_order(item):
    return (0, 0, 0) if item == "def" else (1,) + tuple(int(part) for part in item.split("/"))


# ==================================================================
# Write
# ==================================================================

def write(args):
    items = compute(args.def_path, args.gds, args.layers)
    kind = "Base" if args.layers == "base" else "Layout"
    scope = "base layer of xor_base.py" if args.layers == "base" else "GDS layer"
    lines = [
        "# %s digests: generated by scripts/base_digest.py from %s" % (kind, args.source),
        "# DEF  %s" % args.def_path,
        "# GDS  %s" % args.gds,
        "# SHA-256 of the whole DEF, and per %s the" % scope,
        "# hierarchical geometry hash of scripts/base_digest.py (klayout %s)" % klayout.__version__,
    ]
    for item in sorted(items, key=item_order):
        digest, name = items[item]
        lines.append(("%s  %-8s %s" % (digest, item, name)).rstrip())
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("%d digests written to %s" % (len(items), args.out))
    return 0


# ==================================================================
# Check
# ==================================================================

def read_digests(path):
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        sys.exit("ERROR: cannot read %s: %s" % (path, error))
    committed = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        match = LINE.match(line)
        if not match or match.group(2) in committed:
            sys.exit("ERROR: %s:%d: cannot parse: %s" % (path, number, line))
        committed[match.group(2)] = (match.group(1), match.group(3) or "")
    if "def" not in committed or len(committed) < 2:
        sys.exit("ERROR: %s holds no DEF digest or no layer digest" % path)
    return committed


def check(args):
    committed = read_digests(args.digests)
    items = compute(args.def_path, args.gds, args.layers)

    failed = 0
    for item in sorted(set(committed) | set(items), key=item_order):
        name = (items.get(item) or committed[item])[1]
        if item not in items:
            verdict, note = "FAIL", "only in the digest file"
        elif item not in committed:
            verdict, note = "FAIL", "not in the digest file"
        elif items[item][0] != committed[item][0]:
            verdict, note = "FAIL", "differs"
        else:
            verdict, note = "PASS", ""
        failed += verdict == "FAIL"
        print(("%s %-8s %-12s %s" % (verdict, item, name, note)).rstrip())

    total = len(set(committed) | set(items))
    if failed:
        print("CHECK FAIL %d of %d digests differ" % (failed, total))
        return 1
    print("CHECK PASS %d digests match %s" % (total, args.digests))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests of a layout, or of the base of a metal-only change")
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write", help="write the digest file")
    writer.add_argument("--out", required=True)
    writer.add_argument("--source", required=True, help="build and commit, for the header")
    checker = modes.add_parser("check", help="compare against a digest file")
    checker.add_argument("--digests", required=True)
    for mode in (writer, checker):
        mode.add_argument("--def", dest="def_path", required=True)
        mode.add_argument("--gds", required=True)
        mode.add_argument("--layers", choices=["base", "all"], default="base",
                          help="the base layers below mcon, or every layer")
    args = parser.parse_args()

    start = time.time()
    status = write(args) if args.mode == "write" else check(args)
    print("done in %.1f s" % (time.time() - start))
    return status


if __name__ == "__main__":
    sys.exit(main())
