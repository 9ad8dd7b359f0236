#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description of the patched source copies
# ------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(path, source):
    top = path.split("/", 1)[0]
    if top not in ("rtl", "tb", "model"):
        return path
    copy = os.path.join(source, path)
    if not os.path.isfile(copy):
        sys.exit("ERROR: %s has no patched copy at %s" % (path, copy))
    return copy


def main():
    parser = argparse.ArgumentParser(description="design.json for the patched copies of rtl/, tb/ and model/")
    parser.add_argument("design", help="the block's design.json")
    parser.add_argument("--source", required=True, help="folder that holds the patched rtl/, tb/ and model/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources, bench and model from the copies; data, spec and flow stay
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.source) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.source)

    # The runs are those of the patched copy of tb/runs.txt
    runs = os.path.join(args.source, "tb", "runs.txt")
    with open(runs) as handle:
        plusargs = [line.strip() for line in handle if line.strip()]
    if not plusargs or any(not run.startswith("+") for run in plusargs):
        sys.exit("ERROR: %s holds no runs or a line that is not a plusarg" % runs)
    design["bench"]["plusargs"] = plusargs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: %d sources, %d runs, bench %s" % (len(design["files"]), len(plusargs),
                                                        " ".join(design["bench"]["files"])))


if __name__ == "__main__":
    main()
