# ------------------------------------------------------------------
# hole_fill.tcl
# Fill of holes under the minimum enclosed area
# ------------------------------------------------------------------

# ==================================================================
# Minimum hole area by layer
# ==================================================================

# Rules of the sign-off deck sky130A_mr.drc, in um2. Its holes have an
# area under the value. The technology LEF gives met1 and met2 only, so
# the router can leave such a hole on met3 to met5.
set hole_rules {
  met1  m1.7  0.14
  met2  m2.7  0.14
  met3  m3.7  0.20
  met4  m4.7  0.20
  met5  m5.7  0.14
}

# Holes are looked for within this reach of a place where a net's metal
# closes a loop. A hole under the rule that reaches further is narrower
# than any layer's spacing rule, which the router checks.
set hole_reach_um 3.0
set hole_bin_um   20.0

set hole_start [clock milliseconds]
set hole_block [ord::get_db_block]
set hole_tech  [[ord::get_db] getTech]
set hole_dbu   [$hole_block getDbUnitsPerMicron]
set hole_reach [expr {round($hole_reach_um * $hole_dbu)}]
set hole_bin   [expr {round($hole_bin_um * $hole_dbu)}]

# ==================================================================
# Procedures
# ==================================================================

# Shapes by layer and owner, the owner a net name or - for metal of no net
proc hole_add {layer owner x0 y0 x1 y1} {
  if {[info exists ::hole_limit($layer)]} {
    lappend ::hole_shapes($layer,$owner) [list $x0 $y0 $x1 $y1]
  }
}

proc hole_find_root {id} {
  upvar parent parent
  set root $id
  while {$parent($root) != $root} {
    set root $parent($root)
  }
  while {$parent($id) != $root} {
    set next $parent($id)
    set parent($id) $root
    set id $next
  }
  return $root
}

# Empty places in a window that the rectangles enclose, each as
# {area x0 y0 x1 y1 rectangles}. Cells connect by edges only, since metal
# that meets at a corner is one polygon in the deck.
proc hole_window {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set xs [list $wx0 $wx1]
  set ys [list $wy0 $wy1]
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $wx0)}]
    set y0 [expr {max($y0, $wy0)}]
    set x1 [expr {min($x1, $wx1)}]
    set y1 [expr {min($y1, $wy1)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
      continue
    }
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set nx [expr {[llength $xs] - 1}]
  set ny [expr {[llength $ys] - 1}]
  set i 0
  foreach x $xs { set xi($x) $i; incr i }
  set j 0
  foreach y $ys { set yj($y) $j; incr j }

  foreach rect $clipped {
    lassign $rect x0 y0 x1 y1
    for {set i $xi($x0)} {$i < $xi($x1)} {incr i} {
      for {set j $yj($y0)} {$j < $yj($y1)} {incr j} {
        set seen($i,$j) 1
      }
    }
  }

  # Open space from the window edge
  set queue {}
  for {set i 0} {$i < $nx} {incr i} {
    foreach j [list 0 [expr {$ny - 1}]] {
      if {![info exists seen($i,$j)]} { set seen($i,$j) 1; lappend queue $i $j }
    }
  }
  for {set j 0} {$j < $ny} {incr j} {
    foreach i [list 0 [expr {$nx - 1}]] {
      if {![info exists seen($i,$j)]} { set seen($i,$j) 1; lappend queue $i $j }
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach {i j} $queue {
      foreach {a b} [list [expr {$i - 1}] $j [expr {$i + 1}] $j $i [expr {$j - 1}] $i [expr {$j + 1}]] {
        if {$a >= 0 && $a < $nx && $b >= 0 && $b < $ny && ![info exists seen($a,$b)]} {
          set seen($a,$b) 1
          lappend next $a $b
        }
      }
    }
    set queue $next
  }

  # Enclosed components
  set holes {}
  for {set i 1} {$i < $nx - 1} {incr i} {
    for {set j 1} {$j < $ny - 1} {incr j} {
      if {[info exists seen($i,$j)]} {
        continue
      }
      set seen($i,$j) 1
      set cells {}
      set queue [list $i $j]
      while {[llength $queue]} {
        set next {}
        foreach {a b} $queue {
          lappend cells $a $b
          foreach {c d} [list [expr {$a - 1}] $b [expr {$a + 1}] $b $a [expr {$b - 1}] $a [expr {$b + 1}]] {
            if {![info exists seen($c,$d)]} {
              set seen($c,$d) 1
              lappend next $c $d
            }
          }
        }
        set queue $next
      }
      set area 0
      set boxes {}
      foreach {a b} $cells {
        set x0 [lindex $xs $a]
        set x1 [lindex $xs [expr {$a + 1}]]
        set y0 [lindex $ys $b]
        set y1 [lindex $ys [expr {$b + 1}]]
        set area [expr {$area + ($x1 - $x0) * wide($y1 - $y0)}]
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
      set hx0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set hy0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set hx1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set hy1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      lappend holes [list $area $hx0 $hy0 $hx1 $hy1 $boxes]
    }
  }
  return $holes
}

# Holes of one net's metal on one layer. Shapes inside a larger one are
# dropped, the rest joined where they touch, and every touch that closes
# a loop is a spot whose window is searched.
proc hole_net {rects} {
  set bin $::hole_bin
  set reach $::hole_reach
  set sorted {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend sorted [list [expr {($x1 - $x0) * wide($y1 - $y0)}] $rect]
  }
  set kept {}
  set spots {}
  set count 0
  foreach entry [lsort -integer -decreasing -index 0 $sorted] {
    lassign [lindex $entry 1] x0 y0 x1 y1
    set bx0 [expr {$x0 / $bin}]
    set bx1 [expr {$x1 / $bin}]
    set by0 [expr {$y0 / $bin}]
    set by1 [expr {$y1 / $bin}]
    array unset near
    set inside 0
    for {set bx $bx0} {$bx <= $bx1 && !$inside} {incr bx} {
      for {set by $by0} {$by <= $by1 && !$inside} {incr by} {
        if {![info exists bins($bx,$by)]} {
          continue
        }
        foreach id $bins($bx,$by) {
          if {[info exists near($id)]} {
            continue
          }
          lassign [lindex $kept $id] a0 b0 a1 b1
          if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
            set inside 1
            break
          }
          set near($id) [expr {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1}]
        }
      }
    }
    if {$inside} {
      continue
    }
    set id $count
    incr count
    lappend kept [list $x0 $y0 $x1 $y1]
    set parent($id) $id
    foreach {other touches} [array get near] {
      if {!$touches} {
        continue
      }
      set root [hole_find_root $id]
      set other_root [hole_find_root $other]
      if {$root == $other_root} {
        lassign [lindex $kept $other] a0 b0 a1 b1
        lappend spots [list [expr {max($x0, $a0)}] [expr {max($y0, $b0)}] \
                            [expr {min($x1, $a1)}] [expr {min($y1, $b1)}]]
      } else {
        set parent($root) $other_root
      }
    }
    for {set bx $bx0} {$bx <= $bx1} {incr bx} {
      for {set by $by0} {$by <= $by1} {incr by} {
        lappend bins($bx,$by) $id
      }
    }
  }

  set holes {}
  set windows {}
  foreach spot $spots {
    lassign $spot x0 y0 x1 y1
    set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    if {[info exists done($window)]} {
      continue
    }
    set done($window) 1
    incr ::hole_windows
    lassign $window wx0 wy0 wx1 wy1
    array unset near
    set local {}
    for {set bx [expr {$wx0 / $bin}]} {$bx <= $wx1 / $bin} {incr bx} {
      for {set by [expr {$wy0 / $bin}]} {$by <= $wy1 / $bin} {incr by} {
        if {![info exists bins($bx,$by)]} {
          continue
        }
        foreach id $bins($bx,$by) {
          if {[info exists near($id)]} {
            continue
          }
          set near($id) 1
          lassign [lindex $kept $id] a0 b0 a1 b1
          if {$a0 < $wx1 && $wx0 < $a1 && $b0 < $wy1 && $wy0 < $b1} {
            lappend local [lindex $kept $id]
          }
        }
      }
    }
    foreach hole [hole_window $local $window] {
      set key [lrange $hole 0 4]
      if {![info exists found($key)]} {
        set found($key) 1
        lappend holes $hole
      }
    }
  }
  return $holes
}

# Another owner's metal that overlaps the hole
proc hole_blocker {layer net boxes} {
  foreach name [array names ::hole_shapes $layer,*] {
    set owner [string range $name [string length $layer,] end]
    if {$owner eq $net} {
      continue
    }
    foreach rect $::hole_shapes($name) {
      lassign $rect a0 b0 a1 b1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          return $owner
        }
      }
    }
  }
  return ""
}

# ==================================================================
# Metal of the routing layers
# ==================================================================

foreach {layer rule area} $hole_rules {
  set hole_limit($layer) [expr {round($area * $hole_dbu * $hole_dbu)}]
}

# Routed wires, vias at their origin
set hole_itr   [odb::dbWireShapeItr]
set hole_shape [odb::dbShape]
foreach net [$hole_block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $hole_itr begin $wire
  while {[$hole_itr next $hole_shape]} {
    if {![$hole_shape isVia]} {
      hole_add [[$hole_shape getTechLayer] getName] $name \
        [$hole_shape xMin] [$hole_shape yMin] [$hole_shape xMax] [$hole_shape yMax]
      continue
    }
    set via [$hole_shape getTechVia]
    set via_name [$via getName]
    if {![info exists hole_via($via_name)]} {
      set bbox [$via getBBox]
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set hole_via($via_name) [list [$bbox xMin] [$bbox yMin] $boxes]
    }
    lassign $hole_via($via_name) ox oy boxes
    set dx [expr {[$hole_shape xMin] - $ox}]
    set dy [expr {[$hole_shape yMin] - $oy}]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      hole_add $layer $name [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
    }
  }
}

# Special wires
foreach net [$hole_block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          hole_add [[$via_box getTechLayer] getName] $name \
            [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]
        }
      } else {
        hole_add [[$box getTechLayer] getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Pins of cells and macros, and their obstructions
foreach inst [$hole_block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      hole_add [$layer getName] $owner [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![info exists hole_obstructions($master_name)]} {
    set hole_obstructions($master_name) {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[info exists hole_limit($layer)]} {
        lappend hole_obstructions($master_name) $layer [$box getBox]
      }
    }
  }
  if {[llength $hole_obstructions($master_name)]} {
    set transform [$inst getTransform]
    foreach {layer box} $hole_obstructions($master_name) {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      hole_add $layer - [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
}

# Top-level pins
foreach bterm [$hole_block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net eq "NULL" ? "-" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      hole_add [[$box getTechLayer] getName] $owner [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

set hole_read [clock milliseconds]

# ==================================================================
# Search and fill
# ==================================================================

set hole_lines {}
set hole_unsafe {}
foreach {layer rule area} $hole_rules {
  set hole_found($layer) 0
  set hole_windows 0
  set hole_filled($layer) 0
  set tech_layer [$hole_tech findLayer $layer]
  foreach name [lsort [array names hole_shapes $layer,*]] {
    set owner [string range $name [string length $layer,] end]
    if {$owner eq "-"} {
      continue
    }
    foreach hole [hole_net $hole_shapes($name)] {
      lassign $hole hole_area x0 y0 x1 y1 boxes
      if {$hole_area >= $hole_limit($layer)} {
        continue
      }
      incr hole_found($layer)
      set where [format "%-5s %-5s %8.4f um2 at (%.3f %.3f) (%.3f %.3f) on %s" $layer $rule \
        [expr {double($hole_area) / $hole_dbu / $hole_dbu}] \
        [expr {double($x0) / $hole_dbu}] [expr {double($y0) / $hole_dbu}] \
        [expr {double($x1) / $hole_dbu}] [expr {double($y1) / $hole_dbu}] $owner]
      set blocker [hole_blocker $layer $owner $boxes]
      if {$blocker ne ""} {
        lappend hole_lines "unsafe $where, holds $blocker"
        lappend hole_unsafe "$layer hole of $owner holds $blocker"
        continue
      }
      set net [$hole_block findNet $owner]
      if {![info exists hole_swire($owner)]} {
        set hole_swire($owner) [odb::dbSWire_create $net ROUTED]
      }
      foreach box $boxes {
        odb::dbSBox_create $hole_swire($owner) $tech_layer {*}$box NONE
      }
      incr hole_filled($layer)
      lappend hole_lines "filled $where"
    }
  }
  set hole_searched($layer) $hole_windows
}

# ==================================================================
# Report
# ==================================================================

set hole_report [open $stage_dir/holes.rpt w]
foreach channel [list stdout $hole_report] {
  puts $channel [format "%-6s %-6s %9s %8s %6s %7s" layer rule "area um2" windows found filled]
  foreach {layer rule area} $hole_rules {
    puts $channel [format "%-6s %-6s %9.2f %8d %6d %7d" $layer $rule $area \
      $hole_searched($layer) $hole_found($layer) $hole_filled($layer)]
  }
  foreach line $hole_lines {
    puts $channel $line
  }
}
close $hole_report

set hole_total_found  0
set hole_total_filled 0
foreach {layer rule area} $hole_rules {
  incr hole_total_found  $hole_found($layer)
  incr hole_total_filled $hole_filled($layer)
}
puts [format "hole_fill: %d found, %d filled, %.1f s reading and %.1f s searching" \
  $hole_total_found $hole_total_filled \
  [expr {($hole_read - $hole_start) / 1000.0}] [expr {([clock milliseconds] - $hole_read) / 1000.0}]]
if {[llength $hole_unsafe]} {
  stage_error "[llength $hole_unsafe] holes hold another net's metal: [join $hole_unsafe {; }]"
}
