#!/usr/bin/env python3
# ------------------------------------------------------------------
# unknown_row.py
# Bad floorplan input: an edge map with an unknown row
# ------------------------------------------------------------------
#
# Copies an edge map with the kind of its macro stack row misspelt, as a
# hand edit could leave it. The floorplan check must fail on the copy
# without checking the layout (make check-floorplan-fails).

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as text:
        table = text.read()
    broken, count = re.subn(r"^layout(\s*\|\s*stack\s*\|)", r"layuot\1", table, count=1, flags=re.M)
    if not count:
        sys.exit("unknown_row: no stack row in %s" % source)
    with open(target, "w") as out:
        out.write(broken)
    print("unknown_row: stack row of %s given as kind layuot" % source)


if __name__ == "__main__":
    main()
