#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_split.py
# Sign-off power split by macro, clock tree and unit
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

from clock_power import CLASSES, TYPICAL, read_activity, tree_class

UNITS = ["u_res_store", "u_res_rmw", "u_det_corr", "u_chest", "u_eq_demap", "u_fec_link",
         "u_recon", "u_sic_ctrl", "u_fe_ingress", "u_rpt_egress", "u_reg_port"]

# Residual A is window 0 and B window 1
MACROS = {
    "A0": "u_res_store.g_window[0].g_bank[0].u_ram.u_macro",
    "A1": "u_res_store.g_window[0].g_bank[1].u_ram.u_macro",
    "A2": "u_res_store.g_window[0].g_bank[2].u_ram.u_macro",
    "B0": "u_res_store.g_window[1].g_bank[0].u_ram.u_macro",
    "B1": "u_res_store.g_window[1].g_bank[1].u_ram.u_macro",
    "B2": "u_res_store.g_window[1].g_bank[2].u_ram.u_macro",
    "H0": "u_chest.u_h0.u_macro",
    "H1": "u_chest.u_h1.u_macro",
    "P": "u_fec_link.u_payload_store.u_macro",
}
PORTS = ("clk0", "clk1")

PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|lpflow_decapkapwr|diode)_")
SPARE = re.compile(r"^spare_")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001

# Probe phases, in the order of its lines
PHASES = [
    ("exchange", "FEC turnaround (exchange)"),
    ("before", "idle before the first window"),
    ("between", "idle between windows"),
    ("after", "idle after the last window"),
    ("busy", "other controller states"),
]


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


# ==================================================================
# Inputs
# ==================================================================

def read_instances(path):
    """Rows of the sign-off power table, each (name, cell, internal, switching, leakage, total) in W"""
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path} line 1: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not line.endswith("\n"):
                raise Failure(f"{path} line {number}: {len(fields)} fields where {len(HEADER)} belong"
                              + ("" if line.endswith("\n") else ", and the line is cut off"))
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power that is not a number: {line.strip()[:80]}") from None
            if abs(sum(watts[:3]) - watts[3]) > 1e-9 + 1e-6 * abs(watts[3]):
                raise Failure(f"{path} line {number}: internal, switching and leakage do not add up to the total")
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_liberty(paths):
    """Per cell: output pins, whether it holds state, and the mean internal energy (pJ) of each clock pin"""
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;|values\s*\(\s*"([^"]*)"')
    for path in paths:
        stack = []
        with open(need(path)) as handle:
            for line in handle:
                if not re.search(r"[{}:]|values", line):
                    continue
                for match in token.finditer(line):
                    group, argument, key, value, values = match.groups()
                    if group:
                        argument = argument.strip().strip('"')
                        stack.append((group, argument))
                        if group == "cell":
                            cells[argument] = {"outputs": set(), "state": False, "energy": defaultdict(list)}
                        elif group in ("ff", "latch") and stack[-2][0] == "cell":
                            cells[stack[-2][1]]["state"] = True
                        continue
                    if match.group(0) == "}":
                        if not stack:
                            raise Failure(f"{path}: a group closes that never opened")
                        stack.pop()
                        continue
                    kinds = [kind for kind, _ in stack]
                    if "cell" not in kinds:
                        continue
                    cell = cells[stack[kinds.index("cell")][1]]
                    if key == "direction" and kinds[-1] in ("pin", "bus") and value.strip() == "output":
                        cell["outputs"].add(re.sub(r"\[.*", "", stack[-1][1]))
                    elif values is not None and kinds[-1] in ("rise_power", "fall_power") and "internal_power" in kinds:
                        pin = stack[kinds.index("internal_power") - 1][1]
                        cell["energy"][pin].append(float(values.split(",")[0]))
    for cell in cells.values():
        cell["energy"] = {pin: sum(values) / len(values) for pin, values in cell["energy"].items()}
    return cells


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})}, and net aliases from assign statements"""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(need(path)).read(), flags=re.S)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")
    words = [match.group(0) for match in token.finditer(text)]
    instances, aliases = {}, {}
    position = 0

    def fail(reason):
        raise Failure(f"{path}: {reason} near '{' '.join(words[position:position + 8])[:80]}'")

    def name_at(index):
        word = words[index]
        return word[1:] if word.startswith("\\") else word

    def reference(index):
        """A net, a bit of a vector or a constant, and the index behind it"""
        name = name_at(index)
        index += 1
        if index < len(words) and words[index] == "[" and not words[index - 1].startswith("\\"):
            close = words.index("]", index)
            name += "".join(words[index:close + 1])
            index = close + 1
        return (None if re.match(r"\d", name) else name), index

    if "module" not in words:
        fail("no module")
    position = words.index("module")
    position = words.index(";", position) + 1
    while position < len(words):
        word = words[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            position = words.index(";", position) + 1
        elif word == "assign":
            left, after = reference(position + 1)
            if words[after] != "=":
                fail("an assign without =")
            right, after = reference(after + 1)
            if words[after] != ";":
                fail("an assign of more than one net")
            if left and right:
                aliases[left] = right
            position = after + 1
        else:
            cell, name = words[position], name_at(position + 1)
            if words[position + 2] != "(":
                fail("an instance without a pin list")
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] != ".":
                    fail(f"a pin of {name} not named")
                pin = name_at(position + 1)
                if words[position + 2] != "(":
                    fail(f"pin {pin} of {name}")
                position += 3
                nets = []
                while words[position] != ")":
                    if words[position] in ("{", "}", ","):
                        position += 1
                        continue
                    net, position = reference(position)
                    nets.append(net)
                pins[pin] = [net for net in nets if net]
                position += 1
                if words[position] == ",":
                    position += 1
            if words[position + 1] != ";":
                fail(f"instance {name} not closed")
            instances[name] = (cell, pins)
            position += 2
    else:
        fail("no endmodule")
    return instances, aliases


def read_probe(path):
    """Counts that the workload probe prints: totals, and counts by phase of phases, units and macro pins"""
    found = {"phase": {}, "idle": {}, "edges": {}}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("PROBE "):
                continue
            words = line.split()
            try:
                if words[1] in found:
                    counts = [int(word) for word in words[3:]]
                    found[words[1]][words[2]] = counts[0] if words[1] == "phase" else counts
                    if words[1] != "phase" and len(counts) != len(PHASES):
                        raise ValueError
                else:
                    found[words[1]] = int(words[2])
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} cannot be read: {line.strip()[:80]}") from None
    if "cycles" not in found:
        raise Failure(f"{path} has no PROBE lines: the probe did not run to the end of the workload")
    return found


# ==================================================================
# Units of the anonymous cells
# ==================================================================

def attribute(anonymous, instances, aliases, library, home):
    """Unit of each cell whose name gives none: the unit of most of its loads

    Synthesis keeps the unit only in the names of registers and macros, and
    the layout's buffers have none. An anonymous load counts with the unit
    that it is given in turn. A cell whose loads give no unit (an output
    buffer, or a load that the router added) takes the unit of its drivers.
    """
    def net(name):
        while name in aliases:
            name = aliases[name]
        return name

    sinks, drivers = defaultdict(list), defaultdict(list)
    for name, (cell, pins) in instances.items():
        driven = library.get(cell, {}).get("outputs", set())
        for pin, nets in pins.items():
            for each in nets:
                (drivers if pin in driven else sinks)[net(each)].append(name)

    loads, sources = {}, {}
    for name in anonymous:
        cell, pins = instances[name]
        driven = library.get(cell, {}).get("outputs", set())
        loads[name] = [load for pin, nets in pins.items() if pin in driven
                       for each in nets for load in sinks[net(each)] if load != name]
        sources[name] = [source for pin, nets in pins.items() if pin not in driven
                         for each in nets for source in drivers[net(each)] if source != name]

    def vote(others):
        votes = Counter(home.get(other) or unit.get(other) for other in others)
        votes.pop(None, None)
        return max(sorted(votes), key=votes.get) if votes else None

    unit, open_now = {}, set()
    for start in anonymous:
        if start in unit:
            continue
        stack = [(start, iter(loads[start]))]
        open_now.add(start)
        while stack:
            name, pending = stack[-1]
            deeper = next((load for load in pending
                           if load in loads and load not in unit and load not in open_now), None)
            if deeper:
                open_now.add(deeper)
                stack.append((deeper, iter(loads[deeper])))
                continue
            stack.pop()
            open_now.discard(name)
            unit[name] = vote(loads[name])

    left = [name for name in anonymous if unit[name] is None]
    while left:
        for name in left:
            unit[name] = vote(sources[name])
        still = [name for name in left if unit[name] is None]
        if len(still) == len(left):
            break
        left = still
    return {name: found or "top" for name, found in unit.items()}


# ==================================================================
# Split
# ==================================================================

def split(args):
    report_file = os.path.join(args.signoff, "report.json")
    instances_file = os.path.join(args.signoff, "power", "instances.tsv")
    activity_file = os.path.join(args.signoff, "activity", "activity.tcl")
    for path in (report_file, instances_file, activity_file, args.netlist, args.limits, *TYPICAL):
        need(path)

    try:
        figures = json.load(open(report_file))["figures"]
        power_mw, workload_ns = float(figures["power_mw"]), float(figures["workload_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report_file} has no power_mw and workload_ns figures ({error})") from None
    with open(args.limits, "rb") as handle:
        adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    rows = read_instances(instances_file)
    library = read_liberty(TYPICAL)
    instances, aliases = read_netlist(args.netlist)
    measured = {row[0] for row in rows}
    if stray := sorted(set(instances) - measured):
        raise Failure(f"{len(stray)} instances of the netlist are not in {instances_file}, such as {stray[0]}: "
                      "the netlist is not the one that sign-off measured")
    lost = sorted(row[0] for row in rows if row[0] not in instances and not PHYSICAL.search(row[1]))
    if lost:
        raise Failure(f"{len(lost)} instances of {instances_file} are not in the netlist, such as {lost[0]}")

    # Classes by name and cell
    group = {}
    home = {}
    for name, cell, *_ in rows:
        prefix = name.split(".", 1)[0]
        if prefix in UNITS:
            home[name] = prefix
        if cell in adders or cell.startswith("sky130_sram_"):
            group[name] = ("sram", None)
        elif label := tree_class(name, cell):
            group[name] = ("clock", label)
        elif PHYSICAL.search(cell):
            group[name] = ("physical", None)
        elif SPARE.search(name):
            group[name] = ("spare", None)
        elif prefix in UNITS:
            group[name] = ("unit", prefix)
        elif "." in name or name.startswith("scan_lockup_"):
            group[name] = ("unit", "top")
            home[name] = "top"
    anonymous = [name for name, *_ in rows if name not in group and name in instances]
    given = attribute(anonymous, instances, aliases, library, home)
    for name, *_ in rows:
        if name not in group:
            group[name] = ("unit", given.get(name, "top"))

    # Macro clock pins and clk_core from the workload's activity
    seconds = workload_ns * 1e-9
    macro_names = [name for name, (kind, _) in group.items() if kind == "sram"]
    wanted = {f"{name}.{port}" for name in macro_names for port in PORTS} | {"clk_core"}
    dout = re.compile(r"\.dout([01])\[\d+\]$")
    try:
        activity = read_activity(activity_file, lambda pin: pin in wanted or bool(dout.search(pin)))
    except ValueError as error:
        raise Failure(str(error)) from None
    if missing := sorted(wanted - activity.keys()):
        raise Failure(f"{activity_file} gives no activity for {missing[0]}")

    label_of = {path: label for label, path in MACROS.items()}
    by_row = {row[0]: row for row in rows}
    srams = []
    for name in sorted(macro_names, key=lambda name: (list(label_of).index(name) if name in label_of else 99, name)):
        _, cell, internal, switching, leakage, total = by_row[name]
        energy = library[cell]["energy"]
        pin_internal = [energy.get(port, 0.0) * 1e-12 * activity[f"{name}.{port}"][0] for port in PORTS]
        output_toggles = [sum(rate for pin, (rate, _) in activity.items()
                              if pin.startswith(name + ".dout" + port[-1] + "[")) for port in PORTS]
        internal_share = [part / sum(pin_internal) if sum(pin_internal) else 0.5 for part in pin_internal]
        switching_share = [part / sum(output_toggles) if sum(output_toggles) else 0.5 for part in output_toggles]
        ports = [internal * internal_share[index] + switching * switching_share[index] for index in range(2)]
        edges = [activity[f"{name}.{port}"][0] * seconds / 2 for port in PORTS]
        srams.append({"label": label_of.get(name, name), "name": name, "cell": cell, "ports": ports,
                      "leakage": leakage, "own": total, "adder": adders.get(cell, 0.0) / 1e3,
                      "pin_internal": sum(pin_internal), "internal": internal, "edges": edges})

    clock = Counter()
    clock_cells = Counter()
    units = defaultdict(lambda: [0, 0.0, 0.0])
    physical = [0, 0.0]
    spare = [0, 0.0]
    for name, cell, _, _, _, total in rows:
        kind, detail = group[name]
        if kind == "clock":
            clock[detail] += total
            clock_cells[detail] += 1
        elif kind == "unit":
            units[detail][0] += 1
            units[detail][1 if library.get(cell, {}).get("state") else 2] += total
        elif kind == "physical":
            physical[0] += 1
            physical[1] += total
        elif kind == "spare":
            spare[0] += 1
            spare[1] += total

    adder_total = sum(sram["adder"] for sram in srams)
    parts = [
        ("SRAM adder of the specification", adder_total),
        ("SRAM Liberty power", sum(sram["own"] for sram in srams)),
        ("Clock network", sum(clock.values())),
        ("Unit registers", sum(unit[1] for unit in units.values())),
        ("Unit logic", sum(unit[2] for unit in units.values())),
        ("Fill, tap, decap and diodes", physical[1]),
        ("Spare cells", spare[1]),
    ]
    total_mw = sum(watts for _, watts in parts) * 1e3
    if abs(total_mw - power_mw) > TOLERANCE_MW:
        raise Failure(f"the rows add up to {total_mw:.4f} mW, and sign-off's power_mw is {power_mw:.4f} mW")

    cycles = activity["clk_core"][0] * seconds / 2
    return {"power_mw": power_mw, "workload_ns": workload_ns, "figures": figures, "parts": parts,
            "srams": srams, "clock": clock, "clock_cells": clock_cells, "units": units,
            "physical": physical, "spare": spare, "cycles": cycles, "anonymous": len(anonymous)}


# ==================================================================
# Tables
# ==================================================================

def table(heads, body, foot=None):
    """A simple reStructuredText table, text left and figures right"""
    lines = [[str(cell) for cell in row] for row in [heads, *body, *([foot] if foot else [])]]
    widths = [max(len(row[index]) for row in lines) for index in range(len(heads))]
    numeric = [all(re.fullmatch(r"[-+0-9.,]+|", row[index]) for row in lines[1:]) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def show(row):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(row, widths, numeric)).rstrip()

    out = [rule, show(lines[0]), rule, *(show(row) for row in lines[1:len(body) + 1])]
    if foot:
        out += ["  ".join("-" * width for width in widths), show(lines[-1])]
    return "\n".join(out + [rule, ""])


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def section(number, title):
    heading = f"{number} {title}"
    return f"{heading}\n{'-' * len(heading)}\n"


def write(result, probe, args):
    users = args.users
    srams = result["srams"]
    out = []
    title = f"Power split, {args.label}"
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(f"Sign-off gives {result['power_mw']:.3f} mW at tt on the workload of "
               f"{result['workload_ns']:,.1f} ns ({args.signoff}). The SRAM figures rest on the typical "
               "Liberty views alone and are estimates.\n")

    out.append(section(1, "Summary"))
    out.append("The rows add up to sign-off's power_mw.\n")
    out.append(table(["Part", "mW"], [[part, milliwatts(watts)] for part, watts in result["parts"]],
                     ["Total", f"{sum(watts for _, watts in result['parts']) * 1e3:.3f}"]))
    figures = result["figures"]
    out.append(f"Sign-off's own groups are {figures.get('macro_power_mw', 0):.3f} mW in macros, "
               f"{figures.get('clock_power_mw', 0):.3f} mW clock, {figures.get('sequential_power_mw', 0):.3f} mW "
               f"sequential and {figures.get('combinational_power_mw', 0):.3f} mW combinational, "
               "where clock holds every cell that drives a clock.\n")

    out.append(section(2, "SRAMs"))
    out.append("Each macro's Liberty power is split by port. The internal power goes to the ports in the ratio "
               "of each clock pin's Liberty energy times its transitions in the workload, and the switching of "
               "the read data in the ratio of the data pins' transitions (equal load per bit). Leakage stays "
               "apart. The adder is the specification's, per macro.\n")
    body = [[sram["label"], milliwatts(sram["ports"][0]), milliwatts(sram["ports"][1]), milliwatts(sram["leakage"]),
             milliwatts(sram["own"]), milliwatts(sram["adder"]), milliwatts(sram["own"] + sram["adder"])]
            for sram in srams]
    foot = ["All", *(milliwatts(sum(values)) for values in zip(
        *([sram["ports"][0], sram["ports"][1], sram["leakage"], sram["own"], sram["adder"], sram["own"] + sram["adder"]]
          for sram in srams)))]
    out.append(table(["Macro", "Port 0", "Port 1", "Leakage", "Liberty", "Adder", "Total (mW)"], body, foot))
    pin_internal = sum(sram["pin_internal"] for sram in srams)
    internal = sum(sram["internal"] for sram in srams)
    out.append(f"The clock pins' energy times their transitions gives {pin_internal * 1e3:.3f} mW, against "
               f"{internal * 1e3:.3f} mW of internal power in sign-off's table.\n")

    out.append(section(3, "Clock network"))
    out.append("The classes are those of scripts/clock_power.py. Each holds the cells' internal power and "
               "the switching of the nets that they drive, macro and register clock pins included.\n")
    labels = [label for label, _ in CLASSES] + ["register gates"]
    out.append(table(["Class", "Cells", "mW"],
                     [[label, f"{result['clock_cells'][label]:,}", milliwatts(result["clock"][label])] for label in labels],
                     ["All", f"{sum(result['clock_cells'].values()):,}", milliwatts(sum(result["clock"].values()))]))

    out.append(section(4, "Units"))
    out.append(f"A cell belongs to the unit that its name begins with, and to top where its name is of "
               f"another instance or a scan lockup latch. The {result['anonymous']:,} cells without a unit in "
               "their names (combinational cells of synthesis and the layout's buffers) are given the unit of "
               "most of their loads, through other such cells, or else the unit of their drivers. Registers "
               "are the flip-flops and latches of the Liberty views. Clock gates are in the clock network.\n")
    order = UNITS + ["top"]
    units = result["units"]
    body = [[unit, f"{units[unit][0]:,}", milliwatts(units[unit][1]), milliwatts(units[unit][2]),
             milliwatts(units[unit][1] + units[unit][2])] for unit in order if unit in units]
    foot = ["All", f"{sum(unit[0] for unit in units.values()):,}", milliwatts(sum(unit[1] for unit in units.values())),
            milliwatts(sum(unit[2] for unit in units.values())), milliwatts(sum(unit[1] + unit[2] for unit in units.values()))]
    out.append(table(["Unit", "Cells", "Registers", "Logic", "Total (mW)"], body, foot))
    out.append(f"Fill, tap, decap and diode cells ({result['physical'][0]:,}) draw "
               f"{milliwatts(result['physical'][1])} mW and the spare cells ({result['spare'][0]:,}) "
               f"{milliwatts(result['spare'][1])} mW.\n")

    out.append(section(5, "Macro clock edges"))
    out.append(f"Rising edges of each macro clock pin over the workload, from its transitions in sign-off's "
               f"activity, and per user served ({users}). The workload runs {result['cycles']:,.0f} clk_core "
               f"cycles, {result['cycles'] / users:,.1f} per user.\n")
    body = []
    for sram in srams:
        for index, port in enumerate(PORTS):
            row = [sram["label"], str(index), f"{sram['edges'][index]:,.0f}", f"{sram['edges'][index] / users:,.1f}"]
            if probe:
                counts = probe["edges"].get(f"{sram['label']}.{port}")
                if not counts:
                    raise Failure(f"{args.probe} gives no edges of {sram['label']}.{port}")
                row += [f"{sum(counts):,}", *(f"{count:,}" for count in counts)]
            body.append(row)
    heads = ["Macro", "Port", "Rising edges", "Per user"]
    if probe:
        heads += ["Simulated", *(phase for phase, _ in PHASES)]
    out.append(table(heads, body))

    if probe:
        phases = probe["phase"]
        out.append(section(6, "Idle cycles"))
        out.append(f"From a simulation of the same workload with a probe ({args.probe}): "
                   f"{probe['cycles']:,} clk_core cycles, {probe.get('windows', 0)} windows and "
                   f"{probe.get('users', 0)} users served. A cycle is idle for a unit when none of its registers "
                   "takes a new value at the edge that ends it. The controller's state gives the phase.\n")
        out.append(table(["Phase", "Cycles", "Meaning"],
                         [[phase, f"{phases.get(phase, 0):,}", text] for phase, text in PHASES]))
        out.append("Each unit's idle cycles by phase are given below.\n")
        out.append(table(["Unit", *(phase for phase, _ in PHASES)],
                         [[unit, *(f"{count:,}" for count in counts)] for unit, counts in probe["idle"].items()]))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a full sign-off run")
    parser.add_argument("--netlist", required=True, help="the layout's netlist that sign-off measured")
    parser.add_argument("--limits", default="signoff/pampero_sic.limits.toml")
    parser.add_argument("--probe", help="log of the workload with the power probe")
    parser.add_argument("--users", type=int, default=8)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="reStructuredText file, else standard output")
    args = parser.parse_args()
    args.label = args.label or args.signoff

    try:
        probe = read_probe(args.probe) if args.probe else None
        text = write(split(args), probe, args)
    except (Failure, OSError) as error:
        sys.exit(f"power_split: {error}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
