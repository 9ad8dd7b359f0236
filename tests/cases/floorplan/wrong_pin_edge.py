#!/usr/bin/env python3
# ------------------------------------------------------------------
# wrong_pin_edge.py
# Bad floorplan input: pins moved to the wrong edge or corner
# ------------------------------------------------------------------
#
# Copies a placed DEF and puts each named pin (fe_valid, fec_llr_valid and
# clk_core unless others are given) on the edge opposite the one that the
# edge map gives its interface, at the same place along the edge. A pin of
# the clock corner's interface stays on its edge and goes to the far end
# instead. The floorplan check must fail on the copy with a pin side error
# for every moved pin (make check-floorplan-fails), in either floorplan.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import EdgeMapError, interfaces_of, read_edge_map

OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def moved(point, edge, die):
    x, y = point
    x0, y0, x1, y1 = die
    return {"west": (x0, y), "east": (x1, y), "south": (x, y0), "north": (x, y1)}[edge]


def far_end(point, edge, die):
    x, y = point
    x0, y0, x1, y1 = die
    return (x0 + x1 - x, y) if edge in ("south", "north") else (x, y0 + y1 - y)


def main():
    parser = argparse.ArgumentParser(description="Moves pins to the wrong edge of a DEF")
    parser.add_argument("--edge-map", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pins", nargs="*", default=["fe_valid", "fec_llr_valid", "clk_core"])
    args = parser.parse_args()

    try:
        table = read_edge_map(args.edge_map)
    except EdgeMapError as error:
        sys.exit("wrong_pin_edge: %s" % error)
    targets = {}
    for pin in args.pins:
        found = interfaces_of(table, pin)
        if len(found) != 1:
            sys.exit("wrong_pin_edge: %s is in no single interface of %s" % (pin, args.edge_map))
        targets[pin] = found[0]

    die = None
    current = None
    done = []
    with open(args.source) as text, open(args.target, "w") as out:
        for line in text:
            if line.startswith("DIEAREA"):
                die = [int(n) for n in re.findall(r"-?\d+", line)[:4]]
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                current = match.group(1) if match.group(1) in targets else None
            if current and re.search(r"\+ PLACED \(", line):
                point = [int(n) for n in re.search(r"PLACED \( (-?\d+) (-?\d+) \)", line).groups()]
                interface = targets[current]
                if interface["corner"]:
                    x, y = far_end(point, interface["edge"], die)
                    done.append("%s to the far end of the %s edge" % (current, interface["edge"]))
                else:
                    x, y = moved(point, OPPOSITE[interface["edge"]], die)
                    done.append("%s to the %s edge" % (current, OPPOSITE[interface["edge"]]))
                line = re.sub(r"PLACED \( -?\d+ -?\d+ \)", "PLACED ( %d %d )" % (x, y), line)
                current = None
            out.write(line)
    if len(done) != len(targets):
        sys.exit("wrong_pin_edge: moved %d of the pins %s in %s"
                 % (len(done), " ".join(args.pins), args.source))
    print("wrong_pin_edge: " + ", ".join(done))


if __name__ == "__main__":
    main()
