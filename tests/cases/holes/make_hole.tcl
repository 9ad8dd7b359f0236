# ------------------------------------------------------------------
# make_hole.tcl
# Bad layout: small metal holes on routed nets
# ------------------------------------------------------------------
#
# Copies a routed database with a 0.3 um square hole, 0.09 um2, on four
# nets: a signal net on met4 and met2, in its routed wire, and VDD on met4
# and met3, in special wire. Each hole is closed by three bars of the
# net's metal against one of its wires, away from other metal. With
# HOLE_ISLAND=1 the met4 hole of the signal net also holds a square of
# VSS, which the fill must refuse (make holes-fails).

source [file dirname [info script]]/../../../flow/setup.tcl
set_thread_count 4

read_db $::env(HOLE_SOURCE_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set side  300
set clear 600

# ==================================================================
# Metal of each layer
# ==================================================================

proc add_metal {layer net x0 y0 x1 y1} {
  if {$layer ni {met2 met3 met4}} {
    return
  }
  lappend ::metal($layer,$net) [list $x0 $y0 $x1 $y1]
  for {set bx [expr {$x0 / 10000}]} {$bx <= $x1 / 10000} {incr bx} {
    for {set by [expr {$y0 / 10000}]} {$by <= $y1 / 10000} {incr by} {
      lappend ::bins($layer,$bx,$by) [list $net $x0 $y0 $x1 $y1]
    }
  }
}

set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set bbox [[$shape getTechVia] getBBox]
        set dx [expr {[$shape xMin] - [$bbox xMin]}]
        set dy [expr {[$shape yMin] - [$bbox yMin]}]
        foreach box [[$shape getTechVia] getBoxes] {
          add_metal [[$box getTechLayer] getName] $name [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
        }
      } else {
        add_metal [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
      foreach part $boxes {
        add_metal [[$part getTechLayer] getName] $name [$part xMin] [$part yMin] [$part xMax] [$part yMax]
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      add_metal [$layer getName] $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    foreach layer {met2 met3 met4} {
      add_metal $layer - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# ==================================================================
# Holes
# ==================================================================

# Bars of a hole beside the wire, hole and bars in the order bottom, top,
# far side, and the whole ring with its clearance
proc ring {wire vertical width} {
  global side clear
  lassign $wire x0 y0 x1 y1
  if {$vertical} {
    set middle [expr {($y0 + $y1) / 2 / 5 * 5}]
    set h0 [expr {$middle - $side / 2}]
    set h1 [expr {$h0 + $side}]
    set bars [list \
      [list $x0 [expr {$h0 - $width}] [expr {$x1 + $side + $width}] $h0] \
      [list $x0 $h1 [expr {$x1 + $side + $width}] [expr {$h1 + $width}]] \
      [list [expr {$x1 + $side}] $h0 [expr {$x1 + $side + $width}] $h1]]
    set hole [list $x1 $h0 [expr {$x1 + $side}] $h1]
    set area [list [expr {$x0 - $clear}] [expr {$h0 - $width - $clear}] \
      [expr {$x1 + $side + $width + $clear}] [expr {$h1 + $width + $clear}]]
  } else {
    set middle [expr {($x0 + $x1) / 2 / 5 * 5}]
    set h0 [expr {$middle - $side / 2}]
    set h1 [expr {$h0 + $side}]
    set bars [list \
      [list [expr {$h0 - $width}] $y0 $h0 [expr {$y1 + $side + $width}]] \
      [list $h1 $y0 [expr {$h1 + $width}] [expr {$y1 + $side + $width}]] \
      [list $h0 [expr {$y1 + $side}] $h1 [expr {$y1 + $side + $width}]]]
    set hole [list $h0 $y1 $h1 [expr {$y1 + $side}]]
    set area [list [expr {$h0 - $width - $clear}] [expr {$y0 - $clear}] \
      [expr {$h1 + $width + $clear}] [expr {$y1 + $side + $width + $clear}]]
  }
  return [list $bars $hole $area]
}

# A straight piece of the net's wire whose ring and clearance hold no
# other net's metal, and whose hole holds none of its own
proc find_spot {layer net vertical width} {
  if {![info exists ::metal($layer,$net)]} {
    return {}
  }
  set shortest [expr {$::side + 2 * $width + 200}]
  foreach piece $::metal($layer,$net) {
    lassign $piece p0 q0 p1 q1
    set length [expr {$vertical ? $q1 - $q0 : $p1 - $p0}]
    set across [expr {$vertical ? $p1 - $p0 : $q1 - $q0}]
    if {$length < $shortest || $across < $width} {
      continue
    }
    lassign [ring $piece $vertical $width] bars hole area
    lassign $area a0 b0 a1 b1
    lassign $hole h0 k0 h1 k1
    set free 1
    for {set bx [expr {$a0 / 10000}]} {$bx <= $a1 / 10000 && $free} {incr bx} {
      for {set by [expr {$b0 / 10000}]} {$by <= $b1 / 10000 && $free} {incr by} {
        if {![info exists ::bins($layer,$bx,$by)]} {
          continue
        }
        foreach entry $::bins($layer,$bx,$by) {
          lassign $entry owner x0 y0 x1 y1
          if {$owner ne $net} {
            set free [expr {$x0 >= $a1 || $a0 >= $x1 || $y0 >= $b1 || $b0 >= $y1}]
          } else {
            set free [expr {$x0 >= $h1 || $h0 >= $x1 || $y0 >= $k1 || $k0 >= $y1}]
          }
          if {!$free} {
            break
          }
        }
      }
    }
    if {$free} {
      return [list $bars $hole]
    }
  }
  return {}
}

proc report_hole {layer net hole} {
  lassign $hole x0 y0 x1 y1
  puts [format "make_hole: %s hole on %s at (%.3f %.3f) (%.3f %.3f), %.4f um2" $layer $net \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
    [expr {($x1 - $x0) * ($y1 - $y0) / 1e6}]]
}

# Signal net: the bars are one more path of its routed wire
set added 0
set signal_hole {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set spots {}
  foreach layer {met4 met2} {
    set width [[$tech findLayer $layer] getWidth]
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    set spot [find_spot $layer [$net getName] $vertical $width]
    if {$spot eq ""} {
      break
    }
    lappend spots $layer $spot
  }
  if {[llength $spots] < 4} {
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach {layer spot} $spots {
    lassign $spot bars hole
    foreach bar $bars {
      lassign $bar x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set half [expr {$width / 2}]
      $encoder newPath [$tech findLayer $layer] ROUTED
      if {$x1 - $x0 > $y1 - $y0} {
        $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
        $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
      } else {
        $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
        $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
      }
    }
    report_hole $layer [$net getName] $hole
    incr added
    if {$layer eq "met4"} {
      set signal_hole $hole
    }
  }
  $encoder end
  break
}

# Supply net: the bars are special wire
set supply [$block findNet VDD]
set swire [odb::dbSWire_create $supply ROUTED]
foreach layer {met4 met3} {
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  set spot [find_spot $layer VDD $vertical 300]
  if {$spot eq ""} {
    continue
  }
  lassign $spot bars hole
  foreach bar $bars {
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$bar NONE
  }
  report_hole $layer VDD $hole
  incr added
}

# Island of VSS in the signal hole
if {[info exists ::env(HOLE_ISLAND)] && $::env(HOLE_ISLAND) && [llength $signal_hole]} {
  lassign $signal_hole x0 y0 x1 y1
  set island [odb::dbSWire_create [$block findNet VSS] ROUTED]
  odb::dbSBox_create $island [$tech findLayer met4] [expr {$x0 + 100}] [expr {$y0 + 100}] \
    [expr {$x1 - 100}] [expr {$y1 - 100}] NONE
  puts "make_hole: VSS island in the met4 hole"
}

puts "make_hole: $added holes added"
if {$added < 4} {
  stage_error "only $added of 4 holes could be placed"
}
write_db $::env(HOLE_TARGET_DB)
