# ------------------------------------------------------------------
# clock_spread.tcl
# Where the clk_core arrivals of a routed block spread at ss: the
# arrivals by bin, each leaf domain against its balance-stage estimate,
# and the earliest and latest registers stage by stage
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_procs.tcl
set_thread_count 4

set database $::env(SPREAD_DB)
set report   $::env(SPREAD_REPORT)
set balance  [expr {[info exists ::env(SPREAD_BALANCE_LOG)] ? $::env(SPREAD_BALANCE_LOG) : ""}]

# Without parasitics the arrivals are the global-route estimates that
# the balance stage takes its decisions on
set spefs [expr {[info exists ::env(SPREAD_SPEF_SS)] ? [list $::env(SPREAD_SPEF_SS) $::env(SPREAD_SPEF_FF)] : {}}]
foreach path [list $database {*}$spefs {*}$balance] {
  if {![file exists $path]} {
    stage_error "clock spread: $path is missing"
  }
}

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../flow/parasitics.tcl
if {[llength $spefs]} {
  read_spef -corner ss [lindex $spefs 0]
  read_spef -corner ff [lindex $spefs 1]
  set basis "extracted"
} else {
  source [file dirname [info script]]/../flow/pre_global_route.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set basis "global-route estimate"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report w]

# Stage that made a clock cell, by the names that each stage gives
proc origin {name master} {
  switch -regexp -- $name {
    {^clk_(root|rib|hub|tap|near|far)_} { return "tree, trunk" }
    {^clk_leaf_}                        { return "tree, leaf" }
    {^clkbuf_}                          { return "tree, leaf builder" }
    {^tap_step_}                        { return "balance, tap mix" }
    {^eco_trunk_step_}                  { return "routed ECO, trunk trim" }
    {^clock_step_}                      { return "balance, domain step" }
    {^macro_delay_}                     { return "balance, S1" }
    {^test_delay_}                      { return "balance, test tap" }
    {^hold}                             { return "hold repair" }
  }
  if {[string match "*sdlclkp*" $master]} {
    return "clock gate"
  }
  return "other"
}

proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double($dbu)}]
  }
  set box [$net getTermBBox]
  expr {([$box dx] + [$box dy]) / double($dbu)}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {A CLK A0 A1} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The clock path into a register pin, from the root, one line a stage:
# cell, master, origin, length of the net it drives, cell and wire delay
proc clock_path {pin_iterm} {
  set lines {}
  set iterm $pin_iterm
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    if {$input eq ""} {
      break
    }
    set load_time [pin_arrival [pin_name $iterm]]
    set out_time  [pin_arrival [pin_name $driver]]
    set in_time   [pin_arrival [pin_name $input]]
    set master    [[$inst getMaster] getName]
    set lines [linsert $lines 0 [format "  %-42s %-32s %-20s %7.1f um  cell %6.3f  wire %6.3f  at %6.3f" \
      [$inst getName] [string map {sky130_fd_sc_hd__ {}} $master] [origin [$inst getName] $master] \
      [net_length [$iterm getNet]] [expr {$out_time - $in_time}] [expr {$load_time - $out_time}] $load_time]]
    set iterm $input
  }
  return $lines
}

# ==================================================================
# Arrivals
# ==================================================================

# Flop and latch clock pins of clk_core, as the balance stage counts them
set times {}
array set iterm_of {}
foreach object [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set pin  [get_full_name $object]
  set cell [get_property [$object instance] ref_name]
  if {[string match "sky130_sram_*" $cell] || [string match "*sdlclkp*" $cell]
      || !([string match "*/CLK" $pin] || [string match "*/GATE_N" $pin])} {
    continue
  }
  set time [pin_arrival $pin]
  if {$time ne ""} {
    lappend times [list $pin $time]
    set iterm_of($pin) [sta::sta_to_db_pin $object]
  }
}
if {[llength $times] == 0} {
  stage_error "clock spread: no clk_core arrival"
}
set times  [lsort -real -index 1 $times]
set lowest [lindex $times 0 1]
set top    [lindex $times end 1]
set mean   [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 1}]] / [llength $times]}]
puts $out "[file tail $database], $basis"
puts $out [format "clk_core at ss, func: %d registers, %.3f to %.3f ns, skew %.3f ns, mean %.3f ns" \
  [llength $times] $lowest $top [expr {$top - $lowest}] $mean]

puts $out "\nArrivals by 50 ps bin"
array set bins {}
foreach entry $times {
  set bin [expr {int(floor([lindex $entry 1] / 0.05))}]
  incr bins($bin)
}
foreach bin [lsort -integer [array names bins]] {
  puts $out [format "  %6.3f to %6.3f ns  %5d" [expr {$bin * 0.05}] [expr {($bin + 1) * 0.05}] $bins($bin)]
}

puts $out "\nRegisters that a tighter spread would move: count of registers within the given distance of each end"
foreach margin {0.02 0.05 0.10} {
  set early 0
  set late 0
  foreach entry $times {
    if {[lindex $entry 1] <= $lowest + $margin} { incr early }
    if {[lindex $entry 1] >= $top - $margin}    { incr late }
  }
  puts $out [format "  within %.2f ns: %4d earliest, %4d latest" $margin $early $late]
}

# ==================================================================
# Leaf domains
# ==================================================================

# Balance-stage estimates of each domain, from the stage log
array set estimate {}
if {$balance ne ""} {
  set file [open $balance]
  foreach line [split [read $file] \n] {
    if {[regexp {clock tree: final\s+(\S+)\s+(\d+) flops, mean\s+(-?[0-9.]+) ns} $line all pin count value]} {
      set estimate([string map {\\ {}} $pin]) $value
    }
  }
  close $file
}

# The designed tap above a domain's clock pin, or the last trunk cell
proc tap_of {iterm} {
  set last "-"
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return $last
    }
    set inst [$driver getInst]
    if {[regexp {^clk_tap_[0-9]+$} [$inst getName]]} {
      return [$inst getName]
    }
    if {[regexp {^clk_(root|rib|hub)_} [$inst getName]]} {
      return [$inst getName]
    }
    set iterm [clock_input $inst]
    if {$iterm eq ""} {
      return $last
    }
  }
}

set rows {}
array set tap_rows {}
foreach {clock_pin pins} [clock_domains] {
  if {[llength $pins] == 0} {
    continue
  }
  set values [lmap pin $pins {
    set time [pin_arrival $pin]
    if {$time eq ""} continue
    set time
  }]
  if {[llength $values] == 0} {
    continue
  }
  set values [lsort -real $values]
  set name   [string map {\\ {}} [pin_name $clock_pin]]
  set domain_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set was [expr {[info exists estimate($name)] ? $estimate($name) : ""}]
  set tap [tap_of $clock_pin]
  lappend rows [list $name [llength $values] [lindex $values 0] [lindex $values end] $domain_mean $was $tap]
  lappend tap_rows($tap) [list [llength $values] [lindex $values 0] [lindex $values end] \
    [string match "*sdlclkp*" [[[$clock_pin getInst] getMaster] getName]]]
}

proc domain_line {row} {
  lassign $row name count low high domain_mean was tap
  if {$was eq ""} {
    set drift "     -"
    set was   "     -"
  } else {
    set drift [format "%+6.3f" [expr {$domain_mean - $was}]]
    set was   [format "%6.3f" $was]
  }
  format "  %-48s %-12s %4d  %6.3f to %6.3f  mean %6.3f  balance estimate %s  drift %s" \
    $name $tap $count $low $high $domain_mean $was $drift
}

set file [open $report.domains w]
foreach row [lsort -real -index 2 $rows] {
  puts $file [domain_line $row]
}
close $file

puts $out "\nLatest domains (leaf buffer or clock gate input), routed arrivals against the balance stage's estimate"
foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 14] {
  puts $out [domain_line $row]
}
puts $out "\nEarliest domains"
foreach row [lrange [lsort -real -index 2 $rows] 0 14] {
  puts $out [domain_line $row]
}
puts $out "\nTaps by their latest register: domains (gated), registers, earliest and latest arrival"
set tap_lines {}
foreach tap [array names tap_rows] {
  set count 0
  set gated 0
  set low 1e9
  set high -1e9
  foreach entry $tap_rows($tap) {
    lassign $entry n lo hi is_gate
    incr count $n
    incr gated $is_gate
    set low  [expr {min($low, $lo)}]
    set high [expr {max($high, $hi)}]
  }
  lappend tap_lines [list $tap [llength $tap_rows($tap)] $gated $count $low $high]
}
foreach line [lrange [lsort -real -decreasing -index 5 $tap_lines] 0 19] {
  puts $out [format "  %-28s %3d domains (%3d gated)  %5d registers  %6.3f to %6.3f" {*}$line]
}
puts $out "  ..."
foreach line [lrange [lsort -real -index 4 $tap_lines] 0 9] {
  puts $out [format "  %-28s %3d domains (%3d gated)  %5d registers  %6.3f to %6.3f" {*}$line]
}

set drifts {}
foreach row $rows {
  if {[lindex $row 5] ne ""} {
    lappend drifts [expr {[lindex $row 4] - [lindex $row 5]}]
  }
}
if {[llength $drifts]} {
  set drifts [lsort -real $drifts]
  puts $out [format "\nDrift from the balance estimate to the routed block over %d domains: %+.3f to %+.3f ns, mean %+.3f ns" \
    [llength $drifts] [lindex $drifts 0] [lindex $drifts end] [expr {[tcl::mathop::+ {*}$drifts] / [llength $drifts]}]]
}

# ==================================================================
# Earliest and latest registers
# ==================================================================

foreach {label entry} [list earliest [lindex $times 0] latest [lindex $times end]] {
  lassign $entry pin time
  puts $out [format "\n%s register %s at %.3f ns" [string totitle $label] $pin $time]
  foreach line [clock_path $iterm_of($pin)] {
    puts $out $line
  }
}
close $out
puts [exec cat $report]
