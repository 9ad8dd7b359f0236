#!/usr/bin/env python3
# ------------------------------------------------------------------
# broken_views.py
# Bad hand-off inputs: one defect a copy
# ------------------------------------------------------------------
#
# Copies the hand-off folder with one view broken and prints the finding
# that the hand-off check must report on the copy (make
# check-handoff-fails). The views left whole are linked, not copied.

import os
import re
import shutil
import sys

DESIGN = "pampero_sic"
MOVED_PIN = "fe_valid"
LIBERTY = DESIGN + ".ss_100C_1v60.lib"


def read(folder, name):
    with open(os.path.join(folder, name)) as text:
        return text.read()


def without_group(text, opening):
    # Drops every Liberty group whose head matches opening, braces and all
    kept = []
    position = 0
    for match in re.finditer(opening, text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        kept.append(text[position:match.start()])
        position = end + 1
    kept.append(text[position:])
    return "".join(kept)


def lef_pin_moved_east(text):
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", text).group(1))
    pin = re.search(r"  PIN %s\n.*?  END %s\n" % (MOVED_PIN, MOVED_PIN), text, re.S)
    body = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)",
                  lambda m: "RECT  %.3f %s %.3f %s" % (width - (float(m.group(3)) - float(m.group(1))),
                                                       m.group(2), width, m.group(4)), pin.group(0))
    return text[:pin.start()] + body + text[pin.end():]


def lef_without_pin(text, name):
    return re.sub(r"  PIN %s\n.*?  END %s\n" % (re.escape(name), re.escape(name)), "", text, count=1, flags=re.S)


def lef_without_obs_layer(text, layer):
    obs = text.index("  OBS")
    head, tail = text[:obs], text[obs:]
    tail = re.sub(r"    LAYER %s ;\n(\s+RECT[^\n]*\n)+" % layer, "", tail, count=1)
    return head + tail


# defect: (view, finding, change)
DEFECTS = {
    "empty-view":   (DESIGN + ".v", "views", lambda text: ""),
    "sdc-source":   ("func.sdc", "sdc-source",
                     lambda text: text.replace("current_design", "source clock_arrival.tcl\ncurrent_design", 1)),
    "sdc-path":     ("shift.sdc", "sdc-path",
                     lambda text: re.sub(r"resolved from \S+", "resolved from /work/constraints/shift.sdc", text, 1)),
    "sdc-driver":   ("func.sdc", "sdc-driver",
                     lambda text: re.sub(r"set_driving_cell ", "set_driving_cell -library sky130_fd_sc_hd__ss_100C_1v60 ",
                                         text, 1)),
    "missing-port": (DESIGN + ".lef", "lef-ports", lambda text: lef_without_pin(text, "fec_pl_crc_ok")),
    "pin-edge":     (DESIGN + ".lef", "lef-edges", lef_pin_moved_east),
    "no-obs":       (DESIGN + ".lef", "lef-obs", lambda text: lef_without_obs_layer(text, "met3")),
    "no-supply":    (DESIGN + ".lef", "lef-supply", lambda text: lef_without_pin(text, "VSS")),
    "no-cell":      (LIBERTY, "liberty-cell",
                     lambda text: re.sub(r'cell\s*\(\s*"?%s"?\s*\)' % DESIGN, 'cell ("%s_core")' % DESIGN, text, 1)),
    "no-arcs":      (LIBERTY, "liberty-arcs", lambda text: without_group(text, r"\btiming\s*\(\s*\)\s*\{")),
}


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in DEFECTS:
        sys.exit("usage: broken_views.py HANDOFF COPY DEFECT, DEFECT one of " + " ".join(DEFECTS))
    source, target, defect = sys.argv[1:]
    view, finding, change = DEFECTS[defect]

    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    for name in os.listdir(source):
        if name != view:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))

    original = read(source, view)
    broken = change(original)
    if broken == original:
        sys.exit("broken_views: %s left %s unchanged" % (defect, view))
    with open(os.path.join(target, view), "w") as out:
        out.write(broken)
    print(finding)


if __name__ == "__main__":
    main()
