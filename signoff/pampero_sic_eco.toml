# ------------------------------------------------------------------
# pampero_sic_eco.toml
# Sign-off of a metal-only ECO on the released block
# ------------------------------------------------------------------

# Every setting of the block's sign-off holds for the ECO. The ECO's
# layout is given on the command line, as in
#   signoff run signoff/pampero_sic_eco.toml -D layout=build/pampero_sic/eco_metal
# and without it the run fails, since the layout would be the release.
include = "signoff/pampero_sic.toml"

[vars]
release = "build/pampero_sic/final"

# ==================================================================
# Frozen against the release
# ==================================================================

# The spare cells take over design cells by wiring alone, so every cell,
# fill and decap included, keeps its master, place and orientation, and
# the ports, pins and outline stay as released. base_layers compares
# cells by master and place, not by name: each spare swaps names with the
# cell it replaces, which the name-keyed placement item would count as
# two moves. No routing layer is frozen. The signal wires and vias from
# mcon up are routed again, and each new mcon via counts as a change on
# li1 too, although its landing lies within the cell's li1 pin. make
# eco-xor shows the li1 mask unchanged.
[frozen]
start = "$release.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
