#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_power_compare.py
# Clock network power of two sign-off runs compared
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

from clock_power import CLASSES, GATE, TYPICAL, VDD, pin_caps, read_activity, tree_class
from power_split import Failure, need, read_instances, read_liberty

REGISTER = re.compile(r"__(s?df|s?edf|dl)")
CLOCK_PINS = ("CLK", "clk0", "clk1")
CLOCK_PORTS = ("clk_core", "clk_fe", "clk_mac")
GROUPS = [label for label, _ in CLASSES] + ["register gates"]
NETS_SHOWN = 20


# ==================================================================
# Inputs
# ==================================================================

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_register_clock(cell, pin):
    return pin == "CLK" and bool(REGISTER.search(cell)) and not GATE.search(cell)


def read_def(path, cells, library):
    """Placed instances and clock nets of a routed DEF, each net with its driver, loads and routed length (um)"""
    nets = {}
    components = set()
    scale = None
    section = None
    statement = []
    start = 0

    def fail(number, reason):
        raise Failure(f"{path} line {number}: {reason}")

    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if statement:
                    fail(number, f"END {section} inside the statement that began on line {start}")
                if section == "NETS":
                    break
                section = None
                continue
            if not statement:
                if words[0] != "-":
                    fail(number, f"a {section} statement that does not begin with '-': {line.strip()[:80]}")
                start = number
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components.add(unescape(statement[1]))
            else:
                net = parse_net(statement, cells, library, scale)
                if net is None:
                    fail(start, f"net {statement[1]} cannot be read")
                if net:
                    nets[net["name"]] = net
            statement = []
        else:
            fail(number, f"the file ends inside {section or 'its header'}")
    if scale is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS line")
    return components, nets


def parse_net(words, cells, library, scale):
    """One NETS statement as a clock net record, {} for a net off the clock network, None if unreadable"""
    name = unescape(words[1])
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            return None
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4

    marked = False
    for position in range(index, len(words) - 1):
        if words[position] == "+" and words[position + 1] == "USE":
            marked = words[position + 2] == "CLOCK"
            break

    driver = None
    loads = []
    for instance, pin in pins:
        cell = cells.get(instance)
        if instance == "PIN" or (cell and pin in library.get(cell, {}).get("outputs", ())):
            if driver is None:
                driver = (instance, pin)
                continue
        loads.append((instance, pin))

    clocked = marked or any(
        pin in CLOCK_PINS and instance in cells
        and (is_register_clock(cells[instance], pin) or pin != "CLK" or GATE.search(cells[instance]))
        for instance, pin in loads)
    if driver and driver[0] != "PIN" and tree_class(driver[0], cells[driver[0]]):
        clocked = True

    # Every net's route is read, so that a damaged line stops the run
    # wherever it lies
    length = route_length(words[index:], scale)
    if length is None:
        return None
    if not clocked:
        return {}
    return {"name": name, "driver": driver, "loads": loads, "length": length}


def route_length(words, scale):
    """Sum of the routed segments' lengths (um), None where a point cannot be read"""
    total = 0
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            previous = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "VIRTUAL":
            previous = None
            index += 1
            continue
        if word == "(":
            if index + 3 >= len(words):
                return None
            end = words.index(")", index) if ")" in words[index:index + 5] else -1
            if end < 0:
                return None
            try:
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            except (TypeError, ValueError):
                return None
            if previous:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
            continue
        index += 1
    return total / scale


def read_run(signoff, def_path, library, caps):
    """Everything one run contributes to the comparison"""
    rows = read_instances(os.path.join(signoff, "power", "instances.tsv"))
    power = {name: (cell, internal, switching, total) for name, cell, internal, switching, _, total in rows}
    cells = {name: values[0] for name, values in power.items()}

    components, nets = read_def(def_path, cells, library)
    missing = sorted(components - power.keys())
    if missing:
        raise Failure(f"{def_path} places {len(missing)} instances that the power table of {signoff} lacks, "
                      f"first {missing[0]}")
    extra = sorted(power.keys() - components)
    if extra:
        raise Failure(f"the power table of {signoff} has {len(extra)} instances that {def_path} lacks, "
                      f"first {extra[0]}")

    activity_path = need(os.path.join(signoff, "activity", "activity.tcl"))

    def wanted(name):
        if "." not in name:
            return name in CLOCK_PORTS
        return name.rsplit(".", 1)[-1] in CLOCK_PINS

    try:
        rates = read_activity(activity_path, wanted)
    except ValueError as error:
        raise Failure(str(error)) from None

    classes = {}
    for name, (cell, _, _, _) in power.items():
        label = tree_class(name, cell)
        if label:
            classes[name] = label

    # Load pins of each net: switching share from the pin capacitance and
    # the register's own clock pin energy, which sign-off puts in the
    # register's internal power
    for net in nets.values():
        share = 0.0
        inside = 0.0
        for instance, pin in net["loads"]:
            rate = rates.get(f"{instance}.{pin}", (0.0, 0.0))[0]
            cell = cells.get(instance)
            if (cell, pin) in caps and (pin != "CLK" or is_register_clock(cell, pin)):
                share += 0.5 * caps[(cell, pin)] * 1e-12 * VDD * VDD * rate
            if cell and is_register_clock(cell, pin):
                inside += library.get(cell, {}).get("energy", {}).get("CLK", 0.0) * 1e-12 * rate
        driver = net["driver"]
        if driver and driver[0] != "PIN":
            _, internal, switching, _ = power[driver[0]]
            net["driver_w"] = internal + switching
            net["class"] = classes.get(driver[0], "other")
            net["driver_cell"] = cells[driver[0]]
        else:
            net["driver_w"] = 0.0
            net["class"] = "port" if driver else "undriven"
            net["driver_cell"] = driver[1] if driver else "-"
        net["pins_w"] = share
        net["clock_pins_w"] = inside

    registers = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, (cell, internal, _, _) in power.items():
        if not is_register_clock(cell, "CLK"):
            continue
        rate = rates.get(f"{name}.CLK")
        if rate is None:
            continue
        entry = registers[cell]
        entry[0] += 1
        entry[1] += rate[0] > 0
        entry[2] += library.get(cell, {}).get("energy", {}).get("CLK", 0.0) * 1e-12 * rate[0]
        entry[3] += internal
        entry[4] += rate[0]

    return {"power": power, "classes": classes, "nets": nets, "rates": rates, "registers": registers}


# ==================================================================
# Report
# ==================================================================

def table(heads, body):
    lines = [[str(cell) for cell in row] for row in [heads, *body]]
    widths = [max(len(row[index]) for row in lines) for index in range(len(heads))]
    numeric = [all(re.fullmatch(r"[-+0-9.,]+|", row[index]) for row in lines[1:]) for index in range(len(heads))]

    def show(row):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(row, widths, numeric)).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([show(lines[0]), rule, *(show(row) for row in lines[1:]), ""])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def signed(watts):
    return f"{watts * 1e3:+.3f}"


def class_totals(run):
    totals = {label: [0, 0.0] for label in GROUPS}
    for name, label in run["classes"].items():
        totals[label][0] += 1
        totals[label][1] += run["power"][name][3]
    return totals


def pin_totals(run, caps):
    totals = {"register clock pins (load)": [0, 0.0], "macro clock pins (load)": [0, 0.0]}
    for name, (rate, _) in run["rates"].items():
        if "." not in name:
            continue
        instance, pin = name.rsplit(".", 1)
        entry = run["power"].get(instance)
        if entry is None or GATE.search(entry[0]) or (entry[0], pin) not in caps:
            continue
        if pin == "CLK" and not is_register_clock(entry[0], pin):
            continue
        kind = "register clock pins (load)" if pin == "CLK" else "macro clock pins (load)"
        totals[kind][0] += 1
        totals[kind][1] += 0.5 * caps[(entry[0], pin)] * 1e-12 * VDD * VDD * rate
    return totals


def report(base, run, caps, labels):
    first, second = labels
    out = []

    out.append(f"Clock network power at tt on the workload, {first} against {second} (mW)\n")
    out.append("Clock ports, transitions a second:\n")
    out.append(table(["port", first, second],
                     [[port, f"{base['rates'].get(port, (0.0,))[0]:.6g}", f"{run['rates'].get(port, (0.0,))[0]:.6g}"]
                      for port in CLOCK_PORTS]))

    # By class
    totals = [class_totals(base), class_totals(run)]
    pins = [pin_totals(base, caps), pin_totals(run, caps)]
    body = []
    for label in GROUPS:
        (count_a, watts_a), (count_b, watts_b) = totals[0][label], totals[1][label]
        body.append([label, count_a, mw(watts_a), count_b, mw(watts_b), f"{count_b - count_a:+d}",
                     signed(watts_b - watts_a)])
    for label in pins[0]:
        (count_a, watts_a), (count_b, watts_b) = pins[0][label], pins[1][label]
        body.append([label, count_a, mw(watts_a), count_b, mw(watts_b), f"{count_b - count_a:+d}",
                     signed(watts_b - watts_a)])
    sums = [sum(watts for _, watts in side.values()) for side in totals]
    body.append(["clock network", "", mw(sums[0]), "", mw(sums[1]), "", signed(sums[1] - sums[0])])
    out.append("By class (the load rows are the clock pins' share of their drivers' switching, already in the classes):\n")
    out.append(table(["class", "cells", first, "cells", second, "cells", "difference"], body))

    # Instances in one run only, and the change of those in both
    body = []
    for label in GROUPS:
        names_a = {name for name, value in base["classes"].items() if value == label}
        names_b = {name for name, value in run["classes"].items() if value == label}
        gone = names_a - names_b
        added = names_b - names_a
        kept = names_a & names_b
        gone_w = sum(base["power"][name][3] for name in gone)
        added_w = sum(run["power"][name][3] for name in added)
        kept_w = sum(run["power"][name][3] - base["power"][name][3] for name in kept)
        body.append([label, len(gone), signed(-gone_w), len(added), signed(added_w), len(kept), signed(kept_w),
                     signed(added_w - gone_w + kept_w)])
    out.append(f"Difference by class, from instances only in {first}, only in {second} and in both:\n")
    out.append(table(["class", f"only {first}", "mW", f"only {second}", "mW", "both", "mW", "sum"], body))

    masters = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for name in set(base["classes"]) ^ set(run["classes"]):
        side, index = (run, 3) if name in run["classes"] else (base, 0)
        cell, _, _, total = side["power"][name]
        entry = masters[(side["classes"][name], cell)]
        entry[index] += 1
        entry[index + 1] += total
    patterns = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for index, side in ((0, base), (2, run)):
        for name, label in side["classes"].items():
            if label in ("balance delay cells", "distribution (root to tap)"):
                entry = patterns[(label, re.sub(r"\d+", "N", name))]
                entry[index] += 1
                entry[index + 1] += side["power"][name][3]
    out.append("Balance and distribution cells by name pattern:\n")
    out.append(table(["class", "pattern", "cells", first, "cells", second, "cells", "difference"],
                     [[label, pattern, values[0], mw(values[1]), values[2], mw(values[3]),
                       f"{values[2] - values[0]:+d}", signed(values[3] - values[1])]
                      for (label, pattern), values in sorted(patterns.items())]))

    out.append("Tree cells in one run only, by class and master:\n")
    out.append(table(["class", "master", f"only {first}", "mW", f"only {second}", "mW"],
                     [[label, cell, values[0], mw(values[1]), values[3], mw(values[4])]
                      for (label, cell), values in sorted(masters.items())]))

    # By clock net
    names = set(base["nets"]) | set(run["nets"])
    empty = {"driver_w": 0.0, "pins_w": 0.0, "clock_pins_w": 0.0, "length": 0.0, "loads": [],
             "class": "-", "driver_cell": "-"}

    def net_power(net):
        return net["driver_w"] + net["clock_pins_w"]

    rows = []
    for name in names:
        net_a = base["nets"].get(name, empty)
        net_b = run["nets"].get(name, empty)
        rows.append((net_power(net_b) - net_power(net_a), name, net_a, net_b))
    rows.sort(key=lambda row: (-abs(row[0]), row[1]))
    body = []
    for difference, name, net_a, net_b in rows[:NETS_SHOWN]:
        label = net_b["class"] if net_b is not empty else net_a["class"]
        shared = len(set(net_a["loads"]) & set(net_b["loads"]))
        body.append([name, label, mw(net_a["driver_w"]), mw(net_a["clock_pins_w"]), f"{net_a['length']:.1f}",
                     len(net_a["loads"]), mw(net_b["driver_w"]), mw(net_b["clock_pins_w"]), f"{net_b['length']:.1f}",
                     len(net_b["loads"]), shared, signed(difference)])
    out.append(f"The {NETS_SHOWN} clock nets with the largest difference of driver and register clock pin power, "
               f"in mW. A net in one run only counts zero in the other. Nets are matched by name, so a net whose "
               f"loads share few pins with its namesake was grouped afresh:\n")
    out.append(table(["net", "driver class", "driver", "clock pins", "um", "fanout",
                      "driver", "clock pins", "um", "fanout", "shared", "difference"], body))

    body = []
    for label in GROUPS + ["other", "port"]:
        sides = []
        for side in (base, run):
            chosen = [net for net in side["nets"].values() if net["class"] == label]
            sides.append((len(chosen), sum(net["length"] for net in chosen), sum(net["driver_w"] for net in chosen),
                          sum(len(net["loads"]) for net in chosen)))
        if not sides[0][0] and not sides[1][0]:
            continue
        body.append([label, sides[0][0], f"{sides[0][1]:,.0f}", sides[0][3], mw(sides[0][2]),
                     sides[1][0], f"{sides[1][1]:,.0f}", sides[1][3], mw(sides[1][2]),
                     f"{sides[1][1] - sides[0][1]:+,.0f}", signed(sides[1][2] - sides[0][2])])
    out.append("Clock nets by the class of their driver, routed length in um:\n")
    out.append(table(["driver class", "nets", "um", "loads", "driver mW", "nets", "um", "loads", "driver mW",
                      "um", "mW"], body))

    # Register clock pins
    body = []
    for cell in sorted(set(base["registers"]) | set(run["registers"])):
        entry_a = base["registers"].get(cell, [0, 0, 0.0, 0.0, 0.0])
        entry_b = run["registers"].get(cell, [0, 0, 0.0, 0.0, 0.0])
        body.append([cell.replace("sky130_fd_sc_hd__", ""), entry_a[0], entry_a[1], mw(entry_a[2]), mw(entry_a[3]),
                     entry_b[0], entry_b[1], mw(entry_b[2]), mw(entry_b[3]), signed(entry_b[2] - entry_a[2])])
    all_a = [sum(entry[index] for entry in base["registers"].values()) for index in range(4)]
    all_b = [sum(entry[index] for entry in run["registers"].values()) for index in range(4)]
    body.append(["all", all_a[0], all_a[1], mw(all_a[2]), mw(all_a[3]), all_b[0], all_b[1], mw(all_b[2]),
                 mw(all_b[3]), signed(all_b[2] - all_a[2])])
    out.append("Register clock pins by master: registers, those whose clock toggles, the clock pin's internal "
               "power from the Liberty energy and the activity (an estimate, inside each register's internal "
               "power and outside the clock network), and the registers' whole internal power:\n")
    out.append(table(["master", "regs", "toggling", "CLK mW", "internal mW",
                      "regs", "toggling", "CLK mW", "internal mW", "CLK diff"], body))

    # Names of tree cells in one run only
    out.append("Tree cells in one run only:\n")
    lines = []
    for label in GROUPS:
        for side, tag in ((base, f"only {first}"), (run, f"only {second}")):
            other = run if side is base else base
            names = sorted(name for name, value in side["classes"].items()
                           if value == label and name not in other["classes"])
            for name in names:
                lines.append([label, tag, name, side["power"][name][0], mw(side["power"][name][3])])
    out.append(table(["class", "run", "instance", "master", "mW"], lines))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the earlier full sign-off run")
    parser.add_argument("--base-def", help="its routed DEF, by default the one in its layout folder")
    parser.add_argument("--run", required=True, help="folder of the later full sign-off run")
    parser.add_argument("--run-def", help="its routed DEF, by default the one in its layout folder")
    parser.add_argument("--labels", nargs=2, default=["base", "run"], metavar=("BASE", "RUN"))
    parser.add_argument("--out", help="report file, else standard output")
    args = parser.parse_args()
    labels = args.labels
    base_def = args.base_def or os.path.join(args.base, "layout", "final.def")
    run_def = args.run_def or os.path.join(args.run, "layout", "final.def")

    try:
        library = read_liberty(TYPICAL)
        caps = pin_caps([need(path) for path in TYPICAL])
        base = read_run(args.base, base_def, library, caps)
        run = read_run(args.run, run_def, library, caps)
        text = f"{labels[0]}: {args.base}, {base_def}\n{labels[1]}: {args.run}, {run_def}\n\n"
        text += report(base, run, caps, labels)
    except (Failure, OSError) as error:
        sys.exit(f"clock_power_compare: {error}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
