# ------------------------------------------------------------------
# antenna_fix.tcl
# Diodes at the pins that fail the antenna check
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $design_dir/$::env(ANTENNA_IN).odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ==================================================================
# Violating pins
# ==================================================================

# A pin counts when a VIOLATED line follows it in the report
set pins {}
set current ""
set report [open $::env(CHECK_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
    set current [string map {\\ {}} $name]
  } elseif {[string match "*VIOLATED*" $line] && $current ne "" && $current ni $pins} {
    lappend pins $current
  }
}
close $report
puts "antenna: [llength $pins] pins to protect"

# Cells that the route added beside a tie cell break npc.2 as any logic
# cell does, so they move too
set tie_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    lappend tie_edges [list [$box yMin] [$box xMin]] [list [$box yMin] [$box xMax]]
  }
}
set crowded {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER" || [$inst getPlacementStatus] ne "PLACED"
      || [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set box [$inst getBBox]
  if {[list [$box yMin] [$box xMax]] in $tie_edges || [list [$box yMin] [$box xMin]] in $tie_edges} {
    lappend crowded $inst
  }
}
puts "antenna: [llength $crowded] cells beside tie cells"

# ==================================================================
# Diodes
# ==================================================================

# An SRAM input, or a pin whose net a diode did not cure in an earlier
# round, gets a buffer beside it instead of a diode
proc gets_buffer {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return 1
  }
  foreach net_iterm [[$iterm getNet] getITerms] {
    if {[[[$net_iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      return 1
    }
  }
  return 0
}

if {[llength $pins] > 0 || [llength $crowded] > 0} {
  set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # Only the spacer cells within 10 um of each pin make way, so the
  # decap elsewhere stays. A pin that gets a buffer clears 25 um: the
  # buffer is four times wider than a diode, and the channels beside the
  # macros are full of repair buffers and taps. With 10 um, r25's buffer
  # for B2/addr0[7] was legalized 276 um from its pin, and its new wire
  # broke the ratio again.
  set window [expr {round(10.0 * $dbu)}]
  set block_window [expr {round(25.0 * $dbu)}]
  set spacers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend spacers $inst
    }
  }
  set cleared {}
  foreach pin $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    set reach [expr {[gets_buffer $iterm] ? $block_window : $window}]
    foreach inst $spacers {
      lassign [$inst getLocation] inst_x inst_y
      if {abs($inst_x - $x) <= $reach && abs($inst_y - $y) <= $reach && $inst ni $cleared} {
        lappend cleared $inst
      }
    }
  }
  foreach crowded_inst $crowded {
    lassign [$crowded_inst getLocation] x y
    foreach inst $spacers {
      lassign [$inst getLocation] inst_x inst_y
      if {abs($inst_x - $x) <= $window && abs($inst_y - $y) <= $window && $inst ni $cleared} {
        lappend cleared $inst
      }
    }
  }
  foreach inst $cleared {
    odb::dbInst_destroy $inst
  }
  puts "antenna: [llength $cleared] spacer cells cleared"

  global_route -start_incremental
  set touched {}
  set new_diodes {}
  set index 0
  while {[$block findInst antenna_diode_$index] ne "NULL"} {
    incr index
  }
  # An SRAM input carries a gate area of 0.06 um2 in the run-time LEF, so
  # a long wire to it breaks the ratio beyond what any diode can cure (a
  # ratio of 19,600 against 3,300 in r11). A buf_8 beside the pin takes the
  # long wire on a gate twelve times larger and drives the pin over a
  # short one.
  set buffer_master [$db findMaster sky130_fd_sc_hd__buf_8]
  set buffer_index 0
  while {[$block findInst antenna_buffer_$buffer_index] ne "NULL"} {
    incr buffer_index
  }
  # A diode raises the allowed ratio by little: r25's net668 ran 585 um on
  # met4 to one a22o_2 input and still failed with three diodes (ratio
  # 3,803 against 3,478). A pin whose net already carries a diode gets the
  # buffer too.
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {[gets_buffer $iterm]} {
      set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$buffer_index]
      lappend new_diodes antenna_buffer_$buffer_index
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set stub [odb::dbNet_create $block antenna_buffer_${buffer_index}_out]
      $iterm disconnect
      $iterm connect $stub
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $stub
      lappend touched $net $stub
      incr buffer_index
      continue
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$index]
    lappend new_diodes antenna_diode_$index
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend touched $net
    incr index
  }
  global_connect

  # Only the diodes and the crowded cells move: every other cell is locked
  # while they are legalized, then placed again
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_diodes && $inst ni $crowded} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets on cells that legalization moved lose their wires too
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend touched $net
        }
      }
    }
  }
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "antenna: [llength [lsort -unique $touched]] nets routed again"
  global_route -end_incremental

  set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
  detailed_route -output_drc $stage_dir/drc_antenna.rpt -verbose 1 {*}$route_args
  set markers 0
  if {[file exists $stage_dir/drc_antenna.rpt]} {
    set drc [open $stage_dir/drc_antenna.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  puts "check: $markers routing markers"
  if {$markers > 0} {
    stage_error "detailed route after the diodes left $markers markers"
  }

  # Fill cells only: decap placed among wires can break spacing
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  check_placement -verbose
}

write_stage $::env(ANTENNA_OUT)
