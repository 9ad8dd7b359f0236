#!/usr/bin/env python3
# ------------------------------------------------------------------
# far_register.py
# Bad spare input: one flop far from every group
# ------------------------------------------------------------------
#
# Copies a placed DEF with its first flop moved to the point of the
# die furthest from the middle of every spare group of the list, which
# lies over a macro, well over 150 um from a group in either floorplan.
# The spare check must fail on the copy with that flop's reach. The
# flop's name is printed alone, for the failure to be looked up.

import csv
import math
import re
import sys

FLOP = re.compile(r"__s?e?df")
STEP = 10.0


def group_centres(path):
    with open(path) as text:
        rows = list(csv.DictReader(line for line in text if not line.startswith("#")))
    points = {}
    for row in rows:
        points.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
    return [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
            for group in points.values()]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: far_register.py DEF SPARE_LIST TARGET")
    source, spare_list, target = sys.argv[1:]
    centres = group_centres(spare_list)
    if not centres:
        sys.exit("far_register: no spare groups in %s" % spare_list)

    with open(source) as text:
        lines = text.readlines()
    dbu = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
    die = next([float(n) / dbu for n in re.findall(r"-?\d+", line)[:4]] for line in lines
               if line.startswith("DIEAREA"))

    # Furthest grid point from every group
    far = (0.0, 0.0, 0.0)
    y = die[1] + STEP / 2
    while y < die[3]:
        x = die[0] + STEP / 2
        while x < die[2]:
            reach = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if reach > far[0]:
                far = (reach, x, y)
            x += STEP
        y += STEP

    inside = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        match = re.match(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )-?\d+ -?\d+( \).*)", line, re.S)
        if inside and match and FLOP.search(match.group(3)) and not match.group(2).startswith("spare_"):
            lines[index] = "%s%d %d%s" % (match.group(1), round(far[1] * dbu), round(far[2] * dbu), match.group(4))
            with open(target, "w") as out:
                out.writelines(lines)
            name = match.group(2).replace("\\", "")
            sys.stderr.write("far_register: %s moved to (%.1f, %.1f), %.1f um from the nearest group\n"
                             % (name, far[1], far[2], far[0]))
            print(name)
            return
    sys.exit("far_register: no placed register in %s" % source)


if __name__ == "__main__":
    main()
