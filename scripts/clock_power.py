#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_power.py
# Clock network power split from a sign-off power run
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
TYPICAL = [
    os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"),
    os.path.join(KIT, "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"),
    os.path.join(KIT, "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"),
]
VDD = 1.8

# Tree cells by name, in the order they are matched
CLASSES = [
    ("balance delay cells", r"^(clock_step|route_step|tap_step|test_delay|macro_delay|route_macro_delay|eco_trunk_step)_|^clk_tap_\d+_delay_"),
    ("distribution (root to tap)", r"^clk_(root|rib|hub|level|tap)_"),
    ("leaf buffers", r"^clk_leaf_"),
    ("macro leaves", r"^clk_macro_|\.u_clk[01]_gate\.u_cell$"),
    ("clk_fe and clk_mac trees", r"^(u_fe_clk_mux|u_mac_clk_mux)|^clkbuf_"),
]
GATE = re.compile(r"__sdlclkp_")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def tree_class(name, cell):
    """Clock network class of an instance, or None for a cell off the tree"""
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    if GATE.search(cell):
        return "register gates"
    return None


def read_activity(path, wanted):
    """Transitions a second and share of time high of each pin or port that wanted() takes"""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            if match:
                try:
                    rate, high = float(match.group(2)), float(match.group(3))
                except ValueError:
                    match = None
            if not match:
                raise ValueError(f"{path} line {number} cannot be read: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if wanted(name):
                found[name] = (rate, high)
    return found


def pin_caps(paths):
    """Input capacitance (pF) of clock pins: CLK of cells, clk0 and clk1 of macros"""
    caps = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and pin in ("CLK", "clk0", "clk1") and (cell, pin) not in caps:
                    caps[(cell, pin)] = float(found.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a full sign-off run")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    instances_file = os.path.join(args.signoff, "power", "instances.tsv")
    activity_file = os.path.join(args.signoff, "activity", "activity.tcl")
    for path in (instances_file, activity_file):
        if not os.path.exists(path):
            sys.exit(f"clock_power: {path} is missing")

    cells = {}
    totals = {name: [0, 0.0] for name, _ in CLASSES}
    totals["register gates"] = [0, 0.0]
    with open(instances_file) as handle:
        header = handle.readline().split()
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"clock_power: unexpected header in {instances_file}")
        column = header.index("total_w")
        for line in handle:
            fields = line.split()
            name, cell, total = fields[0], fields[1], float(fields[column])
            cells[name] = cell
            label = tree_class(name, cell)
            if label:
                totals[label][0] += 1
                totals[label][1] += total

    # Clock pins take their share of the net switching that the sign-off
    # power report gives to the cells that drive them
    caps = pin_caps(TYPICAL)
    pins = {"register clock pins": [0, 0.0], "macro clock pins": [0, 0.0]}
    try:
        rates = read_activity(activity_file, lambda name: name.rsplit(".", 1)[-1] in ("CLK", "clk0", "clk1"))
    except ValueError as error:
        sys.exit(f"clock_power: {error}")
    for name, (rate, _) in rates.items():
        instance, pin = name.rsplit(".", 1)
        cell = cells.get(instance)
        if cell is None or GATE.search(cell) or (cell, pin) not in caps:
            continue
        kind = "macro clock pins" if pin != "CLK" else "register clock pins"
        if pin == "CLK" and not re.search(r"__(s?df|s?edf|dl)", cell):
            continue
        pins[kind][0] += 1
        pins[kind][1] += 0.5 * caps[(cell, pin)] * 1e-12 * VDD * VDD * rate

    tree = sum(total for _, total in totals.values())
    pin_total = sum(total for _, total in pins.values())
    print(f"Clock network power at tt on the workload, {args.label} (mW)")
    print(f"{'part':34} {'cells':>7} {'mW':>8}")
    for label in [name for name, _ in CLASSES] + ["register gates"]:
        count, total = totals[label]
        print(f"{label:34} {count:7d} {total * 1e3:8.3f}")
    print(f"{'tree cells with their nets':34} {'':7} {(tree - pin_total) * 1e3:8.3f}")
    for label, (count, total) in pins.items():
        print(f"{label + ' (load)':34} {count:7d} {total * 1e3:8.3f}")
    print(f"{'clock network':34} {'':7} {tree * 1e3:8.3f}")


if __name__ == "__main__":
    main()
