# ------------------------------------------------------------------
# pampero_sic_eco.toml
# Sign-off of a metal-only revision of the block
# ------------------------------------------------------------------

# Every setting and limit of the block's sign-off holds for the revision.
# make eco-signoff names its layout, the patched sources and their
# synthesized netlist on the command line:
#   signoff run signoff/pampero_sic_eco.toml -D layout=build/pampero_sic/eco_metal
#     -D design=build/eco_source/design.json -D synth=build/eco_synth/1_synth.v
# The release is the base layer that make base-check has held to the
# digests of release 1.3.
include = "signoff/pampero_sic.toml"

[vars]
release = "build/pampero_sic/final"

# ==================================================================
# Frozen against the release
# ==================================================================

# The spare cells take on the new function by wiring alone, so every
# cell, fill and decap included, keeps its master, place and
# orientation, and the ports, pins and outline stay as released.
# base_layers compares cells by master and place, not by name, so a
# spare flop that takes the name of an RTL register is no move. No
# routing layer is frozen. The signal wires and vias from mcon up are
# routed again, and each new mcon via counts as a change on li1 too,
# although its landing lies within the cell's li1 pin. make eco-xor
# shows the li1 mask unchanged.
[frozen]
start = "$release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ==================================================================
# Goals of a metal-only revision
# ==================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
