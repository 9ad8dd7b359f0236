# ------------------------------------------------------------------
# moved_wire.py
# Bad revision: one wire a track off in DEF and GDS
# ------------------------------------------------------------------
#
# Copies a revision's DEF and GDS with the longest upright met2 segment
# of one net moved one met2 track (0.46 um) to the east in both. The
# revision digest check must fail on the copy (make revision-check-fails).

import re
import sys

import klayout.db as db

TRACK_UM = 0.46
MET2 = (69, 20)
NET = re.compile(r"^\s*- (\S+) ")
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) met2 \( )(\d+) (\d+)( \) \( \* )(\d+)( \).*)$")

source_def, source_gds, target_def, target_gds, net_name = sys.argv[1:6]

# DEF: the longest upright met2 segment of the net
with open(source_def) as source:
    lines = source.readlines()
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
in_net = False
best = None
for number, line in enumerate(lines):
    match = NET.match(line)
    if match:
        in_net = match.group(1) == net_name
    segment = SEGMENT.match(line) if in_net else None
    if segment:
        length = abs(int(segment.group(5)) - int(segment.group(3)))
        if best is None or length > best[1]:
            best = (number, length, segment)
if best is None:
    sys.exit("ERROR: no upright met2 segment of %s in %s" % (net_name, source_def))
number, _, segment = best
x, y0, y1 = int(segment.group(2)), int(segment.group(3)), int(segment.group(5))
shift = round(TRACK_UM * units)
lines[number] = "%s%d %d%s%d%s\n" % (segment.group(1), x + shift, y0, segment.group(4), y1, segment.group(6))
with open(target_def, "w") as target:
    target.writelines(lines)

# GDS: the one met2 shape of the top cell along that segment
layout = db.Layout()
layout.read(source_gds)
top = layout.top_cells()[0]
layer = layout.find_layer(db.LayerInfo(*MET2))
x_um, low_um, high_um = x / units, min(y0, y1) / units, max(y0, y1) / units
found = []
for shape in top.shapes(layer).each():
    box = shape.dbbox()
    if box.left < x_um < box.right and box.bottom <= low_um and box.top >= high_um and box.width() < 1.0:
        found.append(shape)
if len(found) != 1:
    sys.exit("ERROR: %d met2 shapes along %s at x %.3f in %s" % (len(found), net_name, x_um, source_gds))
top.shapes(layer).transform(found[0], db.DTrans(TRACK_UM, 0.0))
layout.write(target_gds)

print("moved_wire: met2 of %s at x %.3f, y %.3f to %.3f moved by %.2f um"
      % (net_name, x_um, low_um, high_um, TRACK_UM))
