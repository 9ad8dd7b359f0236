#!/usr/bin/env python3
# ------------------------------------------------------------------
# floating_input.py
# Bad spare input: one spare input off its tie net
# ------------------------------------------------------------------
#
# Copies a placed DEF with the A input of the first spare NAND taken off
# its tie net, so that it floats. The spare check must fail on the copy
# with an input that no tie cell holds.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    done = False
    with open(source) as text, open(target, "w") as out:
        for line in text:
            if not done:
                match = re.search(r"\( (spare_g\d+_nand2) A \) ?", line)
                if match:
                    line = line.replace(match.group(0), "", 1)
                    done = match.group(1)
            out.write(line)
    if not done:
        raise SystemExit("no spare NAND input in %s" % source)
    print("floated %s/A" % done)


if __name__ == "__main__":
    main()
