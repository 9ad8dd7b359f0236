# ------------------------------------------------------------------
# global_place.tcl
# Global placement and scan chain stitching
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

source $::env(OUTLINE)

read_db $design_dir/2_floorplan.odb
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# ==================================================================
# Ingress region
# ==================================================================

# The ingress unit is held to the column end of the update band, by the
# front-end pins, as the edge map places it. Left free, timing-driven
# placement spread its FIFO over 480 by 650 um, 1,100 um along the band
# from the pins, in one north layout (r66), and the clk_fe tree over it
# came 2.3 ns behind the clock mux.
set ingress_reach 600.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $regions {
  lassign $entry name x0 y0 x1 y1
  if {$name eq "update_band"} {
    set band [list $y0 $y1]
  }
}
if {$column_side eq "east"} {
  set ingress_box [list [expr {$column_low - $ingress_reach}] [lindex $band 0] $column_low [lindex $band 1]]
} else {
  set ingress_box [list $column_high [lindex $band 0] [expr {$column_high + $ingress_reach}] [lindex $band 1]]
}
set ingress_region [odb::dbRegion_create $block u_fe_ingress]
odb::dbBox_create $ingress_region {*}[lmap value $ingress_box {expr {round($value * $dbu)}}]
set ingress_group [odb::dbGroup_create $ingress_region u_fe_ingress]
set ingress_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_fe_ingress.*" [$inst getName]]} {
    $ingress_group addInst $inst
    incr ingress_cells
  }
}
puts [format "ingress region: %d cells in %.1f %.1f %.1f %.1f um" $ingress_cells {*}$ingress_box]

# ==================================================================
# Placement
# ==================================================================

set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
global_placement -timing_driven -density 0.60

# The region steers global placement only. Left in the database it keeps
# every later cell out of its box, and the legalizer pushed the buffers
# of the clk_fe tree to the box's edges, up to 600 um from their
# registers (r65).
odb::dbGroup_destroy $ingress_group
odb::dbRegion_destroy $ingress_region

# ==================================================================
# Scan chains
# ==================================================================

source [file dirname [info script]]/scan_stitch.tcl

check_timing_setup
check_supplies [ord::get_db_block] 0
write_stage 3_gplace
write_verilog $design_dir/3_gplace.v
report_design_area
