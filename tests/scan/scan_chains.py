#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chain order and lengths from a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
SCAN_CELL = re.compile(r"sky130_fd_sc_hd__s(e)?df\w+")
LATCH_CELL = re.compile(r"sky130_fd_sc_hd__dlx\w+")
BUFFER_CELL = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+)\s*;", re.M)


# ==================================================================
# Netlist
# ==================================================================

SPARE = re.compile(r"spare_g\d+_flop\d+$")
USE = re.compile(r"^\s*eco_use\s+(\S+)")


# Spare flops that a change file takes into the design
def used_spares(paths):
    used = set()
    for path in paths:
        with open(path) as text:
            used.update(match.group(1) for match in map(USE.match, text) if match)
    return used


# Register held by each renamed instance, from the register map
def held_registers(path):
    held = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 3 and not line.startswith("#") and fields[1] == "renamed":
                held[fields[2]] = fields[0]
    return held


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = defaultdict(list)
    for master, instance, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(body) if net.strip()}
        instance = clean(instance)
        cells[instance] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y"):
                loads[net].append((instance, pin))

    # An assign joins two names of one net; the port side is kept
    alias = {}
    for port, net in ASSIGN.findall(text):
        alias[clean(net)] = clean(port)
    return cells, loads, alias


# ==================================================================
# Chain walk
# ==================================================================

def next_stage(net, cells, loads, alias, chain):
    """Scan input pins and the chain's port reached from net through
    buffers and inverters, each with the inversion picked up on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if alias.get(current) == "scan_out[%d]" % chain or current == "scan_out[%d]" % chain:
            found.append(("port", None, inverted))
        for instance, pin in loads.get(current, []):
            master, pins = cells[instance]
            if SCAN_CELL.fullmatch(master) and pin == "SCD":
                found.append(("scan", instance, inverted))
            elif LATCH_CELL.fullmatch(master) and pin == "D":
                found.append(("latch", instance, inverted))
            elif BUFFER_CELL.fullmatch(master) and pin == "A" and "X" in pins:
                pending.append((pins["X"], inverted))
            elif INVERTER_CELL.fullmatch(master) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inverted ^ 1))
    return found


def walk(chain, cells, loads, alias):
    net = "scan_in[%d]" % chain
    order = []
    latches = []
    inverted = 0
    visited = set()
    while True:
        found = next_stage(net, cells, loads, alias, chain)
        ports = [entry for entry in found if entry[0] == "port"]
        stages = [entry for entry in found if entry[0] != "port"]
        if ports and not stages:
            inverted ^= ports[0][2]
            return order, latches, inverted, None
        if len(stages) != 1:
            where = order[-1] if order else "scan_in[%d]" % chain
            return order, latches, inverted, "%d scan inputs follow %s" % (len(stages), where)
        kind, instance, flip = stages[0]
        if instance in visited:
            return order, latches, inverted, "loop at %s" % instance
        visited.add(instance)
        inverted ^= flip
        master, pins = cells[instance]
        if kind == "latch":
            latches.append(instance)
            net = pins.get("Q")
        elif "Q" in pins:
            order.append(instance)
            net = pins["Q"]
        else:
            order.append(instance)
            inverted ^= 1
            net = pins.get("Q_N")
        if net is None:
            return order, latches, inverted, "%s drives nothing" % instance


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, in shift order")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write the chain lengths as simulator plusargs")
    parser.add_argument("--order", help="write every chain's cells in shift order")
    parser.add_argument("--change", action="append", default=[],
                        help="change file whose eco_use lines take spares into the design")
    parser.add_argument("--register-map", help="name the register of each renamed instance in the order")
    args = parser.parse_args()

    cells, loads, alias = read_netlist(args.netlist)
    # Spare flops stay off the chains until an ECO takes one
    scan_cells = {name for name, (master, _) in cells.items() if SCAN_CELL.fullmatch(master)}
    spares = {name for name in scan_cells if SPARE.match(name)} - used_spares(args.change)
    scan_cells -= spares
    held = held_registers(args.register_map) if args.register_map else {}

    failed = False
    chained = set()
    lengths = []
    inversions = []
    listing = []
    for chain in range(CHAIN_COUNT):
        order, latches, inverted, problem = walk(chain, cells, loads, alias)
        chained.update(order)
        lengths.append(len(order))
        inversions.append(inverted)
        print("chain %d  %5d cells  %d lockup latches  %s%s" % (
            chain, len(order), len(latches), "inverting" if inverted else "non-inverting",
            ("  BROKEN: " + problem) if problem else ""))
        failed |= problem is not None
        listing.append("chain %d" % chain)
        listing += ["  " + name + ("  (%s)" % held[name] if name in held else "") for name in order]

    unchained = len(scan_cells - chained)
    spares_chained = sorted(spares & chained)
    print("%d scan cells, %d on no chain, %d spare flops, %d of them on a chain"
          % (len(scan_cells), unchained, len(spares), len(spares_chained)))
    failed |= unchained > 0 or len(spares_chained) > 0

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            for chain in range(CHAIN_COUNT):
                out.write("+chain_length%d=%d +chain_inverted%d=%d\n"
                          % (chain, lengths[chain], chain, inversions[chain]))
    if args.order:
        with open(args.order, "w") as out:
            out.write("\n".join(listing) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
