# ------------------------------------------------------------------
# finish.tcl
# Supplies, checks and the final database, DEF and netlist
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $design_dir/$::env(FINAL_SOURCE).odb

global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
check_placement -verbose
check_supplies [ord::get_db_block]
source [file dirname [info script]]/hole_fill.tcl

write_db      $design_dir/final.odb
write_def     $design_dir/final.def
write_verilog $design_dir/final.v \
  -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
report_design_area
