# ------------------------------------------------------------------
# clock_procs.tcl
# Clock buffers, sink walks and arrivals for the tree
# ------------------------------------------------------------------

# Places a clock buffer at x, y (um) on the input net and returns its new
# output net
proc clock_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# A chain of buffers through the given points
proc clock_chain {prefix points input} {
  global trunk_master designed_nets
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set net [clock_buffer ${prefix}_$index $trunk_master $x $y $net]
    lappend designed_nets $net
    incr index
  }
  return $net
}

proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Mean of the early and late clk_core arrival at a pin at the slow corner
proc pin_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene ss -digits 4 $pin]
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a net, through the buffers of the tree
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
      set found [concat $found [tree_sinks [[$inst findITerm X] getNet]]]
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}


proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_arrival [pin_name $iterm]]
    }
  }
  return [pin_arrival [[lindex [$net getBTerms] 0] getName]]
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    stage_error "no clock arrival found"
  }
  expr {$total / $count}
}

# Register clock pins among sinks: macros, clock gates and muxes left
# out. The scan lockup latches count, since the skew limit holds for
# them too: a leaf of lockups alone was never trimmed and came 0.13 ns
# before every flop (run r23).
proc flop_pins {pins} {
  global block
  lmap pin $pins {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "*sdlclkp*" [$master getName]]
        || !([string match "*/CLK" $pin] || [string match "*/GATE_N" $pin])} {
      continue
    }
    set pin
  }
}

# In shift the mux output domains must land on the clk_core mean. Each
# test tap buffer moves to the designed net that brings its domain
# closest to the mean without passing it, and delay cells make up the
# rest (about 0.75 ns each at ss).
proc domain_mean {mux} {
  set total 0.0
  set count 0
  foreach pin [tree_sinks [[$mux findITerm X] getNet]] {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    stage_error "no registers found behind [$mux getName]"
  }
  expr {$total / $count}
}

# Input net of the buffer that drives a net
proc tap_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
}

# Nets of the tree below a net, through its buffers
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
      set found [concat $found [tree_nets [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

# Flop clock pins of clk_core, from the timer
proc all_flops {} {
  flop_pins [lmap pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {get_full_name $pin}]
}

# Edits on a globally routed design: the touched nets are routed again
proc begin_edit {} {
  global_route -start_incremental
}

proc end_edit {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Puts a delay cell between a clock pin and its net, under the first free
# name with the prefix
proc delay_pin {iterm master prefix} {
  global block
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  lassign [location $iterm] x y
  set delay_net [clock_buffer ${prefix}_$index $master $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect $delay_net
}

# Leaf buffers and clock gates, each with the flops of its domain
proc clock_domains {} {
  global block
  set domains {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "clk_leaf_*" [$inst getName]]} {
      lappend domains [$inst findITerm A] [flop_pins [tree_sinks [[$inst findITerm X] getNet]]]
    } elseif {[string match "*sdlclkp*" $master]} {
      lappend domains [$inst findITerm CLK] [flop_pins [tree_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  return $domains
}

proc report_domains {label domains} {
  foreach {clock_pin pins} $domains {
    if {[llength $pins] == 0} {
      continue
    }
    puts [format "clock tree: %-8s %-36s %5d flops, mean %6.3f ns" $label [pin_name $clock_pin] \
      [llength $pins] [mean_arrival $pins]]
  }
}

# Delay cells of about step ns ahead of each domain that arrives over
# half a step before the latest domain less the tolerance, which keeps
# the registers' skew under 0.7 ns without raising the insertion delay.
proc trim_domains {domains master step prefix {tolerance 0.35}} {
  set means {}
  foreach {clock_pin pins} $domains {
    if {[llength $pins] > 0} {
      lappend means [mean_arrival $pins]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$means] - $tolerance}]
  begin_edit
  foreach {clock_pin pins} $domains {
    if {[llength $pins] == 0} {
      continue
    }
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap < $step / 2} {
      continue
    }
    for {set index 0} {$index < max(1, int(round($gap / $step)))} {incr index} {
      delay_pin $clock_pin $master $prefix
    }
  }
  end_edit
}

# Clock gates whose gated net has a macro clock pin as its only load
proc macro_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*sdlclkp*" [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Pin that the tree moves or delays for a macro clock pin: the clock
# input of its gate where one drives it alone, else the pin itself
proc macro_clock_input {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 2
      && [string match "*sdlclkp*" [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $iterm
}

# Macro clock pins give back a delay cell, or their leaf buffer, where
# they arrive late against the flop mean, and take delay cells from the
# mix, the longest first, where they arrive early, until each lies within
# the window of its aim. A gated pin stays on its gate, whose clock input
# moves or takes the cells instead. A longer cell is taken only where it
# overshoots by less than the window, the shortest wherever it brings the
# pin nearer its aim, and a cell is given back on the same rule. A delay
# cell left without a load is removed.
proc trim_macros {aim window cells prefix rounds} {
  global block
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [$inst findITerm clk0] [$inst findITerm clk1]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set flop_mean [mean_arrival [all_flops]]
    set changed 0
    begin_edit
    foreach iterm $macro_pins {
      set offset [expr {[pin_arrival [pin_name $iterm]] - $flop_mean}]
      set input [macro_clock_input $iterm]
      if {$offset > $aim + $window} {
        set lower [$input getNet]
        set driver [$lower getFirstOutput]
        set cell [$driver getInst]
        if {![regexp {^(clk_macro|macro_delay|route_macro_delay)_} [$cell getName]]} {
          continue
        }
        set upper [[$cell findITerm A] getNet]
        set delay [expr {[pin_arrival [pin_name $driver]] - [net_arrival $upper]}]
        if {$delay >= 2 * ($offset - $aim)} {
          continue
        }
        $input disconnect
        $input connect $upper
        if {[llength [$lower getITerms]] == 1 && ![string match "clk_macro_*" [$cell getName]]} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $lower
        }
        incr changed
      } elseif {$offset < $aim - $window} {
        set gap [expr {$aim - $offset}]
        foreach entry $cells {
          lassign $entry master step
          set least [expr {$entry eq [lindex $cells end] ? $step / 2 : $step - $window}]
          while {$gap > $least} {
            delay_pin $input $master $prefix
            set gap [expr {$gap - $step}]
            incr changed
          }
        }
      }
    }
    end_edit
    if {!$changed} {
      break
    }
  }
  set flop_mean [mean_arrival [all_flops]]
  foreach iterm $macro_pins {
    set name [pin_name $iterm]
    puts [format "clock tree: macro %-60s offset %7.3f ns" $name [expr {[pin_arrival $name] - $flop_mean}]]
  }
}

# Clock nets of the tree whose buffer lies within reach (um) of a pin
proc tree_nets_near {iterm reach} {
  global block
  lassign [location $iterm] x y
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|buf)_} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    lassign [location $output] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach && [pin_arrival [pin_name $output]] ne ""} {
      lappend found [$output getNet]
    }
  }
  return $found
}

# Buffer that feeds a clock mux from the clk_core tree in shift
proc test_tap {mux} {
  global block
  $block findInst "[lindex [split [$mux getName] .] 0]_tap"
}

# Offset of a clock mux domain from the flop mean in shift
proc test_tap_offset {mux flop_mean} {
  set_case_analysis 1 [get_ports test_mode]
  set offset [expr {[domain_mean $mux] - $flop_mean}]
  set_case_analysis 0 [get_ports test_mode]
  return $offset
}

# Earliest, latest and mean arrival of the flops
proc flop_window {} {
  set arrivals {}
  foreach pin [all_flops] {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Moves the test tap of a clock mux to the clock net on which its domain
# lands latest without passing the flop mean by more than the tolerance,
# among the nets with their driver within reach (um) or at the pin, and
# returns the domain's offset from the mean in shift. A tap whose domain
# already lies within the tolerance stays.
#
# Each net is tried on a new global route of the block. The domain
# predicted from the arrival at the driver missed by up to 0.4 ns, since
# the tap's delay follows the slew where it joins the net: on the 3 mm
# root of the north strip the clk_mac tap took 0.52 ns against 0.33 on
# the south strip rib, and its domain, predicted at the mean, came 0.26 ns
# after it (r27). Incremental routes of a root net touched again came out
# up to 0.13 ns slower.
#
# A net that the tap lengthens moves the flops behind it: the clk_fe tap
# on the root of the first datapath stretch made them 0.16 ns later, and
# those of the first update stretch, which it left, 0.16 ns earlier. A net
# is taken only where the flops stay within 0.02 ns of the earliest and
# latest arrival they had with the tap at home.
proc place_test_tap {mux reach tolerance} {
  global block
  set tap_input [[test_tap $mux] findITerm A]
  set home [$tap_input getNet]
  set offset [test_tap_offset $mux [mean_arrival [all_flops]]]
  if {abs($offset) <= $tolerance} {
    return $offset
  }

  # Nets within 0.5 ns of the mean by prediction
  set base [expr {$offset - [net_arrival $home]}]
  set below [tree_nets [[[test_tap $mux] findITerm X] getNet]]
  set near [tree_nets_near $tap_input $reach]
  foreach root [get_cells clk_root_*] {
    lappend near [[[$block findInst [get_full_name $root]] findITerm X] getNet]
  }
  set tap [test_tap $mux]
  set home_place [$tap getLocation]
  set candidates [list [list $home $home_place]]
  foreach net [lsort -unique $near] {
    if {$net ne $home && $net ni $below && [$net getSigType] eq "CLOCK"
        && abs([net_arrival $net] + $base) <= 0.5} {
      lappend candidates [list $net $home_place]
    }
  }

  # The pin itself, with the tap among the roots, so that the port takes
  # one more input and the tap's own wire runs to the mux. A mux tree of
  # five levels over a spread domain came 0.98 ns after the mean on the
  # earliest root net (r66, north).
  set pin_net [[$block findBTerm clk_core] getNet]
  set root_x 0
  set root_y 0
  set roots [get_cells clk_root_*]
  foreach root $roots {
    lassign [[$block findInst [get_full_name $root]] getLocation] x y
    set root_x [expr {$root_x + $x}]
    set root_y [expr {$root_y + $y}]
  }
  set pin_place [list [expr {round($root_x / [llength $roots])}] [expr {round($root_y / [llength $roots])}]]
  set port_arrival [net_arrival $pin_net]
  if {$port_arrival eq ""} {
    set port_arrival 0.0
  }
  if {$home ne $pin_net && abs($port_arrival + $base) <= 0.5} {
    lappend candidates [list $pin_net $pin_place]
  }

  # Trials, the first at home
  set trials {}
  foreach candidate $candidates {
    lassign $candidate net place
    $tap setLocation {*}$place
    $tap_input disconnect
    $tap_input connect $net
    global_route -allow_congestion
    estimate_parasitics -global_routing
    lassign [flop_window] earliest latest flop_mean
    set trial_offset [test_tap_offset $mux $flop_mean]
    lappend trials [list $candidate $trial_offset $earliest $latest]
    puts [format "clock tree: %-24s trial on %-28s domain %7.3f ns, flops %.3f to %.3f ns" \
      [$mux getName] [$net getName] $trial_offset $earliest $latest]
  }

  # Latest within the tolerance, else the earliest, of the nets that keep
  # the flops in their window
  lassign [lindex $trials 0] best offset home_earliest home_latest
  set kept [lmap trial $trials {
    lassign $trial net trial_offset earliest latest
    if {$earliest < $home_earliest - 0.02 || $latest > $home_latest + 0.02} {
      continue
    }
    set trial
  }]
  set ordered [lsort -real -index 1 $kept]
  lassign [lindex $ordered 0] best offset
  foreach trial $ordered {
    if {[lindex $trial 1] <= $tolerance} {
      lassign $trial best offset
    }
  }
  lassign $best net place
  $tap setLocation {*}$place
  $tap_input disconnect
  $tap_input connect $net
  global_route -allow_congestion
  estimate_parasitics -global_routing
  puts [format "clock tree: %-24s test tap on %s, %d of %d nets kept the flops, domain %7.3f ns from the mean in shift" \
    [$mux getName] [$net getName] [llength $kept] [llength $trials] $offset]
  return $offset
}

# Clock cells placed by the flow rather than the tree builder, which later
# repairs must keep as they are
proc hand_placed_cells {} {
  set cells [get_cells -quiet {clk_root_* clk_rib_* clk_hub_* clk_level_* clk_tap_* clk_leaf_* clk_macro_* tap_step_* \
    clock_step_* route_step_* macro_delay_* route_macro_delay_* test_delay_* \
    u_fe_clk_mux_* u_mac_clk_mux_* port_buffer_*}]
  foreach gate [macro_gates] {
    lappend cells [get_cells [$gate getName]]
  }
  return $cells
}

# One delay cell more or less ahead of each clock mux, where its domain
# lies over half a step from the flop mean in shift
proc trim_test_taps {master step prefix} {
  global block
  begin_edit
  set_case_analysis 1 [get_ports test_mode]
  set flop_mean [mean_arrival [all_flops]]
  foreach name {u_fe_clk_mux.u_cell u_mac_clk_mux.u_cell} {
    set mux [$block findInst $name]
    set iterm [$mux findITerm A1]
    set gap [expr {$flop_mean - [domain_mean $mux]}]
    if {$gap > $step / 2} {
      delay_pin $iterm $master $prefix
    } elseif {$gap < -$step / 2} {
      set driver [[$iterm getNet] getFirstOutput]
      set cell [$driver getInst]
      if {[regexp {^(test_delay|route_step)_} [$cell getName]]} {
        set input [[$cell findITerm A] getNet]
        set output [$driver getNet]
        $iterm disconnect
        $iterm connect $input
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
    }
    puts [format "clock tree: %-24s domain %7.3f ns from the mean in shift" $name [expr {-$gap}]]
  }
  set_case_analysis 0 [get_ports test_mode]
  end_edit
}

# Register clock pins below a net, through buffers and clock gates
proc all_sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+)_} $master]} {
      set found [concat $found [all_sinks_below [[$inst findITerm X] getNet]]]
    } elseif {[string match "*sdlclkp*" $master]} {
      set found [concat $found [all_sinks_below [[$inst findITerm GCLK] getNet]]]
    } else {
      lappend found [pin_name $iterm]
    }
  }
  return $found
}

# Taps, each with the flops below it
proc tap_domains {} {
  global block
  set domains {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_tap_[0-9]+$} [$inst getName]]} {
      lappend domains [$inst findITerm A] [flop_pins [all_sinks_below [[$inst findITerm X] getNet]]]
    }
  }
  return $domains
}

# Delay cells from the given mix ahead of each domain whose mean lies
# further than tolerance before the latest domain's
proc trim_mix {domains cells tolerance prefix} {
  set means {}
  foreach {clock_pin pins} $domains {
    if {[llength $pins] > 0} {
      lappend means [mean_arrival $pins]
    }
  }
  set target [expr {[tcl::mathfunc::max {*}$means] - $tolerance}]
  set added 0
  begin_edit
  foreach {clock_pin pins} $domains {
    if {[llength $pins] == 0} {
      continue
    }
    set gap [expr {$target - [mean_arrival $pins]}]
    foreach entry $cells {
      lassign $entry master step
      while {$gap >= $step - 0.1} {
        delay_pin $clock_pin $master $prefix
        set gap [expr {$gap - $step}]
        incr added
      }
    }
  }
  end_edit
  puts [format "clock tree: %d delay cells ahead of domains before %.3f ns" $added $target]
}
