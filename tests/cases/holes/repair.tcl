# ------------------------------------------------------------------
# repair.tcl
# Hole fill on a copy of a routed database
# ------------------------------------------------------------------

source [file dirname [info script]]/../../../flow/setup.tcl
set_thread_count 4

read_db $::env(HOLE_SOURCE_DB)
source [file dirname [info script]]/../../../flow/hole_fill.tcl
write_db $::env(HOLE_TARGET_DB)
