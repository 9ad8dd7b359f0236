#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_on_chain.py
# Bad netlist: a spare flop stitched into a scan chain
# ------------------------------------------------------------------
#
# Copies a netlist and puts spare_g000_flop0 in front of one chained scan
# cell: the spare takes that cell's SCD net and drives the cell's SCD from
# its Q. The chain walk must find the spare on the chain and fail
# (make scan-sim-fails).

import re
import sys

SPARE = "spare_g000_flop0"
NEW_NET = "spare_chain_net"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    spare = re.search(r"sky130_fd_sc_hd__\w+ %s \((.*?)\);" % SPARE, text, re.S)
    if not spare:
        sys.exit("spare_on_chain: no %s in %s" % (SPARE, source))
    victim = None
    for match in re.finditer(r"\.SCD\(\s*([^()]*?)\s*\)", text):
        if not match.group(1).startswith("spare_") and match.start() != spare.start():
            victim = match
            break
    if victim is None:
        sys.exit("spare_on_chain: no chained SCD pin in %s" % source)
    chain_net = victim.group(1)
    if chain_net.startswith("\\"):
        chain_net += " "
    owner = text.rfind("sky130_fd_sc_hd__", 0, victim.start())
    print("spare_on_chain: %s put before %s" % (SPARE, text[owner:victim.start()].split("(")[0].split()[1]))

    body = re.sub(r"\.SCD\(\s*[^()]*?\s*\)", lambda _: ".SCD(%s)" % chain_net, spare.group(1))
    body = body.rstrip() + ",\n    .Q(%s)" % NEW_NET
    edits = sorted([
        (victim.start(), victim.end(), ".SCD(%s)" % NEW_NET),
        (spare.start(1), spare.end(1), body),
    ], reverse=True)
    for start, end, replacement in edits:
        text = text[:start] + replacement + text[end:]
    declaration = re.search(r"\n\s*wire ", text)
    text = text[:declaration.start()] + "\n wire %s;" % NEW_NET + text[declaration.start():]
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
