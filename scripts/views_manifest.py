#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_manifest.py
# Manifest of the hand-off views for the run record
# ------------------------------------------------------------------

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("--records", required=True, help="folder of the rules' made_by records")
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    rows = []
    problems = []
    for view in args.views:
        name = os.path.basename(view)
        record = os.path.join(args.records, name)
        if not os.path.isfile(view):
            problems.append("%s is missing" % view)
            continue
        if not os.path.isfile(record):
            problems.append("%s has no record of the rule that wrote it" % view)
            continue
        with open(record) as text:
            lines = text.read().splitlines()
        if len(lines) != 2 or os.path.basename(lines[0]) != name:
            problems.append("%s: record %s is not one rule and one command" % (view, record))
            continue
        rule, command = lines
        rows.append((name, os.path.getsize(view), rule, command))
    if problems:
        sys.exit("views_manifest: " + "; ".join(problems))

    # Columns
    name_width = max(len("View"), *(len(row[0]) for row in rows))
    size_width = max(len("Bytes"), *(len(str(row[1])) for row in rows))
    rule_width = max(len("Rule"), *(len(row[2]) for row in rows))
    line = "%%-%ds  %%%ds  %%-%ds  %%s" % (name_width, size_width, rule_width)

    with open(args.out, "w") as out:
        out.write("# Hand-off views of pampero_sic from %s\n" % args.database)
        out.write("# Written by scripts/views_manifest.py (make views-handoff)\n\n")
        out.write((line % ("View", "Bytes", "Rule", "Command")).rstrip() + "\n")
        for name, size, rule, command in rows:
            out.write(line % (name, size, rule, command) + "\n")
    with open(args.out) as text:
        sys.stdout.write(text.read())


if __name__ == "__main__":
    main()
