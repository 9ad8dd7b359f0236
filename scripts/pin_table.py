#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py
# Block pins by edge from a DEF, as reStructuredText
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
import textwrap

from check_floorplan import CORNER_REACH, CORNERS, EdgeMapError, corner_distance, interfaces_of, read_edge_map

EDGES = ("west", "south", "east", "north")
ALONG = {"west": "south to north", "east": "south to north",
         "south": "west to east", "north": "west to east"}
SUPPLY_USES = ("POWER", "GROUND")


# ==================================================================
# Reading
# ==================================================================

def place(point, orient, box):
    # Shape of a pin port in die coordinates, for the eight DEF orientations
    x, y = point
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
             "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
             "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    moved = [turns[orient](a, b) for a, b in corners]
    xs = [x + a for a, _ in moved]
    ys = [y + b for _, b in moved]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(path):
    dbu = None
    die = None
    statements = []
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(n) for n in re.findall(r"-?\d+", line)[:4]]
            elif re.match(r"PINS\s+\d+", line):
                section = True
                statements.append("")
            elif line.startswith("END PINS"):
                section = False
            elif section:
                statements[-1] += " " + line.strip()
    if dbu is None or die is None or not statements:
        sys.exit("pin_table: %s has no UNITS, DIEAREA or PINS section" % path)

    pins = []
    for statement in statements[0].split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit("pin_table: cannot read pin statement '%s'" % statement.strip()[:60])
        pin = {"name": words[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "PORT" or port is None and key in ("LAYER", "PLACED", "FIXED", "COVER"):
                    port = {"shapes": [], "point": None, "orient": "N"}
                    pin["ports"].append(port)
                if key == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif key == "USE":
                    pin["use"] = words[index + 2]
                elif key == "LAYER":
                    numbers = [float(n) for n in words[index + 3:index + 11] if n not in "()"]
                    port["shapes"].append((words[index + 2], numbers[:4]))
                elif key in ("PLACED", "FIXED", "COVER"):
                    port["point"] = (float(words[index + 3]), float(words[index + 4]))
                    port["orient"] = words[index + 6]
            index += 1
        pins.append(pin)
    return dbu, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def shapes(pin, dbu, die):
    # (layer, edge, position along the edge in um) of every placed shape
    found = []
    for port in pin["ports"]:
        if port["point"] is None:
            continue
        for layer, box in port["shapes"]:
            x0, y0, x1, y1 = place(port["point"], port["orient"], box)
            edge = edge_of((x0, y0, x1, y1), die)
            if edge in ("west", "east"):
                position = ((y0 + y1) / 2 - die[1]) / dbu
            else:
                position = ((x0 + x1) / 2 - die[0]) / dbu
            found.append((layer, edge, position))
    return found


def misplaced(pins, dbu, die, edge_map):
    """Signal pins off their interface's edge, or too far from the clock corner"""
    wrong = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        interfaces = interfaces_of(edge_map, pin["name"])
        if len(interfaces) != 1:
            wrong.append("%s in %s interfaces" % (pin["name"], len(interfaces) or "no"))
            continue
        edge = interfaces[0]["edge"]
        corner = interfaces[0]["corner"]
        for port in pin["ports"]:
            if port["point"] is None:
                continue
            for _, box in port["shapes"]:
                x0, y0, x1, y1 = place(port["point"], port["orient"], box)
                found = edge_of((x0, y0, x1, y1), die)
                reach = corner_distance((x0 + x1) / 2, (y0 + y1) / 2, corner, die) / dbu if corner else 0.0
                if found != edge:
                    wrong.append("%s on %s, not %s" % (pin["name"], found, edge))
                elif reach > CORNER_REACH:
                    wrong.append("%s %.0f um from the %s corner" % (pin["name"], reach, corner))
    return wrong


# ==================================================================
# Writing
# ==================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text)]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Pin table by edge from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edge-map", required=True)
    args = parser.parse_args()

    try:
        edge_map = read_edge_map(args.edge_map)
    except (EdgeMapError, OSError) as error:
        sys.exit("pin_table: %s" % error)
    dbu, die, pins = read_pins(args.def_file)
    by_edge = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        found = shapes(pin, dbu, die)
        if not found:
            sys.exit("pin_table: pin %s has no placed shape" % pin["name"])
        if pin["use"] in SUPPLY_USES:
            for edge in EDGES:
                positions = [position for _, side, position in found if side == edge]
                if positions:
                    layers = sorted({layer for layer, side, _ in found if side == edge})
                    supplies.append((pin["name"], pin["direction"].lower(), ", ".join(layers), edge,
                                     len(positions), "%.2f to %.2f" % (min(positions), max(positions))))
            continue
        for layer, edge, position in found:
            by_edge[edge].append((pin["name"], pin["direction"].lower(), layer, edge, "%.3f" % position))
    wrong = misplaced(pins, dbu, die, edge_map)
    if wrong:
        sys.exit("pin_table: %d pins off the edges of %s: %s"
                 % (len(wrong), os.path.basename(args.edge_map), ", ".join(wrong[:5])))

    source = "the final DEF" if os.path.basename(args.def_file) == "final.def" else \
        "the DEF %s" % os.path.basename(args.def_file)
    lines = [
        ".. " + "-" * 66,
        ".. pins_table.rst",
        ".. Generated by scripts/pin_table.py from %s" % source,
        ".. " + "-" * 66,
        "",
        "=" * 21,
        "Pampero-SIC pin table",
        "=" * 21,
        "",
    ]
    lines += textwrap.wrap("The pins of ``pampero_sic`` are listed below by die edge, as placed in %s. "
                           "Positions are pin centres in um, measured along the edge from the "
                           "southwest corner of the die." % source, 76) + [""]
    number = 0
    for edge in EDGES:
        rows = sorted(by_edge[edge], key=lambda row: (float(row[4]), natural(row[0])))
        if not rows:
            continue
        number += 1
        lines += heading("%d %s edge" % (number, edge.capitalize()), "=") + [""]
        lines += ["The %s edge holds %d signal pins, listed from %s." % (edge, len(rows), ALONG[edge]), ""]
        lines += table(("Pin", "Direction", "Layer", "Edge", "Position (um)"), rows) + [""]
    if supplies:
        number += 1
        lines += heading("%d Supply pins" % number, "=") + [""]
        lines += ["The supply pins are the strap ends given in the next table, one row for each",
                  "pin and edge.", ""]
        lines += table(("Pin", "Direction", "Layer", "Edge", "Shapes", "Positions (um)"), supplies) + [""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines).rstrip() + "\n")
    print("pin_table: %d signal pins and %d supply rows from %s to %s"
          % (sum(len(rows) for rows in by_edge.values()), len(supplies), args.def_file, args.out))


if __name__ == "__main__":
    main()
