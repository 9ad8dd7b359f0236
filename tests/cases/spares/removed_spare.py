#!/usr/bin/env python3
# ------------------------------------------------------------------
# removed_spare.py
# Bad spare input: one spare cell removed
# ------------------------------------------------------------------
#
# Copies a placed DEF without the first spare flop and its pins on the
# tie net, as a cleanup stage that dropped it would leave it. The spare
# check must fail on the copy with a missing cell.

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    victim = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            match = re.match(r"\s*- (spare_g\d+_flop\d+) ", line)
            if match and victim is None:
                victim = match.group(1)
                continue
            if victim:
                line = re.sub(r"\( %s \S+ \) ?" % re.escape(victim), "", line)
            out.write(line)
    if victim is None:
        raise SystemExit("no spare flop in %s" % source)
    print("removed %s" % victim)


if __name__ == "__main__":
    main()
