#!/usr/bin/env python3
# ------------------------------------------------------------------
# no_old_forward.py
# Bad detection forward: the oldest write-back is never forwarded
# ------------------------------------------------------------------
#
# Writes a copy of res_rmw.sv in which a detection read no longer takes
# the write-back that landed at its own edge, so the latency testbench
# must find no forward hit at distance 0 (make rmw-latency-fails).

import sys

OLD = "assign forward_old = landed_valid[1] && (landed_pair[1] == det_pair[1]);"
NEW = "assign forward_old = 1'b0;"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
if text.count(OLD) != 1:
    sys.exit("ERROR: %s does not hold the oldest forward term once" % source)
with open(target, "w") as handle:
    handle.write(text.replace(OLD, NEW))
print("no_old_forward: %s written without the forward of the oldest write-back" % target)
