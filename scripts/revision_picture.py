#!/usr/bin/env python3
# ------------------------------------------------------------------
# revision_picture.py
# Close view of a metal revision's wires and spares
# ------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ==================================================================
# Picture settings
# ==================================================================

WIDTH_PX     = 900
FONT_SIZE    = "1"
CHAR_PX      = 8.75
LINE_PX      = 16
BAND_PX      = 80
MARGIN_UM    = 4.0
GAPS_PX      = (28, 56)
SCALE_BARS   = (5, 10, 20, 50, 100)

METALS       = ("li1", "met1", "met2", "met3", "met4")
CUTS         = ("mcon", "via", "via2", "via3")
CELL_PREFIX  = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"
FILLERS      = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd|fakediode)_")
STICKY       = "u_reg_port.sticky["

# Drawing order, bottom first: name, fill, frame, frame width, hollow
STYLES = [
    ("cell",   0xe6e6e6, 0xbdbdbd, 1, False),
    ("macro",  0xa0a0a0, 0x707070, 1, False),
    ("spare",  0xffe14d, 0x9a7b00, 2, False),
    ("sticky", 0x4fd4ea, 0x00707f, 2, False),
    ("li1",    0x9b30d9, 0x9b30d9, 2, False),
    ("met1",   0x1f5fff, 0x1f5fff, 2, False),
    ("met2",   0xe8142b, 0xe8142b, 2, False),
    ("met3",   0x00a03c, 0x00a03c, 2, False),
    ("met4",   0xff7a00, 0xff7a00, 2, False),
    ("via",    0x202020, 0x202020, 1, False),
    ("ring",   0xffffff, 0xd4a800, 2, True),
    ("holder", 0xffffff, 0x00a5bb, 2, True),
    ("frame",  0xffffff, 0x808080, 1, True),
    ("leader", 0x000000, 0x000000, 1, False),
    ("label",  0xffffff, 0xffffff, 1, False),
    ("ink",    0x000000, 0x000000, 1, False),
    ("text",   0xffffff, 0xffffff, 1, False),
]


def fail(message):
    sys.exit("ERROR: " + message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ==================================================================
# Inputs
# ==================================================================

def glob_regex(pattern):
    # Make passes the brackets with doubled backslashes, so any run of
    # backslashes escapes the character after it.
    parts = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\":
            while index < len(pattern) and pattern[index] == "\\":
                index += 1
            if index < len(pattern):
                parts.append(re.escape(pattern[index]))
        elif char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "[" and "]" in pattern[index + 1:]:
            end = pattern.index("]", index + 1)
            parts.append("[" + pattern[index + 1:end].replace("\\", "\\\\") + "]")
            index = end
        else:
            parts.append(re.escape(char))
        index += 1
    return re.compile("".join(parts) + r"\Z")


def read_change(path):
    use = re.compile(r"^\s*eco_use\s+\{?([^\s}]+)\}?")
    register = re.compile(r"^\s*eco_register\s+\{?([^\s}]+)\}?\s+\{?([^\s}]+)\}?")
    spares = []
    registers = {}
    with open(path) as stream:
        for line in stream:
            match = use.match(line)
            if match and unescape(match.group(1)) not in spares:
                spares.append(unescape(match.group(1)))
            match = register.match(line)
            if match:
                registers[unescape(match.group(1))] = unescape(match.group(2))
    if not spares:
        fail("no eco_use line in %s" % path)
    return spares, registers


def def_net_names(path):
    with open(path, "rb") as stream:
        text = stream.read()
    start = text.find(b"\nNETS ")
    end = text.find(b"\nEND NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section in %s" % path)
    names = re.findall(rb"^\s*-\s+(\S+)", text[start:end], re.M)
    return {unescape(name.decode()) for name in names}


def read_layout(def_path, lef_paths):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    config.net_property_name = 1
    config.instance_property_name = 1
    config.produce_cell_outlines = True
    # LEF geometry for every master: the cell LEF names a GDS as FOREIGN,
    # which would leave the standard cells empty
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def layer_index(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == 0:
            return index
    return None


# ==================================================================
# Labels
# ==================================================================

class Label:
    def __init__(self, style, box, lines):
        self.style = style
        self.box = box
        self.bounds = (box.left, box.bottom, box.right, box.top)
        self.anchor = (box.center().x, box.center().y)
        self.lines = lines
        self.holds = None
        self.side = None
        self.leader = None
        self.area = None


def crosses(first, second):
    def turn(p, q, r):
        value = (q[0] - p[0]) * (r[1] - p[1]) - (q[1] - p[1]) * (r[0] - p[0])
        return (value > 1e-9) - (value < -1e-9)

    (a, b), (c, d) = first, second
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


def cuts(segment, bounds):
    (x0, y0), (x1, y1) = segment
    low, high = 0.0, 1.0
    for delta, start, lower, upper in ((x1 - x0, x0, bounds[0], bounds[2]),
                                       (y1 - y0, y0, bounds[1], bounds[3])):
        if abs(delta) < 1e-12:
            if not lower <= start <= upper:
                return False
            continue
        enter, leave = sorted(((lower - start) / delta, (upper - start) / delta))
        low, high = max(low, enter), min(high, leave)
        if low > high:
            return False
    return True


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def stack(desired, heights, spacing):
    # Least-squares slots in the given order, each at least its half
    # heights plus the spacing above the one below (pool adjacent violators)
    offsets = [0.0]
    for below, above in zip(heights, heights[1:]):
        offsets.append(offsets[-1] + (below + above) / 2 + spacing)
    blocks = []
    for target in (want - offset for want, offset in zip(desired, offsets)):
        blocks.append([target, 1])
        while len(blocks) > 1 and blocks[-2][0] > blocks[-1][0]:
            value, count = blocks.pop()
            blocks[-1][0] = (blocks[-1][0] * blocks[-1][1] + value * count) / (blocks[-1][1] + count)
            blocks[-1][1] += count
    slots = []
    for value, count in blocks:
        slots.extend([value] * count)
    return [slot + offset for slot, offset in zip(slots, offsets)]


def leader_path(anchor, column, slot):
    if abs(slot - anchor[1]) < 1e-6:
        return [anchor, (column, slot)]
    return [anchor, (anchor[0], slot), (column, slot)]


def alongside(leader, wires, reach):
    # Wires that a leader runs along for more than a few pixels
    count = 0
    for (x0, y0), (x1, y1) in zip(leader, leader[1:]):
        lane = (min(x0, x1) - reach, min(y0, y1) - reach, max(x0, x1) + reach, max(y0, y1) + reach)
        for wire in wires:
            if overlaps(wire, lane):
                if x0 == x1 and min(max(y0, y1), wire[3]) - max(min(y0, y1), wire[1]) > 2 * reach:
                    count += 1
                elif y0 == y1 and min(max(x0, x1), wire[2]) - max(min(x0, x1), wire[0]) > 2 * reach:
                    count += 1
    return count


def text_area(label, side, column, slot, scale):
    width = (max(len(line) for line in label.lines) * CHAR_PX + 12) * scale
    height = len(label.lines) * LINE_PX * scale
    if side == "left":
        return (column - width, slot - height / 2, column, slot + height / 2)
    return (column, slot - height / 2, column + width, slot + height / 2)


def arrange(group, column, scale, labels, shift):
    # Order along the column with the fewest crossed leaders, then the
    # fewest other labelled cells under a leader
    heights = [len(label.lines) * LINE_PX * scale for label in group]
    if len(group) <= 7:
        orders = itertools.permutations(range(len(group)))
    else:
        orders = [sorted(range(len(group)), key=lambda index: group[index].anchor[1])]
    hidden = {}
    best = None
    for order in orders:
        slots = stack([group[index].anchor[1] + shift for index in order],
                      [heights[index] for index in order], 4 * scale)
        leaders = [leader_path(group[index].anchor, column, slot) for index, slot in zip(order, slots)]
        crossed = sum(crosses(first, second)
                      for one in range(len(leaders)) for other in range(one + 1, len(leaders))
                      for first in zip(leaders[one], leaders[one][1:])
                      for second in zip(leaders[other], leaders[other][1:]))
        under = 0
        for index, leader in zip(order, leaders):
            key = (index, leader[-1][1])
            if key not in hidden:
                hidden[key] = sum(1 for label in labels for segment in zip(leader, leader[1:])
                                  if label is not group[index] and cuts(segment, label.bounds))
            under += hidden[key]
        length = sum(abs(slot - group[index].anchor[1]) for index, slot in zip(order, slots))
        cost = (crossed, under, length)
        if best is None or cost < best[0]:
            best = (cost, [(group[index], slot, leader) for index, slot, leader in zip(order, slots, leaders)])
    return best


def clutter(label, side, column, slot, scale, wires):
    # Labels are opaque, so keep them off the revision's wires, and keep
    # leaders from running along a wire
    area = text_area(label, side, column, slot, scale)
    leader = leader_path(label.anchor, column, slot)
    return sum(1 for wire in wires if overlaps(wire, area)) + alongside(leader, wires, 2 * scale)


def nudge(placed, side, column, scale, labels, wires):
    # Move single labels off the wires where the neighbours leave room
    spacing = 4 * scale
    for entry in placed:
        label, slot, leader = entry
        current = clutter(label, side, column, slot, scale, wires)
        if current == 0:
            continue
        others = [other for other in placed if other is not entry]
        hidden = sum(1 for cell in labels for segment in zip(leader, leader[1:])
                     if cell is not label and cuts(segment, cell.bounds))
        for step in sorted(range(-8, 9), key=abs)[1:]:
            trial = slot + step * LINE_PX * scale / 2
            area = text_area(label, side, column, trial, scale)
            path = leader_path(label.anchor, column, trial)
            room = (area[0], area[1] - spacing, area[2], area[3] + spacing)
            if any(overlaps(room, text_area(other[0], side, column, other[1], scale)) for other in others):
                continue
            if any(crosses(first, second) for other in others
                   for first in zip(path, path[1:]) for second in zip(other[2], other[2][1:])):
                continue
            if sum(1 for cell in labels for segment in zip(path, path[1:])
                   if cell is not label and cuts(segment, cell.bounds)) > hidden:
                continue
            if clutter(label, side, column, trial, scale, wires) < current:
                entry[1:] = [trial, path]
                break


def place_labels(labels, scale, wires):
    ordered = sorted(labels, key=lambda label: label.anchor[0])
    half = (len(ordered) + 1) // 2
    for side, group in (("left", ordered[:half]), ("right", ordered[half:])):
        if not group:
            continue
        best = None
        for gap, step in itertools.product(GAPS_PX, range(-2, 3)):
            if side == "left":
                column = min(label.bounds[0] for label in labels) - gap * scale
            else:
                column = max(label.bounds[2] for label in labels) + gap * scale
            (crossed, under, length), placed = arrange(group, column, scale, labels, step * LINE_PX * scale)
            covered = sum(clutter(label, side, column, slot, scale, wires) for label, slot, _ in placed)
            cost = (crossed, under, covered, gap, abs(step), length)
            if best is None or cost < best[0]:
                best = (cost, column, placed)
        _, column, placed = best
        placed = [list(entry) for entry in placed]
        nudge(placed, side, column, scale, labels, wires)
        for label, slot, leader in placed:
            label.side = (side, column)
            label.leader = leader
            label.area = text_area(label, side, column, slot, scale)


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Draws the wires and spares of a metal revision")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="net name patterns of the revision")
    parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--caption", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares, registers = read_change(args.change)
    try:
        area = db.DBox(*[float(value) for value in args.area.split()])
    except (TypeError, ValueError):
        fail("--area takes four numbers in um, not '%s'" % args.area)

    # Nets of the revision
    names = def_net_names(args.def_path)
    nets = set()
    for pattern in " ".join(args.nets).split():
        regex = glob_regex(pattern)
        matched = {name for name in names if regex.match(name)}
        if not matched:
            fail("net %s is not in %s" % (pattern, args.def_path))
        nets |= matched

    layout = read_layout(args.def_path, args.lef)
    top = layout.top_cell()
    outline = layer_index(layout, "OUTLINE")

    # Components by name
    components = {}
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None:
            components[name] = instance

    def cell_box(instance):
        return instance.cell.dbbox_per_layer(outline).transformed(instance.dcplx_trans)

    def kind(instance):
        return instance.cell.name.replace(CELL_PREFIX, "")

    # Labelled cells
    labels = []
    for spare in spares:
        if spare not in components:
            fail("spare %s is not in %s" % (spare, args.def_path))
        instance = components[spare]
        lines = ["%s  %s" % (spare, kind(instance))]
        label = Label("spare", cell_box(instance), lines)
        if spare in registers:
            lines.append("holds " + registers[spare])
            label.holds = registers[spare]
        labels.append(label)
    sticky = [name for name in components if name.startswith(STICKY)]
    for name in sorted(sticky):
        labels.append(Label("sticky", cell_box(components[name]), [re.sub(r"\$.*", "", name)]))
    sticky_count = len(sticky) + sum(1 for label in labels if label.holds and label.holds.startswith(STICKY))

    # Wires of the revision's nets
    metal_layers = {name: layer_index(layout, name) for name in METALS}
    wanted = {}
    for name in nets:
        wanted[layout.properties_id([[1, name]])] = name
    routed = set()
    segments = []
    for metal, index in metal_layers.items():
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id in wanted:
                routed.add(wanted[shape.prop_id])
                segments.append((metal, shape.dbbox(), shape.dpolygon))
    for name in sorted(nets - routed):
        fail("no wire of net %s in %s" % (name, args.def_path))

    # Window and labels, with the scale settled over a few passes
    window = area
    for label in labels:
        window += label.box.enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
    obstacles = [(box.left, box.bottom, box.right, box.top) for _, box, _ in segments]
    for _ in range(6):
        scale = window.width() / WIDTH_PX
        bounds = (window.left, window.bottom, window.right, window.top)
        place_labels(labels, scale, [box for box in obstacles if overlaps(box, bounds)])
        grown = db.DBox(window)
        for label in labels:
            grown += db.DBox(*label.area).enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
        settled = grown.width() - window.width() < scale and grown.height() - window.height() < scale
        window = grown
        if settled:
            break
    scale = window.width() / WIDTH_PX
    clip = db.Region(window.to_itype(layout.dbu))

    wires = {name: db.Region() for name in METALS}
    close = [segment for segment in segments if segment[1].overlaps(window)]
    for metal, _, polygon in close:
        wires[metal].insert(polygon.to_itype(layout.dbu))

    # Vias on those wires
    via_layers = {}
    for name in METALS + CUTS:
        index = layer_index(layout, name)
        if index is not None:
            via_layers[index] = name

    def via_shapes(cell):
        if cell.cell_index() not in via_cache:
            found = {via_layers[index]: cell.dbbox_per_layer(index)
                     for index in via_layers if not cell.shapes(index).is_empty()}
            via_cache[cell.cell_index()] = found if any(name in CUTS for name in found) else None
        return via_cache[cell.cell_index()]

    via_cache = {}
    vias = {}
    for metal, box, polygon in close:
        for instance in top.each_overlapping_inst(box):
            if instance.property(1) is not None:
                continue
            shapes = via_shapes(instance.cell)
            if not shapes or metal not in shapes:
                continue
            centre = instance.dcplx_trans * db.DPoint(0, 0)
            if polygon.inside(centre):
                vias[(instance.cell_index, str(instance.dcplx_trans))] = (instance.dcplx_trans, shapes)
    marker = 2 * scale
    marks = db.Region()
    for trans, shapes in vias.values():
        for name, box in shapes.items():
            if name in CUTS:
                half = max(box.width(), marker) / 2
                centre = trans * box.center()
                marks.insert(db.DBox(centre.x - half, centre.y - half,
                                    centre.x + half, centre.y + half).to_itype(layout.dbu))
            else:
                wires[name].insert((trans * box).to_itype(layout.dbu))

    # Picture layout
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("revision")
    layers = {}
    for number, (name, _, _, _, _) in enumerate(STYLES):
        layers[name] = picture.layer(number + 1, 0)

    def draw(name, item):
        canvas.shapes(layers[name]).insert(item)

    # Dimmed cells and macros
    labelled = {(label.box.left, label.box.bottom) for label in labels}
    dimmed = 0
    for instance in top.each_overlapping_inst(window):
        if instance.property(1) is None:
            continue
        box = cell_box(instance)
        if (box.left, box.bottom) in labelled or box.empty():
            continue
        master = instance.cell.name
        if master.startswith(MACRO_PREFIX):
            draw("macro", box & window)
        elif not FILLERS.match(master):
            draw("cell", box & window)
            dimmed += 1

    # Wires hide most of a small cell, so its outline is drawn again on top
    for label in labels:
        draw(label.style, label.box)
        sticky_flop = label.style == "sticky" or (label.holds or "").startswith(STICKY)
        draw("holder" if sticky_flop else "ring", label.box)

    for metal in METALS:
        draw(metal, (wires[metal] & clip).merged())
    draw("via", (marks & clip).merged())
    draw("frame", window)

    def write(text, x, y, align):
        item = db.DText(text, db.DTrans(db.DVector(x, y)))
        item.halign = align
        item.valign = db.VAlign.VAlignCenter
        item.size = 40 * scale
        draw("text", item)

    # Leaders and labels
    for label in labels:
        draw("leader", db.DPath([db.DPoint(*point) for point in label.leader], 0))
        box = db.DBox(*label.area)
        draw("label", box)
        side, column = label.side
        for row, line in enumerate(label.lines):
            y = box.top - (row + 0.5) * LINE_PX * scale
            if side == "left":
                write(line, column - scale, y, db.HAlign.HAlignRight)
            else:
                write(line, column + 1 * scale, y, db.HAlign.HAlignLeft)

    # Legend, scale bar and caption under the window
    band = BAND_PX * scale
    row_y = [window.bottom - (18 + 20 * row) * scale for row in range(3)]
    swatch_w = 16 * scale
    swatch_h = 9 * scale
    legend = [
        [("cell", "standard cell"), ("macro", "SRAM macro"),
         ("spare", "used spare"), ("sticky", "sticky flop")],
        [(metal, metal) for metal in METALS] + [("via", "via")],
    ]
    for row, entries in enumerate(legend):
        x = window.left
        for name, text in entries:
            draw(name, db.DBox(x, row_y[row] - swatch_h / 2, x + swatch_w, row_y[row] + swatch_h / 2))
            write(text, x + swatch_w + 3 * scale, row_y[row], db.HAlign.HAlignLeft)
            x += swatch_w + (len(text) * CHAR_PX + 26) * scale
    write(args.caption, window.left + 2 * scale, row_y[2], db.HAlign.HAlignLeft)

    length = max([bar for bar in SCALE_BARS if bar <= window.width() / 6] or [SCALE_BARS[0]])
    right = window.right - 2 * scale
    tick = 4 * scale
    draw("ink", db.DBox(right - length, row_y[1] - 1.5 * scale, right, row_y[1] + 1.5 * scale))
    for x in (right - length, right):
        draw("ink", db.DBox(x - scale, row_y[1] - tick, x + scale, row_y[1] + tick))
    text = "%g µm" % length
    write(text, right - length / 2 - len(text) * CHAR_PX * scale / 2, row_y[0], db.HAlign.HAlignLeft)

    # Render
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("text-color", "#000000"), ("text-lazy-rendering", "false"),
                       ("text-font", "0"), ("default-font-size", FONT_SIZE)):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, fill, frame, width, hollow in STYLES:
        properties = lay.LayerProperties()
        properties.source_layer_index = layers[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    target = db.DBox(window.left, window.bottom - band, window.right, window.top)
    height = int(round(target.height() / scale))
    view.save_image_with_options(args.out, WIDTH_PX, height, 0, 0, 0, target, False)

    print("picture: %d nets, %d spares, %d sticky flops, %s cells dimmed"
          % (len(nets), len(spares), sticky_count, format(dimmed, ",")))


if __name__ == "__main__":
    main()
