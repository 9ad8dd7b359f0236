#!/usr/bin/env python3
# ------------------------------------------------------------------
# skew_schedule.py
# Skew schedule of the block for hand-off: the scheduled group, its
# member pins from the final DEF, and the offsets and unscheduled skew
# achieved, from the own clock check's report of each mode
# ------------------------------------------------------------------

import argparse
import re
import sys

GROUP = re.compile(r"^(ss|ff)\s+(\S+)\s+group\s+(\S+)\s+(-?[0-9.]+) ns\s+written ([-+][0-9.]+), "
                   r"tolerance ([0-9.]+), (\d+) pins, range ([-+][0-9.]+) to ([-+][0-9.]+)$")
SKEW = re.compile(r"^(ss|ff)\s+(\S+)\s+skew\s+(-?[0-9.]+) ns\s+limit ([0-9.]+)\s+over (\d+) registers")
INSERTION = re.compile(r"^(ss|ff)\s+(\S+)\s+insertion\s+(-?[0-9.]+) ns\s+limit ([0-9.]+)")
OTHER = re.compile(r"^(mode |\d+ limits missed$)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(sky130_sram_\S+)")
MEMBER_PINS = ("clk0", "clk1")


class ScheduleError(Exception):
    pass


def read_report(path):
    groups, skews, insertions = [], [], []
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip()]
    if not lines:
        raise ScheduleError("%s is empty" % path)
    for line in lines:
        text = line.strip()
        for pattern, found in ((GROUP, groups), (SKEW, skews), (INSERTION, insertions)):
            match = pattern.match(text)
            if match:
                found.append(match.groups())
                break
        else:
            if not OTHER.match(text):
                raise ScheduleError("%s: unparsed line: %s" % (path, text))
    if not groups or not skews:
        raise ScheduleError("%s has no %s line" % (path, "group" if not groups else "skew"))
    return groups, skews, insertions


def read_members(path):
    members = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    members += ["%s/%s" % (name, pin) for pin in MEMBER_PINS]
    if not members:
        raise ScheduleError("%s has no SRAM component" % path)
    return sorted(members)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        members = read_members(args.def_file)
        rows, written = [], {}
        for entry in args.report:
            if "=" not in entry:
                raise ScheduleError("--report wants MODE=FILE, not %s" % entry)
            mode, path = entry.split("=", 1)
            groups, skews, insertions = read_report(path)
            for corner, clock, name, achieved, offset, tolerance, pins, low, high in groups:
                if int(pins) != len(members):
                    raise ScheduleError("%s: group %s has %s pins, the DEF %d SRAM clock pins"
                                        % (path, name, pins, len(members)))
                key = (name, clock, offset, tolerance)
                if written.setdefault(name, key) != key:
                    raise ScheduleError("%s: group %s written as %s, elsewhere as %s"
                                        % (path, name, key, written[name]))
                rows.append("achieved  %-5s %-2s %-4s %+7.3f ns  range %s to %s ns"
                            % (mode, corner, name, float(achieved), low, high))
            for corner, clock, skew, limit, count in skews:
                rows.append("skew      %-5s %-2s %-8s %6.3f ns  limit %s ns  over %s unscheduled registers"
                            % (mode, corner, clock, float(skew), limit, count))
    except (OSError, ScheduleError) as error:
        print("skew schedule: %s" % error, file=sys.stderr)
        return 1

    with open(args.out, "w") as stream:
        stream.write("# Skew schedule of pampero_sic, written by scripts/skew_schedule.py\n")
        stream.write("# from %s\n" % args.source)
        stream.write("# An offset is the mean arrival of the group's pins less the mean arrival\n")
        stream.write("# of the unscheduled registers of the same clock, both without derate.\n")
        for name, clock, offset, tolerance in sorted(written.values()):
            stream.write("group     %-4s clock %s  offset %s ns  tolerance %s ns  %d pins\n"
                         % (name, clock, offset, tolerance, len(members)))
            for member in members:
                stream.write("member    %-4s %s\n" % (name, member))
        for row in rows:
            stream.write(row + "\n")
    print("skew schedule: %d groups, %d member pins, %d achieved rows" % (len(written), len(members), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
