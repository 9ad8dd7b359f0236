# ------------------------------------------------------------------
# checks.tcl
# Stage checks that stop the flow
# ------------------------------------------------------------------

# Inside the die, on the manufacturing grid, and clear of each other
proc check_macros {block} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      stage_error "macro $name is not placed"
    }
    set box [$inst getBBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $coords x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      stage_error "macro $name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      stage_error "macro $name is off the manufacturing grid"
    }
    foreach {other other_coords} $boxes {
      lassign $other_coords a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        stage_error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $coords
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Every supply pin on a net, and each supply net a connected grid. Before
# legal placement the cells do not touch the rails yet, so only the grid
# itself is checked then.
proc check_supplies {block {placed 1}} {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    stage_error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    set options [expr {$placed ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result] || $result == 0} {
      stage_error "power grid check failed on $net"
    }
  }
  puts "check: supply pins connected, grid connected"
}

# No unconstrained endpoint, no loop and no unclocked register under the
# functional constraints. The spare flops have their clock held low, so
# they are the only registers allowed without a clock.
proc check_timing_setup {} {
  if {![check_setup -verbose -unconstrained_endpoints -loops]} {
    stage_error "constraints leave endpoints unconstrained"
  }
  set clocked [dict create]
  foreach pin [all_registers -clock_pins -clock [all_clocks]] {
    dict set clocked [get_full_name $pin] 1
  }
  set spares 0
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $clocked $name]} {
      continue
    }
    if {[regexp {^spare_g[0-9]+_flop[0-9]+/CLK$} $name]} {
      incr spares
    } else {
      lappend unclocked $name
    }
  }
  if {[llength $unclocked] > 0} {
    stage_error "registers unclocked: [lrange $unclocked 0 9]"
  }
  puts "check: every endpoint constrained, every register clocked but $spares spare flop pins"
}
