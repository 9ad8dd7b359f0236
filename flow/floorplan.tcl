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
set dbu [$block getDbUnitsPerMicron]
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

# Strips between the core edge and a macro
# The 30 um strips between the core edge and a macro hold cells only
# where spare groups stand: a register legalized into the strip beside H0
# lay 260 um from the nearest group (r68). The rows of the other strips
# are cut before the taps.
set strip_width 31.0
set left   $core_x
set bottom $core_y
set right  [expr {$core_x + $core_width}]
set top    [expr {$core_y + $core_height}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
  if {$x0 - $left <= $strip_width} {
    lappend strips [list [$inst getName] $left $y0 $x0 $y1]
  }
  if {$right - $x1 <= $strip_width} {
    lappend strips [list [$inst getName] $x1 $y0 $right $y1]
  }
}

foreach strip $strips {
  lassign $strip name x0 y0 x1 y1
  set held 0
  foreach group $spare_groups {
    lassign $group x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr held
    }
  }
  if {$held > 0} {
    puts [format "strip beside %s: %.2f %.2f %.2f %.2f um, %d spare groups" $name $x0 $y0 $x1 $y1 $held]
    continue
  }
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {double([$box yMin]) / $dbu}]
    if {$row_y < $y0 || $row_y >= $y1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    set row_name [$row getName]
    set orient [$row getOrient]
    set cut_low  [expr {round($x0 * $dbu)}]
    set cut_high [expr {round($x1 * $dbu)}]
    set parts {}
    set low_sites [expr {max(0, min($count, ($cut_low - $origin_x) / $site_width))}]
    if {$low_sites > 0} {
      lappend parts [list $origin_x $low_sites]
    }
    set high_start [expr {max(0, ($cut_high - $origin_x + $site_width - 1) / $site_width)}]
    if {$high_start < $count} {
      lappend parts [list [expr {$origin_x + $high_start * $site_width}] [expr {$count - $high_start}]]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach part $parts {
      lassign $part part_x part_sites
      odb::dbRow_create $block ${row_name}_$index $site $part_x $origin_y $orient HORIZONTAL $part_sites $site_width
      incr index
    }
    incr cut
  }
  puts [format "strip beside %s: %.2f %.2f %.2f %.2f um, rows cut in %d" $name $x0 $y0 $x1 $y1 $cut]
}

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
