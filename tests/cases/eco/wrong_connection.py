#!/usr/bin/env python3
# ------------------------------------------------------------------
# wrong_connection.py
# Bad change file: one input of a moved gate tied low
# ------------------------------------------------------------------
#
# Copies a change file and appends one edit that moves the B1 input of
# the gate of its first eco_move (an a21oi, now on its spare) to the tie
# net of the spare's group, which holds it low. The function changes, so
# equivalence must fail on the layout that this copy gives
# (make eco-fails).

import re
import sys

MOVE = re.compile(r"^eco_move\s+(\S+)\s+(spare_g(\d{3})_aoi)\s")

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
moves = [MOVE.match(line) for line in text.splitlines()]
moves = [match for match in moves if match]
if not moves:
    sys.exit("ERROR: %s moves no gate onto an AOI spare" % source)
cell, spare, group = moves[0].group(1), moves[0].group(2), moves[0].group(3)
tie = "spare_g%s_lo0" % group
with open(target, "w") as handle:
    handle.write(text)
    handle.write("\n# Bad input: B1 of the moved gate held low\neco_repin %s B1 %s\n" % (cell, tie))
print("wrong_connection: %s/B1 on %s in %s" % (cell, tie, target))
