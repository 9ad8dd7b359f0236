#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py
# Outline, macro places and pin regions from cell area
# ------------------------------------------------------------------

import argparse
import json
import math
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
EAST_STRIP = 30.0
# Row B sits 23 met5 pitches above the store row and row A 25 above row B,
# which leaves the datapath band 209.06 um and the update band 263.46 um.
# The update band held every overflowing gcell of the global route (runs
# r22 to r28 and r39), where the wires out of the A0-A1 and B0-B1 channel
# turn west along it to the res_rmw and res_store hub. At 90 MHz, with
# 24 pitches for each band, 786 routed wires crossed the band at the east
# end of A0 and B0 (x = 830 um), about 23 a gcell over its whole height,
# against 489 across the datapath band there, and the global route
# overflowed by 163 tracks (run r45). One pitch more for the update band,
# taken from the datapath band, left 38 (run r45, trial b).
DATAPATH_RISE = 23
UPDATE_RISE = 25
# The cells of the two edge strips share what height the rows and bands
# leave. The north strip takes the larger part, since the write port of
# row A faces it and the store row's faces the south strip.
NORTH_SHARE = 0.55
# Every wire between the update band and the datapath band or the north
# strip crosses a residual row, so those rows leave wide channels between
# their macros. With 60 um the channels in row B ran at 143% and the long
# nets detoured by up to 3 mm (run r09).
ROW_GAP = 150.0
ROWS_SEARCHED = range(600, 700)
TOLERANCE = 0.005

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
# of each band and strip, two rows in the south-west block and a column
# at 150 um in the west column. On the placed registers of r27 this left
# 99% of them within 129 um of a group (run r29 records the figures).
SPARE_PITCH = 170.0
SPARE_WEST_PITCH = 150.0
SPARE_SOUTH_WEST_ROWS = 2
# A group spreads over a few rows and about 30 um either side of its
# point, so points nearer a keep-out than this are dropped.
SPARE_CLEARANCE = 8.0


def layout(rows, aspect=ASPECT):
    """Places the macros in three rows with a band of cells between each
    pair and a strip of cells along the north and south edges.

    From south to north: the channel store and payload row (H0, H1, P,
    pins of port 1 up), the datapath band, the residual row B (port 1 up),
    the update band, the residual row A (mirrored, port 1 down) and the
    north strip. Both ports of every macro face cells, the port-1 faces of
    A and B face each other across the update band, and the residual rows
    end at the east strip, leaving a west column of cells.

    Row heights are multiples of the met5 pitch counted from the south row,
    so that the straps cross every SRAM at the same heights.
    """
    residual_width, residual_height = MACRO_SIZE[RESIDUAL]
    payload_width = MACRO_SIZE[PAYLOAD][0]
    pitch = MET5_PITCH_NOMINAL

    core_height = rows * ROW_HEIGHT
    die_height = core_height + 2 * MARGIN_Y
    core_width = snap_down(aspect * die_height - 2 * MARGIN_X, SITE_WIDTH)
    die_width = core_width + 2 * MARGIN_X

    stack = (DATAPATH_RISE + UPDATE_RISE) * pitch + residual_height
    strips = core_height - stack - 2 * FACE
    if strips < 0:
        return None
    south_y = FACE + snap_down((1 - NORTH_SHARE) * strips, GRID_STEP)
    b_y = south_y + DATAPATH_RISE * pitch
    a_y = b_y + UPDATE_RISE * pitch

    step = snap_up(residual_width + ROW_GAP, SITE_WIDTH)
    east_x = snap_down(core_width - EAST_STRIP - residual_width, SITE_WIDTH)
    places = {}
    for bank in range(3):
        x = east_x - (2 - bank) * step
        places["A%d" % bank] = (x, a_y, "MX")
        places["B%d" % bank] = (x, b_y, "R0")

    payload_x = snap_down(core_width - EAST_STRIP - payload_width, SITE_WIDTH)
    h1_x = payload_x - snap_up(residual_width + CHANNEL, SITE_WIDTH)
    h0_x = h1_x - snap_up(residual_width + CHANNEL, SITE_WIDTH)
    places["P"] = (payload_x, south_y, "R0")
    places["H1"] = (h1_x, south_y, "R0")
    places["H0"] = (h0_x, south_y, "R0")
    if places["A0"][0] < FACE:
        return None

    return {
        "rows": rows,
        "core_width": core_width,
        "core_height": core_height,
        "die_width": die_width,
        "die_height": die_height,
        "met5_pitch": pitch,
        "met5_offset": (south_y % pitch) + pitch / 2,
        "places": places,
        "bands": {
            "south strip": (0.0, south_y),
            "datapath band": (south_y + residual_height, b_y),
            "update band": (b_y + residual_height, a_y),
            "north strip": (a_y + residual_height, core_height),
        },
    }


def spare_sites(plan):
    """Points of the spare cell grid, in core coordinates."""
    width = plan["core_width"]
    height = plan["core_height"]
    places = plan["places"]
    residual_height = MACRO_SIZE[RESIDUAL][1]
    boxes = list(channel_boxes(plan).values())
    store_west = places["H0"][0] - FACE
    west_end = min(place[0] for place in places.values()) - FACE
    datapath_low, datapath_high = plan["bands"]["datapath band"]
    update_low, update_high = plan["bands"]["update band"]
    datapath_y = (datapath_low + datapath_high) / 2
    south_y = (places["H0"][1] - FACE) / 2
    north_y = (places["A0"][1] + residual_height + FACE + height) / 2

    rows = [
        (south_y, store_west, width),
        (datapath_y, 0.0, width),
        ((update_low + update_high) / 2, west_end, width),
        (north_y, 0.0, width),
    ]
    step = datapath_y / (SPARE_SOUTH_WEST_ROWS + 0.5)
    for index in range(1, SPARE_SOUTH_WEST_ROWS + 1):
        rows.append((datapath_y - index * step, 0.0, store_west))

    sites = []
    for y, low, high in rows:
        x = SPARE_PITCH / 2
        while x < width - SPARE_CLEARANCE:
            if low + SPARE_CLEARANCE <= x <= high - SPARE_CLEARANCE:
                sites.append((x, y))
            x += SPARE_PITCH
    y = datapath_high - FACE + SPARE_WEST_PITCH / 2
    while y < height - SPARE_CLEARANCE:
        sites.append((west_end / 2, y))
        y += SPARE_WEST_PITCH

    def clear(x, y):
        return not any(b[0] - SPARE_CLEARANCE <= x <= b[2] + SPARE_CLEARANCE
                       and b[1] - SPARE_CLEARANCE <= y <= b[3] + SPARE_CLEARANCE for b in boxes)

    def strip_clear(x, y):
        return not any(b[0] - SPARE_CLEARANCE <= x <= b[2] + SPARE_CLEARANCE
                       and b[1] < y < b[3] for b in boxes)

    thin = (south_y, north_y)
    sites = [(x, y) for x, y in sites if (strip_clear(x, y) if y in thin else clear(x, y))]

    # Legalization puts some registers into the channels between the
    # macros of rows A and B and into the east strip beside A2 and B2,
    # which the grid above leaves more than 150 um from a group (review
    # J3: 9 registers in release 1.3, 16 on the first 90 MHz placement,
    # corner-turn and bit-supply flops). Two groups stand in each of those
    # channels, a quarter of the row's height in from either end, where
    # they take 135 um2 of a channel's 62,000.
    for row in (("A0", "A1", "A2"), ("B0", "B1", "B2")):
        boxes_of_row = [macro_box(role, places[role]) for role in row]
        gaps = [((left[2] + right[0]) / 2) for left, right in zip(boxes_of_row, boxes_of_row[1:])]
        gaps.append((boxes_of_row[-1][2] + width) / 2)
        low, high = boxes_of_row[0][1], boxes_of_row[0][3]
        for x in gaps:
            for y in (low + (high - low) / 4, low + 3 * (high - low) / 4):
                sites.append((x, y))
    return sites


def spare_group_area(areas):
    tie_master, tie_count = SPARE_TIES
    return sum(areas[master] for _, master, _ in SPARE_MIX) + tie_count * areas[tie_master]


def macro_box(role, place):
    width, height = MACRO_SIZE[MACROS[role][0]]
    x, y, _ = place
    return (x, y, x + width, y + height)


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
    for row in (("A0", "A1", "A2"), ("B0", "B1", "B2"), ("H0", "H1", "P")):
        for left, right in zip(row, row[1:]):
            _, low, gap_x0, high = boxes[left]
            gap_x1 = boxes[right][0]
            if gap_x1 > gap_x0 + 1.0:
                boxes[left + "-" + right] = (gap_x0, low, gap_x1, min(high, boxes[right][3]))
    return boxes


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


def solve(std_area, utilization, group_area=0.0):
    """The outline whose utilization comes nearest the target, from the
    rows that leave room for the macro rows and the west column. Within
    half a point of the target it is taken as it is; otherwise the nearest
    one above the lower bound."""
    candidates = []
    for rows in ROWS_SEARCHED:
        plan = layout(rows)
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

def pin_regions(plan):
    residual_height = MACRO_SIZE[RESIDUAL][1]
    datapath_low, datapath_high = plan["bands"]["datapath band"]
    update_low, update_high = plan["bands"]["update band"]
    south_end = MARGIN_X + plan["places"]["H0"][0]
    datapath_middle = MARGIN_Y + (datapath_low + datapath_high) / 2
    return {
        # fill writes reach port 0 of row B in the datapath band and of
        # row A round the west end of the update band
        "front_end": ("left", MARGIN_Y + datapath_low, MARGIN_Y + update_high),
        # both FEC links in the datapath band, next to fec_link and P
        "llr_link": ("right", datapath_middle, MARGIN_Y + datapath_high - FACE),
        "payload_link": ("right", MARGIN_Y + datapath_low + FACE, datapath_middle),
        "south": ("bottom", MARGIN_X + 40.0, south_end),
        "corner": ("bottom", MARGIN_X, MARGIN_X + 30.0),
    }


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
    west_end = min(place[0] for place in plan["places"].values()) + MARGIN_X - FACE
    lines.append("set west_end %.3f" % west_end)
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
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    cell_area, scan_added, flops, cells = netlist_area(args.netlist, areas)
    scan_area = cell_area + scan_added
    for _, master, _ in SPARE_MIX:
        if master not in areas:
            raise SystemExit("no cell area for spare cell %s" % master)
    group_area = spare_group_area(areas)

    plan = solve(scan_area, args.utilization, group_area)
    sites = spare_sites(plan)
    spare_area = group_area * len(sites)
    std_area = scan_area + spare_area
    regions = pin_regions(plan)
    core = plan["core_width"] * plan["core_height"]
    macro_area = sum(
        (b[2] - b[0]) * (b[3] - b[1])
        for b in (macro_box(r, p) for r, p in plan["places"].items())
    )
    free = free_area(plan)
    channels = core - macro_area - free

    print("Outline derivation")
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
        "strip": EAST_STRIP,
        "south_strip": plan["places"]["H0"][1],
        "north_strip": plan["core_height"] - plan["places"]["A0"][1] - MACRO_SIZE[RESIDUAL][1],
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
