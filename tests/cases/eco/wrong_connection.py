# ------------------------------------------------------------------
# wrong_connection.py
# Bad change file: one wrong select on the read mux
# ------------------------------------------------------------------
#
# Copies the change file of metal revision 1 with the select of the
# STATUS read mux moved from the STATUS decode (_007635_) to that of
# CTRL (_007631_). Equivalence must fail on the layout that this copy
# gives (make eco-fails).

import re
import sys

RIGHT = re.compile(r"^(eco_connect\s+spare_g058_mux2\s+S\s+)_007635_(\s*)$")

source, target = sys.argv[1:3]
changed = 0
with open(source) as text, open(target, "w") as out:
    for line in text:
        match = RIGHT.match(line)
        if match:
            line = "%s_007631_%s" % (match.group(1), match.group(2))
            changed += 1
        out.write(line)
if changed != 1:
    sys.exit("ERROR: %s has %d selects of the STATUS read mux, expected 1" % (source, changed))
print("wrong_connection: spare_g058_mux2/S on _007631_ (CTRL) in %s" % target)
