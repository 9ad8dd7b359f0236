#!/usr/bin/env python3
# ------------------------------------------------------------------
# wrong_orientation.py
# Bad floorplan input: one macro mirrored the wrong way
# ------------------------------------------------------------------
#
# Copies a placed DEF with macro A0 (or the role given) turned from N to
# FS or back, in the same place. Its port 1 then looks away from the
# update band, and the floorplan check must fail the orientation of row
# A on the copy (make check-floorplan-fails).

import json
import re
import sys

FLIP = {"N": "FS", "FS": "N"}


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: wrong_orientation.py OUTLINE SOURCE TARGET [ROLE]")
    outline_path, source, target = sys.argv[1:4]
    role = sys.argv[4] if len(sys.argv) == 5 else "A0"
    with open(outline_path) as text:
        macro = json.load(text)["macros"][role]
    pattern = re.compile("^" + re.escape(macro["pattern"]).replace(r"\*", ".*") + "$")

    flipped = []
    with open(source) as text, open(target, "w") as out:
        for line in text:
            match = re.match(r"(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)( .*)", line, re.S)
            if match and match.group(3) == macro["master"] and pattern.match(match.group(2)) \
                    and match.group(4) in FLIP:
                line = match.group(1) + FLIP[match.group(4)] + match.group(5)
                flipped.append("%s %s to %s" % (match.group(2), match.group(4), FLIP[match.group(4)]))
            out.write(line)
    if len(flipped) != 1:
        sys.exit("wrong_orientation: %d instances of %s turned in %s" % (len(flipped), role, source))
    print("wrong_orientation: " + flipped[0])


if __name__ == "__main__":
    main()
