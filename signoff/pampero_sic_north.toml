# ------------------------------------------------------------------
# pampero_sic_north.toml
# Sign-off of the block's north floorplan
# ------------------------------------------------------------------

# Every setting and limit of the block's sign-off holds for the north
# floorplan, which has the same netlist, constraints, macros and bench.
# Only its layout lies elsewhere, and an included [vars] entry cannot be
# set again here, so make names it on the command line:
#   signoff run signoff/pampero_sic_north.toml -D layout=build/north/pampero_sic/final
# The figures are recorded in runs/signoff.csv under this file's name.
include = "signoff/pampero_sic.toml"
