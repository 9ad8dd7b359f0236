#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_choice.py
# Routed block with or without the ECO
# ------------------------------------------------------------------

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit("%s: unreadable line: %s" % (path, line.rstrip()))
            figures[fields[0]] = float(fields[1])
    if not figures:
        sys.exit("%s: no figures" % path)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Keeps the ECO only where every class is no worse")
    parser.add_argument("--base", required=True, help="figures of the routed block")
    parser.add_argument("--eco", required=True, help="figures of the block after the ECO")
    parser.add_argument("--base-stage", required=True)
    parser.add_argument("--eco-stage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = read_figures(args.base)
    eco = read_figures(args.eco)
    if set(base) != set(eco):
        sys.exit("the two figure files name different classes")

    worse = []
    better = []
    print("%-16s %10s %10s" % ("class", args.base_stage, args.eco_stage))
    for name in sorted(base):
        print("%-16s %10.4f %10.4f" % (name, base[name], eco[name]))
        if eco[name] > base[name] + 1e-4:
            worse.append(name)
        elif eco[name] < base[name] - 1e-4:
            better.append(name)

    if worse or not better:
        choice = args.base_stage
        reason = "worse in %s" % ", ".join(worse) if worse else "no class improved"
    else:
        choice = args.eco_stage
        reason = "better in %s, no class worse" % ", ".join(better)
    print("choice: %s (%s)" % (choice, reason))
    with open(args.out, "w") as out:
        out.write(choice + "\n")


if __name__ == "__main__":
    main()
