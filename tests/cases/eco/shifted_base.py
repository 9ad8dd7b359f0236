# ------------------------------------------------------------------
# shifted_base.py
# Bad base: one cell a site off in DEF and GDS
# ------------------------------------------------------------------
#
# Copies a final DEF and its GDS with the first scan flop placed north
# moved one site (0.46 um) to the east in both. The base digest check
# must fail on the copy (make base-check-fails).

import re
import sys

import klayout.db as db

SITE_UM = 0.46
MASTER = "sky130_fd_sc_hd__sdfrtp_"
COMPONENT = re.compile(r"^(\s*- \S+ (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) N\b.*)$")

source_def, source_gds, target_def, target_gds = sys.argv[1:5]

# DEF
units = None
moved = None
with open(source_def) as source, open(target_def, "w") as target:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = None if moved else COMPONENT.match(line)
        if match and match.group(2).startswith(MASTER):
            x, y = int(match.group(3)), int(match.group(4))
            moved = (match.group(2), x / units, y / units)
            line = "%s%d %d%s\n" % (match.group(1), x + round(SITE_UM * units), y, match.group(5))
        target.write(line)
if not moved:
    sys.exit("ERROR: no %s placed north in %s" % (MASTER, source_def))
master, x_um, y_um = moved

# GDS: the same instance, found by master and place
layout = db.Layout()
layout.read(source_gds)
top = layout.top_cells()[0]
place = db.DCplxTrans(1.0, 0.0, False, x_um, y_um)
found = [instance for instance in top.each_inst()
         if instance.cell.name == master and instance.dcplx_trans == place]
if len(found) != 1:
    sys.exit("ERROR: %d instances of %s at (%.3f, %.3f) in %s" % (len(found), master, x_um, y_um, source_gds))
found[0].transform(db.DTrans(SITE_UM, 0.0))
layout.write(target_gds)

print("shifted_base: %s at (%.3f, %.3f) moved by %.2f um" % (master, x_um, y_um, SITE_UM))
