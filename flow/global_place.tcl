# ------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $design_dir/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# ==================================================================
# Placement
# ==================================================================

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
global_placement -timing_driven -density 0.60

# ==================================================================
# Scan chains
# ==================================================================

source [file dirname [info script]]/scan_stitch.tcl

check_timing_setup
check_supplies [ord::get_db_block] 0
write_stage 3_gplace
write_verilog $design_dir/3_gplace.v
report_design_area
