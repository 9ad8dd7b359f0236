#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py
# Outline, macro places and pin regions from cell area
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import re

# ==================================================================
# Targets and kit figures (um)
# ==================================================================

UTILIZATION = 0.46
ASPECT = 1.4
CHANNEL = 60.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
# The core starts a few sites and rows in from the die.
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 2 * ROW_HEIGHT
MET5_PITCH_NOMINAL = 27.2
MET4_PITCH = 27.14
GRID_STEP = 0.01

RESIDUAL = "sky130_sram_2kbyte_1rw1r_32x512_8"
PAYLOAD = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_SIZE = {
    RESIDUAL: (683.1, 416.54),
    PAYLOAD: (479.78, 397.5),
}

# Instance patterns by role, matched against the flat instance names
# (Tcl string match; brackets may come escaped, so * stands around indexes)
MACROS = {
    "A0": (RESIDUAL, "u_res_store.g_window*0*.g_bank*0*.*"),
    "A1": (RESIDUAL, "u_res_store.g_window*0*.g_bank*1*.*"),
    "A2": (RESIDUAL, "u_res_store.g_window*0*.g_bank*2*.*"),
    "B0": (RESIDUAL, "u_res_store.g_window*1*.g_bank*0*.*"),
    "B1": (RESIDUAL, "u_res_store.g_window*1*.g_bank*1*.*"),
    "B2": (RESIDUAL, "u_res_store.g_window*1*.g_bank*2*.*"),
    "H0": (RESIDUAL, "u_chest.u_h0.*"),
    "H1": (RESIDUAL, "u_chest.u_h1.*"),
    "P": (PAYLOAD, "u_fec_link.u_payload_store.*"),
}


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# ==================================================================
# Cell area of the scan-inserted netlist
# ==================================================================

def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))
    return areas


def scan_twin(master):
    base = master.replace("sky130_fd_sc_hd__", "")
    if re.match(r"(df|edf)", base):
        return "sky130_fd_sc_hd__s" + base
    return None


def netlist_area(netlist, areas):
    counts = {}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\(", line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    unknown = sorted(master for master in counts if master not in areas)
    if not counts or unknown:
        raise SystemExit("%s: no cell area for %s" % (netlist, " ".join(unknown) or "an empty netlist"))
    cell_area = 0.0
    scan_added = 0.0
    flops = 0
    for master, count in counts.items():
        cell_area += areas[master] * count
        twin = scan_twin(master)
        if twin:
            if twin not in areas:
                raise SystemExit("%s: no scan twin %s in the library" % (netlist, twin))
            scan_added += (areas[twin] - areas[master]) * count
            flops += count
    return cell_area, scan_added, flops, sum(counts.values())


# ==================================================================
# Rows of macros, bands and strips
# ==================================================================

FACE = 30.0
FAR_STRIP = 30.0
# The residual rows stand 23 met5 pitches apart across the datapath band
# and 25 across the update band, which leaves the datapath band 209.06 um
# and the update band 263.46 um. The update band held every overflowing
# gcell of the global route (runs r22 to r28 and r39), where the wires out
# of the channels of rows A and B turn along it to the res_rmw and
# res_store hub. At 90 MHz, with 24 pitches for each band, 786 routed
# wires crossed the update band at the end of A0 and B0, about 23 a gcell
# over its whole height, against 489 across the datapath band there, and
# the global route overflowed by 163 tracks (run r45). One pitch more for
# the update band, taken from the datapath band, left 38 (run r45, trial b).
RISE = {
    ("store", "B"): (23, "datapath band"),
    ("B", "A"): (25, "update band"),
}
# The cells of the two edge strips share what height the rows and bands
# leave. The strip that row A's write port faces takes the larger part.
PORT0_SHARE = 0.55
# Every wire between the update band and the datapath band or the strip
# beyond row A crosses a residual row, so those rows leave wide channels
# between their macros. With 60 um the channels in row B ran at 143% and
# the long nets detoured by up to 3 mm (run r09).
ROW_GAP = 150.0
ROWS_SEARCHED = range(600, 700)
TOLERANCE = 0.005
PLACEMENT_DENSITY = 0.60

# Spare cells for metal-only changes, one group on each point of the grid.
# The mix follows what late fixes in this design need: the two-input
# gates, inverters and a buffer for a path or a polarity, a mux and an
# XOR for a select or a compare, an AOI and an OAI for a decode term, and
# two scan flops with reset, so that a moved register keeps its chain
# place. Each tie cell drives the inputs of part of the group, under 20.
SPARE_MIX = [
    ("nand2", "sky130_fd_sc_hd__nand2_2", 0),
    ("nor2", "sky130_fd_sc_hd__nor2_2", 0),
    ("inv0", "sky130_fd_sc_hd__inv_2", 0),
    ("inv1", "sky130_fd_sc_hd__inv_2", 0),
    ("buf", "sky130_fd_sc_hd__buf_4", 0),
    ("mux2", "sky130_fd_sc_hd__mux2_2", 0),
    ("xor2", "sky130_fd_sc_hd__xor2_1", 0),
    ("aoi", "sky130_fd_sc_hd__a21oi_2", 0),
    ("oai", "sky130_fd_sc_hd__o21ai_2", 0),
    ("flop0", "sky130_fd_sc_hd__sdfrtp_1", 1),
    ("flop1", "sky130_fd_sc_hd__sdfrtp_1", 1),
]
SPARE_TIES = ("sky130_fd_sc_hd__conb_1", 2)
# Columns 170 um apart over the core, one row of groups along the middle
# of each band and strip, two rows in the block beside the store row and
# a line at 150 um in the column. On the placed registers of r27 this
# left 99% of them within 129 um of a group (run r29 records the figures).
SPARE_PITCH = 170.0
SPARE_COLUMN_PITCH = 150.0
# The update band is 263 um tall, so at 170 um a register at its edge
# midway between two groups lies up to 157 um from both (151.1 um on an
# east placement of r68's trials). At 120 um the farthest is 145 um.
SPARE_UPDATE_PITCH = 120.0
SPARE_BLOCK_ROWS = 2
# A group spreads over a few rows and about 30 um either side of its
# point, so points nearer a keep-out than this are dropped.
SPARE_CLEARANCE = 8.0


# ==================================================================
# Edge map
# ==================================================================

EDGES = ("west", "east", "south", "north")
CORNERS = ("southwest", "southeast", "northwest", "northeast")
PLACE_EDGE = {"west": "left", "east": "right", "south": "bottom", "north": "top"}


def read_edge_map(path):
    """Rows of the floorplan's table, by kind. Every row must parse."""
    table = {"interface": [], "clock": [], "supply": [], "layout": {}, "unit": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = [field.strip() for field in line.split("|")]
            if len(fields) < 3 or fields[0] not in table:
                raise SystemExit("%s:%d: unknown row: %s" % (path, number, line))
            fields += [""] * (5 - len(fields))
            kind, name, value, edge, span = fields[:5]
            if kind == "interface":
                if edge not in EDGES or ".." not in span:
                    raise SystemExit("%s:%d: interface %s needs an edge and a span" % (path, number, name))
                table[kind].append({"name": name, "ports": value.split(), "edge": edge, "span": span})
            elif kind == "clock":
                if edge not in CORNERS:
                    raise SystemExit("%s:%d: clock %s enters at no corner" % (path, number, name))
                table[kind].append({"name": name, "ports": value.split(), "corner": edge, "span": span})
            elif kind == "supply":
                sides = edge.split()
                if not sides or any(side not in EDGES for side in sides):
                    raise SystemExit("%s:%d: supply %s has no edges" % (path, number, name))
                table[kind].append({"name": name, "nets": value.split(), "edges": sides})
            elif kind == "layout":
                table[kind][name] = value.split()
            else:
                table[kind][name] = value
    stack = table["layout"].get("stack")
    column = table["layout"].get("column", [""])[0]
    if sorted(stack or []) != ["A", "B", "store"] or stack[1] != "B":
        raise SystemExit("%s: the stack must hold the store row, B and A with B in the middle" % path)
    if column not in ("west", "east"):
        raise SystemExit("%s: the column stands on the west or the east edge" % path)
    if len(table["clock"]) != 1 or not table["supply"]:
        raise SystemExit("%s: one clock entry and the supply edges are needed" % path)
    fec = [row["edge"] for row in table["interface"] if any(p.startswith("fec_") for p in row["ports"])]
    if len(set(fec)) != 1:
        raise SystemExit("%s: the FEC links need one edge" % path)
    table["fec_edge"] = fec[0]
    return table


# ==================================================================
# Rows of macros, bands and strips
# ==================================================================

def layout(rows, table, aspect=ASPECT):
    """Places the macros in three rows with a band of cells between each
    pair, a strip of cells along the north and south edges and a column
    of cells along one side.

    Rows are stacked in the table's order. Port 1 of rows A and B faces
    the update band between them and port 1 of the store row faces the
    datapath band, so that both ports of every macro face cells. Port 1
    is on the top edge of an unmirrored macro. The residual rows start at
    the column with bank 0 and end at the far strip. The store row ends
    at the far strip too, with P at the end nearer the FEC pins, and
    leaves a block of cells between its other end and the column.

    Row heights are multiples of the met5 pitch counted from the south row,
    so that the straps cross every SRAM at the same heights.
    """
    residual_width, residual_height = MACRO_SIZE[RESIDUAL]
    payload_width = MACRO_SIZE[PAYLOAD][0]
    pitch = MET5_PITCH_NOMINAL
    stack = table["layout"]["stack"]
    column = table["layout"]["column"][0]

    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * MARGIN_Y
    core_width = snap_down(aspect * die_height - 2 * MARGIN_X, SITE_WIDTH)
    die_width = core_width + 2 * MARGIN_X

    rises = []
    for lower, upper in zip(stack, stack[1:]):
        rise, band = RISE.get((lower, upper)) or RISE[(upper, lower)]
        rises.append((rise, band))
    stack_height = sum(rise for rise, _ in rises) * pitch + residual_height
    strips = core_height - stack_height - 2 * FACE
    if strips < 0:
        return None
    south_share = PORT0_SHARE if stack[0] == "A" else 1 - PORT0_SHARE
    row_y = {stack[0]: FACE + snap_down(south_share * strips, GRID_STEP)}
    for (lower, upper), (rise, _) in zip(zip(stack, stack[1:]), rises):
        row_y[upper] = row_y[lower] + rise * pitch

    # Port 1 of A and B faces the other across the update band, and the
    # store row's faces B across the datapath band
    def faces_north(row, other):
        return "R0" if stack.index(other) > stack.index(row) else "MX"

    orientation = {"A": faces_north("A", "B"), "B": faces_north("B", "A"), "store": faces_north("store", "B")}

    # Distances from the column's edge of the core, turned into x below
    def x_of(distance, width):
        return distance if column == "west" else snap_down(core_width - distance - width, SITE_WIDTH)

    step = snap_up(residual_width + ROW_GAP, SITE_WIDTH)
    far = snap_down(core_width - FAR_STRIP - residual_width, SITE_WIDTH)
    places = {}
    for bank in range(3):
        distance = far - (2 - bank) * step
        for row in ("A", "B"):
            places["%s%d" % (row, bank)] = (x_of(distance, residual_width), row_y[row], orientation[row])
    if far - 2 * step < FACE:
        return None

    # The store row from the far strip, in the order H0, H1, P from west
    # to east. P stands at the east end in both floorplans: at the far
    # strip beside the FEC pins of the east edge, or at the block beside
    # the column under the FEC pins of the north edge.
    channel = snap_up(residual_width + CHANNEL, SITE_WIDTH)
    store_y = row_y["store"]
    if column == "west":
        payload_x = snap_down(core_width - FAR_STRIP - payload_width, SITE_WIDTH)
        places["P"] = (payload_x, store_y, orientation["store"])
        places["H1"] = (payload_x - channel, store_y, orientation["store"])
        places["H0"] = (payload_x - 2 * channel, store_y, orientation["store"])
    else:
        places["H0"] = (FAR_STRIP, store_y, orientation["store"])
        places["H1"] = (FAR_STRIP + channel, store_y, orientation["store"])
        places["P"] = (FAR_STRIP + 2 * channel, store_y, orientation["store"])

    bands = {}
    bands["south strip"] = (0.0, row_y[stack[0]])
    for (lower, upper), (_, band) in zip(zip(stack, stack[1:]), rises):
        bands[band] = (row_y[lower] + residual_height, row_y[upper])
    bands["north strip"] = (row_y[stack[2]] + residual_height, core_height)

    plan = {
        "rows": rows,
        "core_width": core_width,
        "core_height": core_height,
        "die_width": die_width,
        "die_height": die_height,
        "met5_pitch": pitch,
        "met5_offset": (row_y[stack[0]] % pitch) + pitch / 2,
        "places": places,
        "bands": dict(sorted(bands.items(), key=lambda item: item[1][0])),
        "stack": stack,
        "column_side": column,
    }
    plan["regions"] = cell_regions(plan)
    return plan


def macro_box(role, place):
    width, height = MACRO_SIZE[MACROS[role][0]]
    x, y, _ = place
    return (x, y, x + width, y + height)


def row_roles(plan, row):
    """Roles of one macro row from west to east"""
    names = {"A": ("A0", "A1", "A2"), "B": ("B0", "B1", "B2"), "store": ("H0", "H1", "P")}[row]
    return sorted(names, key=lambda role: plan["places"][role][0])


def cell_regions(plan):
    """Boxes of the cell regions that do not overlap: the column at full
    height, the block between the store row's near end and the column,
    and each band and strip beside the column."""
    width = plan["core_width"]
    height = plan["core_height"]
    residual = [macro_box(role, place) for role, place in plan["places"].items() if role[0] in "AB"]
    store = [macro_box(role, plan["places"][role]) for role in ("H0", "H1", "P")]
    bands = plan["bands"]
    store_on_south = plan["stack"][0] == "store"
    if plan["column_side"] == "west":
        column = (0.0, 0.0, min(b[0] for b in residual) - FACE, height)
        block_x = (column[2], min(b[0] for b in store) - FACE)
        rest_x = (column[2], width)
    else:
        column = (max(b[2] for b in residual) + FACE, 0.0, width, height)
        block_x = (max(b[2] for b in store) + FACE, column[0])
        rest_x = (0.0, column[0])
    if store_on_south:
        block = (block_x[0], 0.0, block_x[1], bands["datapath band"][0])
        outer = "south strip"
    else:
        block = (block_x[0], bands["datapath band"][1], block_x[1], height)
        outer = "north strip"
    regions = {"column": column, "store_gap": block}
    for name, (low, high) in bands.items():
        x0, x1 = rest_x
        if name == outer:
            if plan["column_side"] == "west":
                x0 = block[2]
            else:
                x1 = block[0]
        regions[name.replace(" ", "_")] = (x0, low, x1, high)
    return regions


def channel_boxes(plan):
    """Each macro grows by FACE on every side, and up to the core edge where
    it stands within FACE of it. The channels between the macros of a row
    are covered whole, so that they keep their tracks for the wires that
    cross the row; along the bands and strips the cells may come to FACE
    from the pins."""
    width = plan["core_width"]
    height = plan["core_height"]
    reach = FACE + 1.0
    boxes = {}
    for role, place in plan["places"].items():
        x0, y0, x1, y1 = macro_box(role, place)
        boxes[role] = (
            0.0 if x0 <= reach else x0 - FACE,
            0.0 if y0 <= reach else y0 - FACE,
            width if width - x1 <= reach else x1 + FACE,
            height if height - y1 <= reach else y1 + FACE,
        )
    for row in ("A", "B", "store"):
        roles = row_roles(plan, row)
        for left, right in zip(roles, roles[1:]):
            _, low, gap_x0, high = boxes[left]
            gap_x1 = boxes[right][0]
            if gap_x1 > gap_x0 + 1.0:
                boxes[left + "-" + right] = (gap_x0, max(low, boxes[right][1]), gap_x1, min(high, boxes[right][3]))
    return boxes


def spare_sites(plan):
    """Points of the spare cell grid, in core coordinates."""
    width = plan["core_width"]
    height = plan["core_height"]
    places = plan["places"]
    regions = plan["regions"]
    boxes = list(channel_boxes(plan).values())
    column = regions["column"]
    block = regions["store_gap"]
    west = plan["column_side"] == "west"
    store_on_south = plan["stack"][0] == "store"
    datapath_low, datapath_high = plan["bands"]["datapath band"]
    update_low, update_high = plan["bands"]["update band"]
    datapath_y = (datapath_low + datapath_high) / 2
    store_strip = "south strip" if store_on_south else "north strip"
    far_strip = "north strip" if store_on_south else "south strip"
    store_row = regions[store_strip.replace(" ", "_")]
    far_row = regions[far_strip.replace(" ", "_")]
    residual_height = MACRO_SIZE[RESIDUAL][1]
    store_y = places["H0"][1]
    a_y = places["A0"][1]
    if store_on_south:
        store_strip_y = (store_y - FACE) / 2
        far_strip_y = (a_y + residual_height + FACE + height) / 2
    else:
        store_strip_y = (store_y + residual_height + FACE + height) / 2
        far_strip_y = (a_y - FACE) / 2

    # One row along each band and strip. The datapath band and the strip
    # beyond row A run across the column too, the update band starts at
    # the column and the store's strip at the block.
    rows = [
        (store_strip_y, store_row[0], store_row[2], SPARE_PITCH),
        (datapath_y, 0.0, width, SPARE_PITCH),
        ((update_low + update_high) / 2, regions["update_band"][0], regions["update_band"][2], SPARE_UPDATE_PITCH),
        (far_strip_y, 0.0, width, SPARE_PITCH),
    ]

    # Rows across the block beside the store row and the column there
    block_x = (0.0, block[2]) if west else (block[0], width)
    if store_on_south:
        step = datapath_y / (SPARE_BLOCK_ROWS + 0.5)
        block_ys = [datapath_y - index * step for index in range(1, SPARE_BLOCK_ROWS + 1)]
    else:
        step = (height - datapath_y) / (SPARE_BLOCK_ROWS + 0.5)
        block_ys = [datapath_y + index * step for index in range(1, SPARE_BLOCK_ROWS + 1)]
    for y in block_ys:
        rows.append((y, block_x[0], block_x[1], SPARE_PITCH))

    sites = []
    for y, low, high, pitch in rows:
        x = pitch / 2
        while x < width - SPARE_CLEARANCE:
            if low + SPARE_CLEARANCE <= x <= high - SPARE_CLEARANCE:
                sites.append((x, y))
            x += pitch

    # A line along the column, from the datapath band away from the store row
    column_x = (column[0] + column[2]) / 2
    if store_on_south:
        y = datapath_high - FACE + SPARE_COLUMN_PITCH / 2
        while y < height - SPARE_CLEARANCE:
            sites.append((column_x, y))
            y += SPARE_COLUMN_PITCH
    else:
        y = datapath_low + FACE - SPARE_COLUMN_PITCH / 2
        while y > SPARE_CLEARANCE:
            sites.append((column_x, y))
            y -= SPARE_COLUMN_PITCH

    def clear(x, y):
        return not any(b[0] - SPARE_CLEARANCE <= x <= b[2] + SPARE_CLEARANCE
                       and b[1] - SPARE_CLEARANCE <= y <= b[3] + SPARE_CLEARANCE for b in boxes)

    def strip_clear(x, y):
        return not any(b[0] - SPARE_CLEARANCE <= x <= b[2] + SPARE_CLEARANCE
                       and b[1] < y < b[3] for b in boxes)

    thin = (store_strip_y, far_strip_y)
    sites = [(x, y) for x, y in sites if (strip_clear(x, y) if y in thin else clear(x, y))]

    # Legalization puts some registers into the channels between the
    # macros of each row and into the far strip beside A2 and B2, which the
    # grid above leaves more than 150 um from a group (9 registers in
    # release 1.3, 16 on the first 90 MHz placement, two capture flops of
    # the channel store in the H0-H1 channel in release 2.1), into the far
    # strip beside the store row (259.7 um in r68) and into the face
    # between the store row and the block (148.4 um in r68's trials). Two
    # groups stand in each of those channels, a quarter of the row's
    # height in from either end, where they take 135 um2 of a channel's
    # 25,000.
    for row in ("A", "B", "store"):
        boxes_of_row = [macro_box(role, places[role]) for role in row_roles(plan, row)]
        gaps = [((left[2] + right[0]) / 2) for left, right in zip(boxes_of_row, boxes_of_row[1:])]
        if row != "store":
            gaps.append((boxes_of_row[-1][2] + width) / 2 if west else boxes_of_row[0][0] / 2)
        elif west:
            gaps.append((block[2] + min(box[0] for box in boxes_of_row)) / 2)
            gaps.append((max(box[2] for box in boxes_of_row) + width) / 2)
        else:
            gaps.append((max(box[2] for box in boxes_of_row) + block[0]) / 2)
            gaps.append(min(box[0] for box in boxes_of_row) / 2)
        low = max(box[1] for box in boxes_of_row)
        high = min(box[3] for box in boxes_of_row)
        for x in gaps:
            for y in (low + (high - low) / 4, low + 3 * (high - low) / 4):
                sites.append((x, y))
    return sites


def spare_group_area(areas):
    tie_master, tie_count = SPARE_TIES
    return sum(areas[master] for _, master, _ in SPARE_MIX) + tie_count * areas[tie_master]


def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def free_area(plan):
    core = plan["core_width"] * plan["core_height"]
    return core - union_area(list(channel_boxes(plan).values()))


def region_free_area(box, taken):
    inside = []
    for t in taken:
        clipped = (max(box[0], t[0]), max(box[1], t[1]), min(box[2], t[2]), min(box[3], t[3]))
        if clipped[2] > clipped[0] and clipped[3] > clipped[1]:
            inside.append(clipped)
    return (box[2] - box[0]) * (box[3] - box[1]) - (union_area(inside) if inside else 0.0)


def solve(std_area, utilization, table, group_area=0.0):
    """The outline whose utilization comes nearest the target, from the
    rows that leave room for the macro rows and the column. Within half a
    point of the target it is taken as it is; otherwise the nearest one
    above the lower bound."""
    candidates = []
    for rows in ROWS_SEARCHED:
        plan = layout(rows, table)
        if plan:
            total = std_area + group_area * len(spare_sites(plan))
            candidates.append((total / free_area(plan), plan))
    if not candidates:
        raise SystemExit("no outline leaves room for the macro rows")
    reached, plan = min(candidates, key=lambda item: abs(item[0] - utilization))
    if abs(reached - utilization) > TOLERANCE:
        above = [item for item in candidates if item[0] >= utilization - TOLERANCE]
        if not above:
            raise SystemExit("no outline reaches %.1f%% utilization within %.1f points"
                             % (100 * utilization, 100 * TOLERANCE))
        reached, plan = min(above, key=lambda item: item[0])
    return plan


# ==================================================================
# Pin regions (die coordinates)
# ==================================================================

def anchors(plan):
    """Named boxes that a span may refer to, in core coordinates"""
    named = {"core": (0.0, 0.0, plan["core_width"], plan["core_height"])}
    named.update(plan["regions"])
    for name, (low, high) in plan["bands"].items():
        named[name.replace(" ", "_")] = (0.0, low, plan["core_width"], high)
    for role, place in plan["places"].items():
        named[role] = macro_box(role, place)
    return named


def span_point(text, edge, named):
    match = re.fullmatch(r"(\w+)\.(low|middle|high)\s*(?:([+-])\s*(face|[\d.]+))?", text.strip())
    if not match or match.group(1) not in named:
        raise SystemExit("unreadable span point: %s" % text)
    box = named[match.group(1)]
    low, high = (box[1], box[3]) if edge in ("west", "east") else (box[0], box[2])
    value = {"low": low, "middle": (low + high) / 2, "high": high}[match.group(2)]
    if match.group(3):
        offset = FACE if match.group(4) == "face" else float(match.group(4))
        value += offset if match.group(3) == "+" else -offset
    return value


def pin_regions(plan, table):
    named = anchors(plan)
    regions = {}
    for row in table["interface"]:
        begin, end = (span_point(part, row["edge"], named) for part in row["span"].split(".."))
        margin = MARGIN_Y if row["edge"] in ("west", "east") else MARGIN_X
        if not begin < end:
            raise SystemExit("interface %s: empty span %s" % (row["name"], row["span"]))
        regions[row["name"]] = (PLACE_EDGE[row["edge"]], margin + begin, margin + end)
    return regions


# ==================================================================
# Region areas
# ==================================================================

def unit_areas(netlist, areas, units):
    """Scan-inserted cell area of each unit, by instance name prefix"""
    totals = {unit: 0.0 for unit in units}
    with open(netlist) as text:
        for line in text:
            match = re.match(r"\s*(sky130_fd_sc_hd__\w+)\s+\\?(\S+)\s*\(", line)
            if not match:
                continue
            master, name = match.groups()
            for unit in units:
                if name.startswith(unit + "."):
                    twin = scan_twin(master)
                    totals[unit] += areas[twin] if twin else areas[master]
    return totals


def region_table(plan, table, netlist, areas):
    taken = list(channel_boxes(plan).values())
    assigned = unit_areas(netlist, areas, list(table["unit"]))
    lines = []
    failed = []
    for name, box in plan["regions"].items():
        free = region_free_area(box, taken)
        units = [unit for unit, region in table["unit"].items() if region == name]
        need = sum(assigned[unit] for unit in units)
        room = free * PLACEMENT_DENSITY
        lines.append("  %-14s %8.1f x %7.1f um  free %9.0f um2  at %.2f %9.0f um2  units %9.0f um2  %s"
                     % (name, box[2] - box[0], box[3] - box[1], free, PLACEMENT_DENSITY, room, need,
                        " ".join("%s %.0f" % (unit, assigned[unit]) for unit in units)))
        if need > room:
            failed.append(name)
    for unit, region in table["unit"].items():
        if region not in plan["regions"]:
            raise SystemExit("unit %s: no region %s" % (unit, region))
        if assigned[unit] == 0.0:
            raise SystemExit("unit %s: no cells in the netlist" % unit)
    return lines, failed


# ==================================================================
# Output
# ==================================================================

def tcl_output(plan, regions, sites, path):
    lines = [
        "set die_width   %.3f" % plan["die_width"],
        "set die_height  %.3f" % plan["die_height"],
        "set core_x      %.3f" % MARGIN_X,
        "set core_y      %.3f" % MARGIN_Y,
        "set core_width  %.3f" % plan["core_width"],
        "set core_height %.3f" % plan["core_height"],
        "set met4_pitch  %.3f" % MET4_PITCH,
        "set met5_pitch  %.3f" % plan["met5_pitch"],
        "set met5_offset %.3f" % plan["met5_offset"],
        "set channel     %.3f" % CHANNEL,
        "set free_area   %.0f" % free_area(plan),
        "",
        "set macros {",
    ]
    for role, place in plan["places"].items():
        master, pattern = MACROS[role]
        lines.append(
            "  {%-2s %s %-34s %9.3f %9.3f %s}"
            % (role, master, pattern, place[0] + MARGIN_X, place[1] + MARGIN_Y, place[2])
        )
    lines.append("}")
    lines.append("")
    lines.append("set channels {")
    for role, box in channel_boxes(plan).items():
        lines.append(
            "  {%-2s %9.3f %9.3f %9.3f %9.3f}"
            % (role, box[0] + MARGIN_X, box[1] + MARGIN_Y, box[2] + MARGIN_X, box[3] + MARGIN_Y)
        )
    lines.append("}")
    lines.append("")
    lines.append("set bands {")
    for name, (low, high) in plan["bands"].items():
        lines.append("  {%-14s %9.3f %9.3f}" % ("{%s}" % name, low + MARGIN_Y, high + MARGIN_Y))
    lines.append("}")
    column = plan["regions"]["column"]
    lines.append("set floorplan     %s" % plan["floorplan"])
    lines.append("set column_side   %s" % plan["column_side"])
    lines.append("set column_low    %.3f" % (column[0] + MARGIN_X))
    lines.append("set column_high   %.3f" % (column[2] + MARGIN_X))
    lines.append("set clock_corner  %s" % plan["clock_corner"])
    lines.append("set clock_start   {%.3f %.3f}" % tuple(plan["clock_start"]))
    lines.append("")
    lines.append("set regions {")
    for name, box in plan["regions"].items():
        lines.append("  {%-14s %9.3f %9.3f %9.3f %9.3f}"
                     % (name, box[0] + MARGIN_X, box[1] + MARGIN_Y, box[2] + MARGIN_X, box[3] + MARGIN_Y))
    lines.append("}")
    lines.append("")
    lines.append("set pin_regions {")
    for name, (edge, begin, end) in regions.items():
        lines.append("  {%-12s %-6s %9.3f %9.3f}" % (name, edge, begin, end))
    lines.append("}")
    lines.append("")
    lines.append("set spare_mix {")
    for kind, master, tie in SPARE_MIX:
        lines.append("  {%-6s %-28s %d}" % (kind, master, tie))
    lines.append("}")
    lines.append("set spare_tie {%s %d}" % SPARE_TIES)
    lines.append("set spare_groups {")
    for x, y in sites:
        lines.append("  {%9.3f %9.3f}" % (x + MARGIN_X, y + MARGIN_Y))
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Outline and macro places from the synthesized area")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--edge-map", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    args = parser.parse_args()

    table = read_edge_map(args.edge_map)

    areas = liberty_areas(args.liberty)
    cell_area, scan_added, flops, cells = netlist_area(args.netlist, areas)
    scan_area = cell_area + scan_added
    for _, master, _ in SPARE_MIX:
        if master not in areas:
            raise SystemExit("no cell area for spare cell %s" % master)
    group_area = spare_group_area(areas)

    plan = solve(scan_area, args.utilization, table, group_area)
    plan["floorplan"] = os.path.splitext(os.path.basename(args.edge_map))[0]
    corner = table["clock"][0]["corner"]
    plan["clock_corner"] = corner
    plan["clock_start"] = (
        MARGIN_X + (5.0 if corner.endswith("west") else plan["core_width"] - 5.0),
        MARGIN_Y + (5.0 if corner.startswith("south") else plan["core_height"] - 5.0),
    )
    sites = spare_sites(plan)
    spare_area = group_area * len(sites)
    std_area = scan_area + spare_area
    regions = pin_regions(plan, table)
    region_lines, crowded = region_table(plan, table, args.netlist, areas)
    core = plan["core_width"] * plan["core_height"]
    macro_area = sum(
        (b[2] - b[0]) * (b[3] - b[1])
        for b in (macro_box(r, p) for r, p in plan["places"].items())
    )
    free = free_area(plan)
    channels = core - macro_area - free

    print("Outline derivation, %s floorplan (%s)" % (plan["floorplan"], args.edge_map))
    print("  cells in netlist            %10d" % cells)
    print("  flops swapped for scan      %10d" % flops)
    print("  cell area, synthesized      %10.0f um2" % cell_area)
    print("  area added by scan flops    %10.0f um2" % scan_added)
    print("  spare cell groups           %10d" % len(sites))
    print("  spare cell area             %10.0f um2 (%.0f um2 a group)" % (spare_area, group_area))
    print("  cell area, scan inserted    %10.0f um2" % std_area)
    print("  target utilization          %10.3f" % args.utilization)
    print("  core                        %10.2f x %.2f um" % (plan["core_width"], plan["core_height"]))
    print("  die                         %10.2f x %.2f um (%.4f:1)"
          % (plan["die_width"], plan["die_height"], plan["die_width"] / plan["die_height"]))
    print("  core area                   %10.0f um2" % core)
    print("  macro area                  %10.0f um2" % macro_area)
    print("  channel area                %10.0f um2" % channels)
    print("  free area                   %10.0f um2" % free)
    print("  utilization                 %10.4f" % (std_area / free))
    print("  met5 strap pitch            %10.2f um" % plan["met5_pitch"])
    for role, place in plan["places"].items():
        print("  %-3s %-34s %9.3f %9.3f %s"
              % (role, MACROS[role][0], place[0] + MARGIN_X, place[1] + MARGIN_Y, place[2]))

    print("Cell regions (units by the edge map, scan-inserted area)")
    for line in region_lines:
        print(line)
    for name, (edge, begin, end) in regions.items():
        print("  pins %-14s %-6s %9.3f %9.3f" % (name, edge, begin, end))
    if crowded:
        raise SystemExit("units over the room of region %s at density %.2f"
                         % (", ".join(crowded), PLACEMENT_DENSITY))

    tcl_output(plan, regions, sites, args.tcl)
    record = {
        "cell_area": cell_area,
        "scan_area": scan_added,
        "std_area": std_area,
        "spare_area": spare_area,
        "spare_groups": [[x + MARGIN_X, y + MARGIN_Y] for x, y in sites],
        "utilization_target": args.utilization,
        "utilization": std_area / free,
        "core_area": core,
        "macro_area": macro_area,
        "channel_area": channels,
        "free_area": free,
        "core_x": MARGIN_X,
        "core_y": MARGIN_Y,
        "floorplan": plan["floorplan"],
        "edge_map": args.edge_map,
        "stack": plan["stack"],
        "column_side": plan["column_side"],
        "column": [plan["regions"]["column"][0] + MARGIN_X, plan["regions"]["column"][1] + MARGIN_Y,
                   plan["regions"]["column"][2] + MARGIN_X, plan["regions"]["column"][3] + MARGIN_Y],
        "clock_corner": plan["clock_corner"],
        "clock_start": list(plan["clock_start"]),
        "regions": {
            name: [box[0] + MARGIN_X, box[1] + MARGIN_Y, box[2] + MARGIN_X, box[3] + MARGIN_Y]
            for name, box in plan["regions"].items()
        },
        "interfaces": {
            row["name"]: {"ports": row["ports"], "edge": row["edge"], "span": list(regions[row["name"]][1:])}
            for row in table["interface"]
        },
        "units": table["unit"],
        "strip": FAR_STRIP,
        "south_strip": min(place[1] for place in plan["places"].values()),
        "north_strip": plan["core_height"] - max(macro_box(role, place)[3] for role, place in plan["places"].items()),
        "face": FACE,
        "bands": plan["bands"],
        "channel": CHANNEL,
        "aspect": ASPECT,
        "die_width": plan["die_width"],
        "die_height": plan["die_height"],
        "core_width": plan["core_width"],
        "core_height": plan["core_height"],
        "met5_pitch": plan["met5_pitch"],
        "macros": {
            role: {
                "master": MACROS[role][0],
                "pattern": MACROS[role][1],
                "x": place[0] + MARGIN_X,
                "y": place[1] + MARGIN_Y,
                "orient": place[2],
            }
            for role, place in plan["places"].items()
        },
        "channels": {
            role: [box[0] + MARGIN_X, box[1] + MARGIN_Y, box[2] + MARGIN_X, box[3] + MARGIN_Y]
            for role, box in channel_boxes(plan).items()
        },
        "pin_regions": regions,
    }
    with open(args.json, "w") as out:
        json.dump(record, out, indent=2)


if __name__ == "__main__":
    main()
