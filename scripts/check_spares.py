#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py
# Spare cells of a DEF against the committed list
# ------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys

from check_floorplan import read_def
from spare_list import NAME

TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_LOW = "LO"
REGISTER = re.compile(r"__(s?e?df|dlx)")

# A metal-only fix must find a spare within this reach of any register
REACH_LIMIT = 150.0
WORST_SHOWN = 10


def lef_directions(paths):
    """Signal pin directions of every macro in the LEF files."""
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_list(path):
    with open(path) as text:
        lines = [line for line in text if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows:
        raise SystemExit("%s: no spare cells listed" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cells of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--revision", type=int, default=0,
                        help="metal revision of the layout: spares used up to it are held to their use")
    args = parser.parse_args()

    design = read_def(args.def_path)
    dbu = design.get("dbu")
    if not dbu or not design["components"] or not design["nets"]:
        raise SystemExit("%s: no units, components or nets" % args.def_path)
    listed = read_list(args.list)
    directions = lef_directions(args.lef)

    # Routed DEFs give points as pairs too, so only real pins count
    components = design["components"]
    terms_of_net = {net: [term for term in terms if term[0] in components or term[0] == "PIN"]
                    for net, terms in design["nets"].items()}
    net_of_pin = {}
    for net, terms in terms_of_net.items():
        for term in terms:
            net_of_pin[term] = net

    problems = []
    used = [row for row in listed if row.get("revision") and int(row["revision"]) <= args.revision]
    names = {row["used_as"] or row["instance"] if row in used else row["instance"] for row in listed}
    placed = {name for name in design["components"] if NAME.match(name)}
    for name in sorted(placed - names):
        problems.append("%s is in the layout but not in the list" % name)

    inputs = 0
    for row in listed:
        name = row["instance"]
        if row in used:
            name = row["used_as"] or name
        if name not in design["components"]:
            problems.append("%s is missing" % name)
            continue
        master, x, y, orient = design["components"][name]
        if master != row["master"]:
            problems.append("%s is %s, listed as %s" % (name, master, row["master"]))
        if x is None or abs(x / dbu - float(row["x_um"])) > 0.0005 or \
                abs(y / dbu - float(row["y_um"])) > 0.0005 or orient != row["orient"]:
            problems.append("%s is not at its listed place" % name)
        pins = directions.get(master)
        if pins is None:
            problems.append("%s: no LEF for %s" % (name, master))
            continue
        for pin, direction in sorted(pins.items()):
            net = net_of_pin.get((name, pin))
            if row in used:
                # A used spare has every pin in the design, none on a tie
                ties = [term for term in terms_of_net.get(net, [])
                        if design["components"].get(term[0], ("",))[0] == TIE_MASTER]
                if net is None or len(terms_of_net[net]) < 2 or ties:
                    problems.append("%s/%s of revision %s is open or tied" % (name, pin, row["revision"]))
                continue
            if direction == "INPUT":
                inputs += 1
                drivers = [term for term in terms_of_net.get(net, [])
                           if design["components"].get(term[0], ("",))[0] == TIE_MASTER
                           and term[1] == TIE_LOW]
                if not drivers:
                    problems.append("%s/%s is not held by a tie cell" % (name, pin))
            elif master == TIE_MASTER:
                if pin == TIE_LOW and net is not None:
                    foreign = [term for term in terms_of_net[net]
                               if term != (name, pin) and not NAME.match(term[0])]
                    if foreign:
                        problems.append("%s/%s drives %s/%s" % (name, pin, *foreign[0]))
            elif net is not None and len(terms_of_net[net]) > 1:
                problems.append("%s/%s is connected (%s)" % (name, pin, net))

    # Distance from each register to the middle of the nearest group
    centres = {}
    for row in listed:
        centres.setdefault(row["group"], []).append((float(row["x_um"]), float(row["y_um"])))
    centres = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for group, points in centres.items()}
    distances = []
    for name, (master, x, y, _) in design["components"].items():
        if not REGISTER.search(master) or NAME.match(name) or x is None:
            continue
        distance, group = min((math.hypot(x / dbu - cx, y / dbu - cy), group)
                              for group, (cx, cy) in centres.items())
        distances.append((distance, name.replace("\\", ""), group))
    distances.sort()
    if not distances:
        problems.append("no placed registers to measure the spare reach")
    else:
        over = [entry for entry in distances if entry[0] > REACH_LIMIT]
        print("FIGURE spare_distance_max_um %.1f" % distances[-1][0])
        print("FIGURE spare_distance_p99_um %.1f" % distances[int(0.99 * (len(distances) - 1))][0])
        print("FIGURE registers_over_150_um %d" % len(over))
        for distance, name, group in reversed(over[-WORST_SHOWN:]):
            problems.append("%s is %.1f um from the nearest spare group (g%s), over %.0f um"
                            % (name, distance, group, REACH_LIMIT))
        if len(over) > WORST_SHOWN:
            problems.append("%d more registers over %.0f um from a spare group"
                            % (len(over) - WORST_SHOWN, REACH_LIMIT))

    groups = len({row["group"] for row in listed})
    for problem in problems:
        print("FAIL %s" % problem)
    print("spare cells: %d listed in %d groups, %d in the layout, %d used up to revision %d, %d inputs, %d problems"
          % (len(listed), groups, len(placed), len(used), args.revision, inputs, len(problems)))
    print("CHECK %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
