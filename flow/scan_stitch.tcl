# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by placement, lockups and scan enable tree
# ------------------------------------------------------------------

set chain_count   8
set band_height   25.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set tree_master   sky130_fd_sc_hd__buf_4
set tree_fanout   24

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ==================================================================
# Procedures
# ==================================================================

# Orders {item x y} triples along horizontal bands, turning at each end
proc serpentine {items band} {
  set keyed {}
  foreach entry $items {
    lassign $entry item x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $entry]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Clock domain of a register: the port or test clock mux at the root
proc clock_domain {net} {
  global domain_of_net
  set start $net
  set seen {}
  while {1} {
    set key [$net getName]
    if {[info exists domain_of_net($key)]} {
      set domain $domain_of_net($key)
      break
    }
    lappend seen $key
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set domain "clk_core"
      foreach bterm [$net getBTerms] {
        set domain [$bterm getName]
      }
      break
    }
    set inst [$driver getInst]
    if {[string match "u_fe_clk_mux*" [$inst getName]]} {
      set domain "clk_fe"
      break
    }
    if {[string match "u_mac_clk_mux*" [$inst getName]]} {
      set domain "clk_mac"
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" || ($input eq "" && [$iterm isInputSignal])} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  foreach key $seen {
    set domain_of_net($key) $domain
  }
  return $domain
}

# Buffer tree of at most fanout loads per driver, grouped by place
proc buffer_tree {net sinks master fanout level} {
  global block db dbu band_height
  if {[llength $sinks] <= $fanout} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set ordered [serpentine $sinks [expr {$band_height * $fanout / 4}]]
  set group_count [expr {([llength $ordered] + $fanout - 1) / $fanout}]
  set per_group [expr {([llength $ordered] + $group_count - 1) / $group_count}]
  set drivers {}
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $ordered [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set name [format "%s_tree_%d_%d" [$net getName] $level $group]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $output
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member iterm x y
      $iterm connect $output
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  buffer_tree $net $drivers $master $fanout [expr {$level + 1}]
}

# The port buffer and tie cell left without loads go, with their nets
proc remove_if_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || $other_net eq $net || [$other_net isSpecial]} {
        continue
      }
      if {[$other isOutputSignal]} {
        return
      }
      lappend inputs $other_net
    }
    lappend drivers $inst
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_if_unread $input
  }
}

proc place_near {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ==================================================================
# Scan cells by domain
# ==================================================================

set cells [dict create clk_core {} clk_fe {} clk_mac {}]
set root_net [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  set domain [clock_domain [$clock getNet]]
  lassign [$inst getLocation] x y
  dict lappend cells $domain [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# In shift mode every domain runs on clk_core, through the test clock
# muxes for clk_fe and clk_mac, so the lockups are clocked from there.
dict set root_net clk_core [[$block findBTerm clk_core] getNet]
foreach {domain mux} {clk_fe u_fe_clk_mux* clk_mac u_mac_clk_mux*} {
  foreach inst [$block getInsts] {
    if {[string match $mux [$inst getName]] && [$inst findITerm X] ne "NULL"} {
      dict set root_net $domain [[$inst findITerm X] getNet]
    }
  }
}

# ==================================================================
# Order and cut into chains
# ==================================================================

# A synchronizer's first stage must not end a chain or a domain segment,
# since it would then feed a port or a lockup latch besides its second
# stage, which the crossing check refuses. Names carry escaped brackets.
proc first_stage {inst} {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
}

proc keep_off_end {segment} {
  for {set i [expr {[llength $segment] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $segment $i 0]]} {
      return [linsert [lreplace $segment $i $i] end [lindex $segment $i]]
    }
  }
  return $segment
}

# clk_fe leads and clk_mac trails, so the two lockups sit on the fe to
# core and core to mac crossings, which the functional constraints bound.
# An fe to mac step would be a crossing that no constraint names.
set order {}
foreach domain {clk_fe clk_core clk_mac} {
  set segment [keep_off_end [serpentine [dict get $cells $domain] $band_height]]
  foreach entry $segment {
    lappend order [list [lindex $entry 0] $domain]
  }
  puts [format "scan: %-8s %6d cells" $domain [llength $segment]]
}

set total [llength $order]
set lockups 0
set report [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set members [lrange $order $first $last]

  set members [keep_off_end $members]

  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$input_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input_port connect $net
  }

  set previous_domain ""
  set previous ""
  foreach entry $members {
    lassign $entry inst domain
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] \
                   [format "scan_lockup_%d_%d" $chain $lockups]]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [dict get $root_net $previous_domain]
      set net [output_net $latch Q]
      place_near $latch $previous
      incr lockups
      puts $report "  lockup [$latch getName] $previous_domain -> $domain"
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    set previous $inst
    set previous_domain $domain
  }

  # scan_out is tied low in the RTL; the chain end takes its place
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output_port getNet]
  if {$tie_net ne "NULL"} {
    $output_port disconnect
    remove_if_unread $tie_net
  }
  $output_port connect $net

  puts $report [format "chain %d  %5d cells  %s -> %s" $chain [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts "scan: $total cells in $chain_count chains, $lockups lockup latches"

# ==================================================================
# Scan enable tree
# ==================================================================

set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $iterm disconnect
}
buffer_tree $enable_net $sinks $tree_master $tree_fanout 0
global_connect
puts "scan: scan_en drives [llength $sinks] pins through a buffer tree"
