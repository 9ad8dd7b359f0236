# ------------------------------------------------------------------
# abstract.tcl
# LEF abstract of the block for the parent
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_db $design_dir/$::env(VIEW_STAGE).odb

# Every layer in use is blocked over the whole die. The VDD and VSS strap
# ends of pdn.tcl are block pins, which the abstract keeps on met5.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
