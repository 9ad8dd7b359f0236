# ------------------------------------------------------------------
# moved_cell_gds.py
# Bad layout: one cell a site off its place
# ------------------------------------------------------------------
#
# Copies a GDS with the first scan flop of the top cell moved one site
# (0.46 um) to the east. The base layer XOR must fail on the copy (make
# eco-fails).

import sys

import klayout.db as db

SITE_UM = 0.46

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_fd_sc_hd__sdfrtp_"):
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(SITE_UM, 0.0))
        print("moved_cell_gds: %s at (%.3f, %.3f) moved by %.2f um" % (instance.cell.name, before.x, before.y, SITE_UM))
        break
else:
    sys.exit("ERROR: no sdfrtp instance in %s" % source)

layout.write(target)
