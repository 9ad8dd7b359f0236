#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_cases.py
# Bad sign-off power tables for the power split
# ------------------------------------------------------------------

import argparse
import sys

ROWS = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cut", "edited"])
    parser.add_argument("instances", help="instances.tsv of a sign-off run")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.instances) as handle:
        lines = handle.readlines()
    if len(lines) < ROWS + 2:
        sys.exit(f"make_cases: {args.instances} has fewer than {ROWS + 1} rows")

    # Cut: the header, whole rows, then a row that stops inside its third
    # field with no line end, as a table written by a run that died
    if args.kind == "cut":
        fields = lines[ROWS + 1].split("\t")
        text = "".join(lines[:ROWS + 1]) + "\t".join(fields[:2]) + "\t" + fields[2][:len(fields[2]) // 2]

    # Edited: one macro draws a milliwatt more, with its row still adding
    # up, so that only the total against power_mw can catch it
    else:
        for index, line in enumerate(lines[1:], 1):
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith("sky130_sram_"):
                fields[2] = repr(float(fields[2]) + 1e-3)
                fields[5] = repr(float(fields[5]) + 1e-3)
                lines[index] = "\t".join(fields) + "\n"
                break
        else:
            sys.exit(f"make_cases: {args.instances} has no SRAM row")
        text = "".join(lines)

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
