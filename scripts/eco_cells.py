#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cells.py
# Cells of a metal revision against its base, by place
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys

from check_floorplan import read_def

USE = re.compile(r"^\s*eco_use\s+(\S+)\s+\{?([^}\s]+)\}?\s*$")


def cells_by_place(path):
    design = read_def(path)
    if not design.get("dbu") or not design["components"]:
        raise SystemExit("ERROR: %s has no units or components" % path)
    unplaced = [name for name, (_, x, _, _) in design["components"].items() if x is None]
    if unplaced:
        raise SystemExit("ERROR: %s: %s is not placed" % (path, unplaced[0]))
    scale = 1.0 / design["dbu"]
    return {name: (master, x * scale, y * scale, orient)
            for name, (master, x, y, orient) in design["components"].items()}


def main():
    parser = argparse.ArgumentParser(description="Compares the cells of a revision with its base by master and place")
    parser.add_argument("--base", required=True, help="DEF of the base layer")
    parser.add_argument("--revision", required=True, help="DEF of the metal revision")
    parser.add_argument("--change", required=True, help="change file whose eco_use lines rename spares")
    args = parser.parse_args()

    base = cells_by_place(args.base)
    revision = cells_by_place(args.revision)

    # Spares that the change file renames
    renamed = {}
    with open(args.change) as text:
        for line in text:
            match = USE.match(line)
            if match:
                renamed[match.group(1)] = match.group(2)

    # Every cell by master, place and orientation, whatever its name
    base_places = collections.Counter(base.values())
    revision_places = collections.Counter(revision.values())
    added = revision_places - base_places
    removed = base_places - revision_places

    # Names that differ must be exactly the renamed spares, each in its place
    problems = []
    for old, new in sorted(renamed.items()):
        if old not in base or new not in revision:
            problems.append("%s is not renamed %s" % (old, new))
        elif base[old] != revision[new]:
            problems.append("%s is not in the place of %s" % (new, old))
    expected_gone = set(renamed) & set(base)
    expected_new = set(renamed.values()) & set(revision)
    for name in sorted(set(base) - set(revision) - expected_gone):
        problems.append("%s is gone" % name)
    for name in sorted(set(revision) - set(base) - expected_new):
        problems.append("%s is new" % name)
    for (master, x, y, orient), count in sorted(added.items()):
        problems.append("%d %s added at (%.3f, %.3f) %s" % (count, master, x, y, orient))
    for (master, x, y, orient), count in sorted(removed.items()):
        problems.append("%d %s removed from (%.3f, %.3f) %s" % (count, master, x, y, orient))

    print("FIGURE cells_added_by_place %d" % sum(added.values()))
    print("FIGURE cells_removed_by_place %d" % sum(removed.values()))
    print("FIGURE cells_renamed %d" % len(renamed))
    for problem in problems[:20]:
        print("FAIL %s" % problem)
    print("cells: %d in the base, %d in the revision, %d renamed spares, %d problems"
          % (len(base), len(revision), len(renamed), len(problems)))
    print("CHECK %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
