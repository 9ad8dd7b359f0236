# ------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups on the floorplan grid
# ------------------------------------------------------------------

# Each group stands on the rows nearest its grid point, between the tap
# cells, and is fixed before global placement. Every input is held low
# by one of the group's tie cells and every output is left open. The
# flops have their clock and reset held low as well, so they draw no
# clock power and stay out of the scan chains and the tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.46 * $dbu)}]
set row_height [expr {round(2.72 * $dbu)}]

# ==================================================================
# Occupied intervals by row
# ==================================================================

set channel_boxes {}
foreach entry $channels {
  lassign $entry role x0 y0 x1 y1
  lappend channel_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc in_channel {x0 x1 y} {
  global channel_boxes row_height
  foreach box $channel_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y + $row_height > $by0 && $y < $by1} {
      return 1
    }
  }
  return 0
}

proc row_free {y x0 x1} {
  global occupied rows
  set inside 0
  foreach span [dict get $rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
        return 0
      }
    }
  }
  return 1
}

# ==================================================================
# Group placement
# ==================================================================

# The nearest free slot on the nearest row for each cell, largest cell
# first. A tie cell keeps one empty site on either side, since conb_1
# beside some cells breaks npc.2.
proc place_in_group {inst center_x center_y in_channel_group} {
  global rows occupied site_width row_height
  set master [$inst getMaster]
  set width [$master getWidth]
  set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
  set row_ys [lsort -integer [dict keys $rows]]
  set candidates {}
  foreach y $row_ys {
    set distance [expr {abs($y + $row_height / 2 - $center_y)}]
    if {$distance <= 4 * $row_height} {
      lappend candidates [list $distance $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    set y [lindex $candidate 1]
    lassign [lindex [dict get $rows $y] 0] row_x0 row_x1 orient
    set first [expr {$row_x0 + (($center_x - $width / 2 - $row_x0) / $site_width) * $site_width}]
    for {set offset 0} {$offset <= 160} {incr offset} {
      foreach sign {1 -1} {
        set x [expr {$first + $sign * $offset * $site_width}]
        set x0 [expr {$x - $pad}]
        set x1 [expr {$x + $width + $pad}]
        if {[row_free $y $x0 $x1] && ($in_channel_group || ![in_channel $x0 $x1 $y])} {
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          dict lappend occupied $y [list $x0 $x1]
          return
        }
      }
    }
  }
  stage_error "no room for [$inst getName] near [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}]"
}

# ==================================================================
# Groups
# ==================================================================

lassign $spare_tie tie_master tie_count
set group 0
set spare_insts {}
set spare_nets {}
foreach point $spare_groups {
  lassign $point x y
  set prefix [format "spare_g%03d" $group]
  set center_x [expr {round($x * $dbu)}]
  set center_y [expr {round($y * $dbu)}]

  set cells {}
  set tie_nets {}
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie$index]
    set net [odb::dbNet_create $block ${prefix}_lo$index]
    [$tie findITerm LO] connect $net
    lappend cells $tie
    lappend tie_nets $net
    lappend spare_nets $net
  }
  foreach entry $spare_mix {
    lassign $entry kind master_name tie_index
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stage_error "no spare master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect [lindex $tie_nets $tie_index]
      }
    }
    lappend cells $inst
  }

  set by_width [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $cells]
  # A group whose point lies in a channel is meant to stand there, for
  # the registers that legalization puts into the channel. The point of a
  # 60 um channel falls between the keep-outs of its two macros, which
  # meet there, so a site either side of it counts.
  set in_channel_group [in_channel [expr {$center_x - $site_width}] [expr {$center_x + $site_width}] $center_y]
  foreach inst $by_width {
    place_in_group $inst $center_x $center_y $in_channel_group
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    lappend spare_insts $inst
  }
  incr group
}

global_connect
set_dont_touch [get_cells [lmap inst $spare_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]
puts "spare cells: $group groups, [llength $spare_insts] cells"
