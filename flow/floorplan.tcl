# ------------------------------------------------------------------
# floorplan.tcl
# Die, macros, channels, taps, grid, pins and scan cells
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
source $::env(OUTLINE)

# ==================================================================
# Die and rows
# ==================================================================

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y \
                   [expr {$core_x + $core_width}] \
                   [expr {$core_y + $core_height}]] \
  -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met5 -clock met4-met5

# ==================================================================
# Macros
# ==================================================================

set block [ord::get_db_block]
foreach entry $macros {
  lassign $entry role master pattern x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stage_error "macro $role ($master, $pattern) matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-2s %-40s %9.3f %9.3f %s" $role [$inst getName] $x $y $orient]
}

# Channels take no cells in global placement, but repair buffers may
# still be legalized into them.
foreach entry $channels {
  lassign $entry role x0 y0 x1 y1
  create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

check_macros $block

# ==================================================================
# Taps, grid and pins
# ==================================================================

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 2 -halo_width_y 2

source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl
check_timing_setup

# ==================================================================
# Scan and spare cells
# ==================================================================

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/spare_cells.tcl

check_supplies $block 0
write_stage 2_floorplan
report_design_area
