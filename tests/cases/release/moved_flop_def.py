# ------------------------------------------------------------------
# moved_flop_def.py
# Bad layout: one scan flop a site off in the DEF
# ------------------------------------------------------------------
#
# Copies a DEF with the first sdfrtp component moved one site (0.46 um)
# to the east. A release's digest check must fail on the copy (make
# release-2.1-digest-fails).

import re
import sys

SITE_UM = 0.46
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
FLOP = re.compile(r"^(\s*-\s+\S+\s+sky130_fd_sc_hd__sdfrtp_\w+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")

source, target = sys.argv[1:3]
with open(source) as text:
    lines = text.read().split("\n")

units = None
moved = None
for number, line in enumerate(lines):
    match = UNITS.match(line)
    if match:
        units = int(match.group(1))
        continue
    match = FLOP.match(line)
    if match and units:
        step = round(SITE_UM * units)
        lines[number] = "%s%d%s" % (match.group(1), int(match.group(2)) + step, match.group(3))
        moved = line.split()[1]
        break

if moved is None:
    sys.exit("ERROR: no placed sdfrtp component%s in %s" % ("" if units else " and no UNITS line", source))

with open(target, "w") as text:
    text.write("\n".join(lines))
print("moved_flop_def: %s moved by %.2f um" % (moved, SITE_UM))
