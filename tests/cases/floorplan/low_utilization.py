#!/usr/bin/env python3
# ------------------------------------------------------------------
# low_utilization.py
# Bad floorplan input: an outline with the area left for cells of
# release 1.1
# ------------------------------------------------------------------
#
# Copies the outline derivation and gives it the area left for cells of
# the outline of releases 1.0 and 1.1 (1,407,385 um2), where the
# scan-inserted netlist starts at 42.4%. The floorplan check must fail
# its start utilization on the copy (make check-floorplan-fails).

import json
import sys

RELEASE_1_1_FREE_AREA = 1407385.0


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as text:
        outline = json.load(text)
    if "free_area" not in outline or "std_area" not in outline:
        sys.exit("%s: no free_area or std_area" % source)
    outline["free_area"] = RELEASE_1_1_FREE_AREA
    with open(target, "w") as out:
        json.dump(outline, out, indent=2)
    print("low_utilization: free area %.0f um2, start utilization %.2f%%"
          % (RELEASE_1_1_FREE_AREA, 100 * outline["std_area"] / RELEASE_1_1_FREE_AREA))


if __name__ == "__main__":
    main()
