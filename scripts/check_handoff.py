#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py
# Hand-off views against the block's interface
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

from check_floorplan import CORNER_REACH, CORNERS, EdgeMapError, interfaces_of, read_edge_map

DESIGN = "pampero_sic"
LIB_CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SPEF_CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
OBS_LAYERS = ("met1", "met2", "met3", "met4", "met5")
SUPPLY_LAYER = "met5"
SUPPLY_USES = ("POWER", "GROUND")
EDGE_TOLERANCE = 0.001

# The SDC writer keeps each of these groups, and every mode has them
SDC_COMMANDS = (
    ("clocks", r"create_clock"),
    ("uncertainty", r"set_clock_uncertainty"),
    ("case analysis", r"set_case_analysis"),
    ("derates", r"set_timing_derate"),
    ("input delays", r"set_input_delay"),
    ("output delays", r"set_output_delay"),
    ("exceptions", r"set_false_path|set_max_delay"),
)

GDS_HEADER = b"\x00\x06\x00\x02"


# ==================================================================
# Reading
# ==================================================================

def read_text(path):
    with open(path, errors="replace") as text:
        return text.read()


def netlist_ports(path):
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(r"\s*module\s+%s\b" % DESIGN, line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", line)
            if not match:
                continue
            names = [name.strip() for name in match.group(5).split(",") if name.strip()]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    ports += ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]
                else:
                    ports.append(name)
    return ports


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": set()}
    section = None
    pin = None
    layer = None
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == DESIGN
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                section = "PIN"
            elif words[0] == "OBS":
                section = "OBS"
            elif words[0] == "DIRECTION" and section == "PIN":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "PIN":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "OBS":
                    macro["obs"].add(layer)
            elif words[0] == "RECT" and section == "PIN":
                numbers = [float(value) for value in words[1:5]]
                pin["shapes"].append((layer, numbers))
            elif words[0] == "END" and len(words) == 2 and words[1] == DESIGN:
                inside = False
            elif words[0] == "END" and section == "OBS" and len(words) == 1:
                section = None
    return macro


def shape_edges(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = set()
    if x0 <= EDGE_TOLERANCE:
        edges.add("west")
    if x1 >= width - EDGE_TOLERANCE:
        edges.add("east")
    if y0 <= EDGE_TOLERANCE:
        edges.add("south")
    if y1 >= height - EDGE_TOLERANCE:
        edges.add("north")
    return edges


def liberty_cell(text):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % DESIGN, text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position]
    return None


def strip_sdc_comment(line):
    return "" if line.lstrip().startswith("#") else line


# ==================================================================
# Checks
# ==================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%-5s %-14s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def expected_views(with_spef):
    views = ["%s.gds" % DESIGN, "%s.v" % DESIGN, "%s.lef" % DESIGN]
    views += ["%s.%s.lib" % (DESIGN, corner) for corner in LIB_CORNERS]
    if with_spef:
        views += ["%s.%s.spef" % (DESIGN, corner) for corner in SPEF_CORNERS]
    views += ["%s.sdc" % mode for mode in MODES]
    views += ["spare_cells.csv", "register_map.txt", "scan_chains.txt", "pin_table.rst", "skew_schedule.txt",
              "MANIFEST.txt"]
    return views


def check_views(report, folder, with_spef):
    present = []
    for name in expected_views(with_spef):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            report.result("views", False, "%s is missing" % name)
        elif os.path.getsize(path) == 0:
            report.result("views", False, "%s is empty" % name)
        else:
            present.append(name)
    report.result("views", len(present) == len(expected_views(with_spef)),
                  "%d of %d views present and not empty%s"
                  % (len(present), len(expected_views(with_spef)), "" if with_spef else ", SPEF not expected"))
    return set(present)


def check_gds(report, path):
    with open(path, "rb") as stream:
        head = stream.read(4)
    report.result("gds", head == GDS_HEADER, "%s starts %s a GDSII header"
                  % (os.path.basename(path), "with" if head == GDS_HEADER else "without"))


def check_spef(report, path):
    head = read_text(path)[:4000]
    ok = head.startswith("*SPEF") and re.search(r'\*DESIGN\s+"%s"' % DESIGN, head) is not None
    report.result("spef", ok, "%s %s" % (os.path.basename(path), "names the design" if ok else
                                          "lacks the *SPEF header or the design name"))


def check_sdc(report, path):
    name = os.path.basename(path)
    lines = read_text(path).splitlines()
    sourced = [n + 1 for n, line in enumerate(lines)
               if re.search(r"(^|[;\[{])\s*source\b", strip_sdc_comment(line))]
    report.result("sdc-source", not sourced, "%s: %s" % (name, "no source command" if not sourced else
                                                         "source on line %s" % ", ".join(map(str, sourced[:5]))))
    paths = [n + 1 for n, line in enumerate(lines) if re.search(r"(^|[\s{\"\[=(])(/|~/)\w", line)]
    report.result("sdc-path", not paths, "%s: %s" % (name, "no absolute path" if not paths else
                                                     "absolute path on line %s" % ", ".join(map(str, paths[:5]))))
    bound = [n + 1 for n, line in enumerate(lines)
             if re.match(r"\s*set_driving_cell\b.*\s-library\s", strip_sdc_comment(line))]
    report.result("sdc-driver", not bound, "%s: %s" % (name, "driving cells free of a corner's library" if not bound
                                                       else "library named on line %s" % ", ".join(map(str, bound[:5]))))
    commands = "\n".join(strip_sdc_comment(line) for line in lines)
    missing = [group for group, pattern in SDC_COMMANDS
               if not re.search(r"^\s*(%s)\b" % pattern, commands, re.M)]
    report.result("sdc-content", not missing, "%s: %s" % (name, "clocks, uncertainty, case analysis, derates, "
                                                          "port delays and exceptions" if not missing else
                                                          "no " + ", ".join(missing)))


def corner_reach(boxes, corner, size):
    """Furthest shape edge from the corner along either axis"""
    width, height = size
    vertical, horizontal = CORNERS[corner]
    along_x = [box[2] if horizontal == "west" else width - box[0] for box in boxes]
    along_y = [box[3] if vertical == "south" else height - box[1] for box in boxes]
    return max(max(along_x), max(along_y))


def check_lef(report, path, ports, table):
    macro = read_lef(path)
    size = macro["size"]
    if size is None:
        report.result("lef-ports", False, "no MACRO %s with a SIZE" % DESIGN)
        return
    pins = macro["pins"]
    supplies = table["supply"]["nets"]
    signal_pins = {name for name in pins if name not in supplies}

    # Netlist ports
    missing = [port for port in ports if port not in pins]
    extra = sorted(signal_pins - set(ports))
    report.result("lef-ports", bool(ports) and not missing and not extra,
                  "%d of %d netlist ports have a pin%s%s"
                  % (len(ports) - len(missing), len(ports),
                     "; missing " + ", ".join(missing[:5]) if missing else "",
                     "; not in the netlist " + ", ".join(extra[:5]) if extra else ""))

    # Interface edges
    wrong = []
    for name in sorted(signal_pins):
        interfaces = interfaces_of(table, name)
        shapes = [box for _, box in pins[name]["shapes"]]
        found = set().union(*(shape_edges(box, size) for box in shapes)) if shapes else set()
        if len(interfaces) != 1:
            wrong.append("%s in %s interfaces" % (name, len(interfaces) or "no"))
            continue
        edge = interfaces[0]["edge"]
        corner = interfaces[0]["corner"]
        if found != {edge}:
            wrong.append("%s on %s, not %s" % (name, "/".join(sorted(found)) or "no edge", edge))
        elif corner and corner_reach(shapes, corner, size) > CORNER_REACH:
            wrong.append("%s %.0f um from the %s corner" % (name, corner_reach(shapes, corner, size), corner))
    report.result("lef-edges", bool(signal_pins) and not wrong,
                  "%d signal pins on their interface edges of %s%s"
                  % (len(signal_pins) - len(wrong), os.path.basename(table["path"]),
                     ("; " + ", ".join(wrong[:5])) if wrong else ""))

    # Obstructions
    missing = [layer for layer in OBS_LAYERS if layer not in macro["obs"]]
    report.result("lef-obs", not missing, "OBS on %s" % ", ".join(sorted(macro["obs"] & set(OBS_LAYERS)))
                  + ("; none on " + ", ".join(missing) if missing else ""))

    # Supply pins at the met5 strap ends
    strap_edges = set(table["supply"]["edges"])
    uses = {pins[name]["use"] for name in supplies if name in pins}
    report.result("lef-supply", uses == set(SUPPLY_USES),
                  "supply pins %s of the edge map with USE %s" % (" ".join(supplies), " ".join(sorted(uses))))
    for name in supplies:
        pin = pins.get(name)
        if pin is None:
            report.result("lef-supply", False, "no pin %s" % name)
            continue
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        edges = [shape_edges(box, size) for box in straps]
        off_edge = sum(1 for found in edges if not found & strap_edges)
        sides = set().union(*edges) & strap_edges if edges else set()
        ok = pin["use"] in SUPPLY_USES and straps and not off_edge and sides == strap_edges
        others = len(pin["shapes"]) - len(straps)
        report.result("lef-supply", ok, "%s: USE %s, %d %s shapes on the %s edges%s%s"
                      % (name, pin["use"], len(straps), SUPPLY_LAYER, " and ".join(sorted(sides)) or "no",
                         ", %d off the %s edges" % (off_edge, " and ".join(sorted(strap_edges)))
                         if off_edge else "",
                         ", %d shapes on other layers" % others if others else ""))


def check_liberty(report, path):
    name = os.path.basename(path)
    text = read_text(path)
    head = text[:1000]
    noted = re.match(r"\s*/\*", head) is not None and "typical-only" in head and "estimate" in head
    report.result("liberty-note", noted, "%s: %s" % (name, "SRAM estimate note at the top" if noted else
                                                     "no SRAM estimate note at the top"))
    cell = liberty_cell(text)
    report.result("liberty-cell", cell is not None, "%s: %s" % (name, "cell %s" % DESIGN if cell is not None else
                                                                "no cell %s" % DESIGN))
    arcs = len(re.findall(r"\btiming\s*\(\s*\"?\w*\"?\s*\)\s*\{", cell or ""))
    report.result("liberty-arcs", arcs > 0, "%s: %d timing groups" % (name, arcs))


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--edge-map", required=True)
    parser.add_argument("--no-spef", action="store_true", help="a trial on a stage before routing")
    args = parser.parse_args()

    report = Report()
    try:
        table = read_edge_map(args.edge_map)
    except (EdgeMapError, OSError) as error:
        report.result("edge-map", False, str(error))
        sys.exit(1)
    present = check_views(report, args.dir, not args.no_spef)

    def view(name):
        return os.path.join(args.dir, name) if name in present else None

    if view("%s.gds" % DESIGN):
        check_gds(report, view("%s.gds" % DESIGN))
    if not args.no_spef:
        for corner in SPEF_CORNERS:
            if view("%s.%s.spef" % (DESIGN, corner)):
                check_spef(report, view("%s.%s.spef" % (DESIGN, corner)))
    for mode in MODES:
        if view("%s.sdc" % mode):
            check_sdc(report, view("%s.sdc" % mode))
    ports = []
    if view("%s.v" % DESIGN):
        ports = netlist_ports(view("%s.v" % DESIGN))
        report.result("netlist", bool(ports), "%d top port bits in %s.v" % (len(ports), DESIGN))
    if view("%s.lef" % DESIGN):
        check_lef(report, view("%s.lef" % DESIGN), ports, table)
    for corner in LIB_CORNERS:
        if view("%s.%s.lib" % (DESIGN, corner)):
            check_liberty(report, view("%s.%s.lib" % (DESIGN, corner)))

    if report.failures:
        print("%d hand-off checks failed" % report.failures)
        sys.exit(1)
    print("all hand-off checks passed")


if __name__ == "__main__":
    main()
