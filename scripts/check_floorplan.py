#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

# ==================================================================
# Targets
# ==================================================================

START_UTILIZATION = 0.46
START_TOLERANCE = 0.005
# Placement adds the port buffers, ties and the test enable tree, about
# 5% of the scan-inserted cell area in release 1.1.
PLACED_GROWTH = 1.06
ASPECT = 1.4
ASPECT_TOLERANCE = 0.005
CHANNEL = 60.0
STRIP = 30.0
CHANNEL_AREA_LIMIT = 0.01
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.01
ROUTING_LAYERS = ("met1", "met5")

CORNER_REACH = 100.0

MACRO_ROWS = {"A": ("A0", "A1", "A2"), "B": ("B0", "B1", "B2"), "store": ("H0", "H1", "P")}

SCAN_OUTPUTS = ("Q", "Q_N")
FIRST_STAGE = re.compile(r"\.meta(\\?\[[0-9]+\\?\])?(\$|$)")


# ==================================================================
# Edge map
# ==================================================================

EDGES = ("west", "east", "south", "north")
CORNERS = {"southwest": ("south", "west"), "southeast": ("south", "east"),
           "northwest": ("north", "west"), "northeast": ("north", "east")}
ROW_KINDS = ("interface", "clock", "supply", "layout", "unit")
SPAN = re.compile(r"\S+ \.\. \S+")


class EdgeMapError(Exception):
    pass


def read_edge_map(path):
    table = {"path": path, "interfaces": {}, "clock": None, "supply": None,
             "stack": None, "column": None, "units": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            where = "%s:%d" % (path, number)
            fields = [field.strip() for field in line.split("|")]
            if not 4 <= len(fields) <= 5:
                raise EdgeMapError("%s: %d fields, not 4 or 5" % (where, len(fields)))
            kind, name, value, edge = fields[:4]
            span = fields[4] if len(fields) == 5 else ""
            if kind not in ROW_KINDS:
                raise EdgeMapError("%s: unknown row kind '%s'" % (where, kind))
            if not name or not value:
                raise EdgeMapError("%s: %s row without a name or value" % (where, kind))

            if kind == "interface":
                if name in table["interfaces"]:
                    raise EdgeMapError("%s: interface %s given twice" % (where, name))
                if edge not in EDGES:
                    raise EdgeMapError("%s: interface %s on no edge ('%s')" % (where, name, edge))
                if not SPAN.fullmatch(span):
                    raise EdgeMapError("%s: interface %s has no span 'A .. B'" % (where, name))
                table["interfaces"][name] = {"name": name, "ports": value.split(), "edge": edge,
                                             "span": span, "corner": None}
            elif kind == "clock":
                if table["clock"]:
                    raise EdgeMapError("%s: a second clock row" % where)
                if edge not in CORNERS:
                    raise EdgeMapError("%s: clock %s enters at no corner ('%s')" % (where, name, edge))
                table["clock"] = {"name": name, "ports": value.split(), "corner": edge}
            elif kind == "supply":
                sides = edge.split()
                if table["supply"] or not sides or any(side not in EDGES for side in sides):
                    raise EdgeMapError("%s: supply %s on '%s'" % (where, name, edge))
                table["supply"] = {"name": name, "nets": value.split(), "edges": sides}
            elif kind == "layout" and name == "stack":
                rows = value.split()
                if table["stack"] or sorted(rows) != sorted(MACRO_ROWS) or edge != "south to north":
                    raise EdgeMapError("%s: stack '%s' is not rows %s from south to north"
                                       % (where, value, ", ".join(MACRO_ROWS)))
                table["stack"] = rows
            elif kind == "layout" and name == "column":
                if table["column"] or value not in ("west", "east"):
                    raise EdgeMapError("%s: column on '%s'" % (where, value))
                table["column"] = value
            elif kind == "layout":
                raise EdgeMapError("%s: unknown layout row '%s'" % (where, name))
            else:
                if name in table["units"] or len(value.split()) != 1:
                    raise EdgeMapError("%s: unit %s given twice or in more than one region" % (where, name))
                table["units"][name] = value

    missing = [kind for kind, key in (("interface", "interfaces"), ("clock", "clock"), ("supply", "supply"),
                                      ("layout stack", "stack"), ("layout column", "column"))
               if not table[key]]
    if missing:
        raise EdgeMapError("%s: no %s row" % (path, ", ".join(missing)))

    # The interface of the clock port sits at the entry corner
    corner = table["clock"]["corner"]
    for port in table["clock"]["ports"]:
        found = interfaces_of(table, port)
        if len(found) != 1 or found[0]["edge"] not in CORNERS[corner]:
            raise EdgeMapError("%s: clock port %s is in %s, not in one interface on an edge of the %s corner"
                               % (path, port, " ".join(i["name"] for i in found) or "no interface", corner))
        found[0]["corner"] = corner
    row_orientations(table)
    return table


def interfaces_of(table, pin):
    base = re.sub(r"\\?\[\d+\\?\]$", "", pin)
    return [interface for interface in table["interfaces"].values()
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in interface["ports"])]


def corner_distance(x, y, corner, die):
    """Distance from a point to the corner along either axis, in die units"""
    x0, y0, x1, y1 = die
    vertical, horizontal = CORNERS[corner]
    dx = x - x0 if horizontal == "west" else x1 - x
    dy = y - y0 if vertical == "south" else y1 - y
    return max(dx, dy)


def row_orientations(table):
    """Port 1 is on the top edge in N. Rows A and B turn it to the update
    band between them, and the store row to the datapath band between it
    and its neighbour row, so a row whose port 1 looks south is FS."""
    stack = table["stack"]
    level = {row: index for index, row in enumerate(stack)}
    if abs(level["A"] - level["B"]) != 1:
        raise EdgeMapError("%s: rows A and B are not neighbours in the stack" % table["path"])
    neighbour = stack[1] if level["store"] == 0 else stack[-2]
    facing = {"A": level["B"] - level["A"], "B": level["A"] - level["B"],
              "store": level[neighbour] - level["store"]}
    return {row: "N" if facing[row] > 0 else "FS" for row in stack}


# ==================================================================
# Reading
# ==================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "supplies": set(), "nets": {}, "blockages": []}
    section = None
    pin = None
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif re.match(r"(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    design["components"][name] = (master, float(x), float(y), orient)
                elif re.match(r"\s*- (\S+) (\S+)", line):
                    name, master = re.match(r"\s*- (\S+) (\S+)", line).groups()
                    design["components"][name] = (master, None, None, None)
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    pin = match.group(1)
                    if re.search(r"\+ USE (POWER|GROUND)", line):
                        design["supplies"].add(pin)
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin:
                    design["pins"][pin] = (float(match.group(2)), float(match.group(3)))
                    pin = None
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                    design["nets"][net] = []
                if net:
                    design["nets"][net].extend(re.findall(r"\( (\S+) (\S+) \)", line))
            elif section == "BLOCKAGES":
                match = re.search(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    design["blockages"].append([float(v) for v in match.groups()])
    return design


# ==================================================================
# Checks
# ==================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-5s %-22s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def check_outline(report, design, outline):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    ratio = width / height
    report.result("outline", abs(ratio - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                  "die %.2f x %.2f um, %.4f:1" % (width, height, ratio))
    same = abs(width - outline["die_width"]) < 0.01 and abs(height - outline["die_height"]) < 0.01
    report.result("outline derivation", same,
                  "die as the floorplan gives it (%.2f x %.2f um)"
                  % (outline["die_width"], outline["die_height"]))


def check_utilization(report, design, outline, sizes):
    cell_area = 0.0
    for master, *_ in design["components"].values():
        if "tapvpwrvgnd" in master or master not in sizes or master.startswith("sky130_sram"):
            continue
        width, height = sizes[master]
        cell_area += width * height
    start = outline["std_area"] / outline["free_area"]
    report.result("start utilization", abs(start - START_UTILIZATION) <= START_TOLERANCE,
                  "%.2f%% of %.0f um2 free area from the scan-inserted netlist (%.1f%% +- %.1f)"
                  % (100 * start, outline["free_area"], 100 * START_UTILIZATION, 100 * START_TOLERANCE))
    utilization = cell_area / outline["free_area"]
    high = start * PLACED_GROWTH
    report.result("placed utilization", start <= utilization <= high,
                  "%.2f%% placed (%.2f%% to %.2f%%)" % (100 * utilization, 100 * start, 100 * high))


def macro_boxes(design, outline, sizes):
    dbu = design["dbu"]
    boxes = {}
    for role, macro in outline["macros"].items():
        pattern = "^" + re.escape(macro["pattern"]).replace(r"\*", ".*") + "$"
        found = [(name, value) for name, value in design["components"].items()
                 if value[0] == macro["master"] and re.match(pattern, name)]
        if len(found) != 1:
            boxes[role] = None
            continue
        name, (master, x, y, orient) = found[0]
        width, height = sizes[master]
        boxes[role] = (name, x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)
    return boxes


def check_macros(report, design, outline, boxes, table):
    for role, macro in outline["macros"].items():
        box = boxes[role]
        if box is None:
            report.result("macro " + role, False, "no single instance of %s" % macro["master"])
            continue
        name, x0, y0, x1, y1, orient = box
        placed = abs(x0 - macro["x"]) < 0.001 and abs(y0 - macro["y"]) < 0.001
        report.result("macro " + role, placed, "%s at (%.2f, %.2f) %s" % (name, x0, y0, orient))

    # Rows from south to north as the stack gives them
    heights = {row: [boxes[role][2] for role in roles if boxes.get(role)] for row, roles in MACRO_ROWS.items()}
    order = sorted(heights, key=lambda row: sum(heights[row]) / max(1, len(heights[row])))
    report.result("macro rows", order == table["stack"] and all(heights.values()),
                  "%s from south to north (edge map %s)" % (" ".join(order), " ".join(table["stack"])))

    expected = row_orientations(table)
    for row in table["stack"]:
        found = [boxes[role][5] if boxes.get(role) else "-" for role in MACRO_ROWS[row]]
        report.result("orientation " + row, found == [expected[row]] * len(found),
                      "%s %s (port 1 to the %s band wants %s)"
                      % (", ".join(MACRO_ROWS[row]), " ".join(found),
                         "datapath" if row == "store" else "update", expected[row]))


def check_channels(report, design, outline, boxes, sizes):
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]
    placed = [b for b in boxes.values() if b]

    # Facing macros keep a channel between them, and every macro a strip
    # to the die edge
    narrowest = None
    for i, a in enumerate(placed):
        for b in placed[i + 1:]:
            overlap_y = min(a[4], b[4]) - max(a[2], b[2])
            overlap_x = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_y > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
            elif overlap_x > 0:
                gap = max(b[2] - a[4], a[2] - b[4])
            else:
                continue
            narrowest = gap if narrowest is None else min(narrowest, gap)
    report.result("channels", narrowest is not None and narrowest >= CHANNEL - 0.001,
                  "narrowest gap between facing macros %.2f um" % (narrowest or 0))
    strip = min(min(b[1] - die_x0, b[2] - die_y0, die_x1 - b[3], die_y1 - b[4]) for b in placed)
    report.result("die edge strip", strip >= STRIP - 0.001,
                  "narrowest macro to die edge %.2f um" % strip)

    expected = sorted(tuple(round(v, 3) for v in box) for box in outline["channels"].values())
    found = sorted(tuple(round(v / dbu, 3) for v in box) for box in design["blockages"])
    report.result("keep-outs", expected == found,
                  "%d soft blockages over the macro channels" % len(found))

    # Cells that placement put into a channel, as a share of cell area. The
    # spare groups that the floorplan stands in the channels between the
    # macros of a row are fixed there before placement and are counted apart.
    inside = 0.0
    spares_inside = 0.0
    total = 0.0
    for name, (master, x, y, _) in design["components"].items():
        if x is None or master.startswith("sky130_sram") or "tapvpwrvgnd" in master:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        total += width * height
        cx = x / dbu + width / 2
        cy = y / dbu + height / 2
        for box in outline["channels"].values():
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                if name.startswith("spare_g"):
                    spares_inside += width * height
                else:
                    inside += width * height
                break
    share = inside / total if total else 0.0
    report.result("channel use", share <= CHANNEL_AREA_LIMIT,
                  "%.2f%% of cell area inside channels (limit %.0f%%), spare groups apart (%.0f um2)"
                  % (100 * share, 100 * CHANNEL_AREA_LIMIT, spares_inside))


def pin_side(x, y, die, dbu):
    x0, y0, x1, y1 = die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(report, design, table):
    dbu = design["dbu"]
    die = design["die"]
    wrong = []
    counted = 0
    for pin, (x, y) in sorted(design["pins"].items()):
        if pin in design["supplies"]:
            continue
        counted += 1
        found = pin_side(x, y, die, dbu)
        interfaces = interfaces_of(table, pin)
        if len(interfaces) != 1:
            wrong.append("%s in %s interfaces" % (pin, len(interfaces) or "no"))
            continue
        interface = interfaces[0]
        corner = interface["corner"]
        if corner:
            reach = corner_distance(x, y, corner, die) / dbu
            if found not in CORNERS[corner] or reach > CORNER_REACH:
                wrong.append("%s on %s, %.0f um from the %s corner" % (pin, found, reach, corner))
        elif found != interface["edge"]:
            wrong.append("%s on %s, not %s" % (pin, found, interface["edge"]))
    corner = table["clock"]["corner"]
    report.result("pin sides", not wrong and counted > 0,
                  "%d signal pins on the edges of %s, core clock within %.0f um of the %s corner%s"
                  % (counted, os.path.basename(table["path"]), CORNER_REACH, corner,
                     ("; %d wrong: %s" % (len(wrong), ", ".join(wrong[:5]))) if wrong else ""))


def check_chains(report, design):
    loads = {}
    net_of_pin = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            net_of_pin[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    scan_cells = {name for name, (master, *_) in design["components"].items()
                  if re.match(r"sky130_fd_sc_hd__s(e)?df", master) and not name.startswith("spare_")}

    lengths = []
    seen = set()
    problems = []
    for chain in range(CHAIN_COUNT):
        net = net_of_pin.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        last = None
        while net is not None:
            if ("PIN", "scan_out[%d]" % chain) in loads[net]:
                break
            following = [(i, p) for i, p in loads[net] if p == "SCD" or
                         (p == "D" and i.startswith("scan_lockup"))]
            if len(following) != 1:
                problems.append("chain %d breaks after %s" % (chain, last))
                net = None
                break
            instance, pin = following[0]
            if instance in seen:
                problems.append("chain %d loops at %s" % (chain, instance))
                net = None
                break
            seen.add(instance)
            if pin == "SCD":
                length += 1
                last = instance
            net = next((net_of_pin[(instance, out)] for out in SCAN_OUTPUTS
                        if (instance, out) in net_of_pin), None)
        if net is None:
            problems.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        if last and FIRST_STAGE.search(last):
            problems.append("chain %d ends on the first stage %s" % (chain, last))
        lengths.append(length)

    spares = sorted(name for name in seen if name.startswith("spare_"))
    if spares:
        problems.append("spare flops on a chain: %s" % " ".join(spares[:5]))
    missing = len(scan_cells - seen)
    if missing:
        problems.append("%d scan cells on no chain" % missing)
    mean = sum(lengths) / len(lengths)
    balanced = max(lengths) - min(lengths) <= max(2, CHAIN_SPREAD * mean)
    if not balanced:
        problems.append("lengths from %d to %d" % (min(lengths), max(lengths)))
    report.result("scan chains", not problems,
                  "%d chains of %s cells%s" % (len(lengths), "/".join(str(n) for n in lengths),
                                               ("; " + "; ".join(problems[:4])) if problems else ""))


def check_layers(report, flow_dir):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            settings += re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", script.read())
    report.result("routing layers", bool(settings) and all(s == ROUTING_LAYERS for s in settings),
                  "signal layers %s" % ", ".join(sorted({"-".join(s) for s in settings})))


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks on a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--edge-map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        table = read_edge_map(args.edge_map)
    except (EdgeMapError, OSError) as error:
        print("FAIL  %-22s %s" % ("edge map", error))
        sys.exit(1)

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
    lefs = args.lef or [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")] + \
        sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "lef", "sky130_sram_*.lef")))
    sizes = lef_sizes(lefs)
    with open(args.outline) as text:
        outline = json.load(text)
    design = read_def(args.def_file)

    report = Report()
    check_outline(report, design, outline)
    check_utilization(report, design, outline, sizes)
    boxes = macro_boxes(design, outline, sizes)
    check_macros(report, design, outline, boxes, table)
    check_channels(report, design, outline, boxes, sizes)
    check_pins(report, design, table)
    check_chains(report, design)
    check_layers(report, args.flow)

    if report.failures:
        print("%d floorplan checks failed" % report.failures)
        sys.exit(1)
    print("all floorplan checks passed")


if __name__ == "__main__":
    main()
