# ------------------------------------------------------------------
# eco.tcl
# Slew, load and setup repair on the routed block
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_procs.tcl

read_db $design_dir/9_antenna.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/pre_global_route.tcl
read_spef -corner ss $::env(ECO_SPEF_SS)
read_spef -corner ff $::env(ECO_SPEF_FF)
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc report_eco {label} {
  puts [format "eco %-6s setup ss %8.3f ns  total %8.3f ns  hold ff %8.3f ns" $label \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
  report_check_types -max_slew -max_capacitance -violators
}

report_eco before

# ==================================================================
# Clock network held
# ==================================================================

# The tree and the S1 offsets of the macro clock pins stay as built, so
# every clock net and its driver is kept out of the repair.
set clock_cells [hand_placed_cells]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend clock_cells [get_cells [[$iterm getInst] getName]]
    }
  }
}
set_dont_touch $clock_cells
set_dont_touch [get_nets $clock_nets]
puts "eco: [llength $clock_nets] clock nets held"

# ==================================================================
# Layout before the repair
# ==================================================================

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Decap and fill go back where the repair leaves room, after placement
set spacers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend spacers [list [$inst getName] [$master getName] {*}[$inst getLocation] \
      [$master getWidth] [$inst getOrient]]
  }
}
remove_fillers

# ==================================================================
# Trunk trim on extracted arrivals
# ==================================================================

# The balance stages decide on global-route estimates, which put the
# clock roots that the trunk rule widens up to 0.12 ns early: in the
# north floorplan of r58, clk_root_4 drove 0.544 pF extracted against
# 0.450 pF estimated, and the datapath band's second stretch, all of whose
# 714 registers came after every other register, reached them 0.19 ns
# later than the balance had estimated, for a skew of 0.684 ns at ss.
# Here the arrivals are extracted. Ribs, then hubs, then taps: each whose
# earliest register lies further than the aim before the latest register
# takes a delay cell at its input, the largest of the mix that keeps its
# latest register the guard before the latest at ss and within 0.1 ns of
# the latest at ff. A node is left to the level below where the registers
# it launches from lack the step and 0.45 ns of setup at ss, or those it
# captures lack the fast step of hold at ff in either mode; the hold
# repair below restores the margin. Arrivals are read again
# after each level. The aim lies 0.12 ns under the 0.62 ns target: a
# delay cell takes load off its parent net (a clkbuf_2 input for a
# buf_16's), so the untrimmed siblings come earlier, and the new routes
# differ from the estimates; with an aim of 0.56 ns the routed skew came
# to 0.626 ns, the earliest register on an untrimmed sibling hub (r59).
# The steps hold for the sharp input edge of a tap (about 0.25 ns at ss).
# A node on a long net sees a slow one, and its rerouted net arrives later
# too: on a rib fed by a root with a 0.79 ns slew at ss, a clkbuf_2 added
# 0.58 ns, not 0.25, and made the latest register 0.17 ns later (r63).
# Ribs and hubs (0.37 to 0.51 ns) are therefore left to the taps. A tap
# trimmed with 0.24 ns of setup left after its step came out 0.105 ns
# short once the ECO's routes and repairs were in (r70), so the setup
# margin is 0.45 ns.
set trim_aim   0.50
set trim_setup 0.45
set trim_guard 0.05
set trim_slew  0.30
set trim_cells {
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.48 0.20}
  {sky130_fd_sc_hd__clkbuf_2        0.25 0.10}
}

proc edge_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text all early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc input_slew {pin} {
  with_output_to_variable text [list report_slews -corner ss $pin]
  if {![regexp {\^ [0-9.]+:([0-9.]+)} $text all slew]} {
    error "no slew at $pin: $text"
  }
  return $slew
}

proc path_slack {args} {
  with_output_to_variable text [list report_checks {*}$args -format end -digits 4 -group_path_count 1]
  set worst ""
  foreach {all slack} [regexp -all -line -inline {(-?[0-9]+\.[0-9]+)\s*(?:\(MET\)|\(VIOLATED\))?\s*$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq "" ? 1e9 : $worst}
}

# Earliest and latest register below a trunk cell at ss, and latest at ff
proc node_span {inst} {
  set ss {}
  set ff {}
  set pins [flop_pins [all_sinks_below [[$inst findITerm X] getNet]]]
  foreach pin $pins {
    set time [edge_arrival $pin ss]
    if {$time ne ""} {
      lappend ss $time
      lappend ff [edge_arrival $pin ff]
    }
  }
  if {[llength $ss] == 0} {
    return {}
  }
  list $pins [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::max {*}$ff]
}

proc latest_register {} {
  set latest {-1e9 -1e9}
  foreach pin [all_flops] {
    set time [edge_arrival $pin ss]
    if {$time ne ""} {
      set latest [list [expr {max([lindex $latest 0], $time)}] \
        [expr {max([lindex $latest 1], [edge_arrival $pin ff])}]]
    }
  }
  return $latest
}

set trimmed 0
foreach level {{^clk_rib_} {^clk_hub_} {^clk_tap_[0-9]+$}} {
  lassign [latest_register] latest_ss latest_ff
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp $level [$inst getName]]} {
      continue
    }
    set span [node_span $inst]
    if {$span eq ""} {
      continue
    }
    lassign $span pins low high high_ff
    if {$low >= $latest_ss - $trim_aim} {
      continue
    }
    set cells [get_cells [lmap pin $pins {join [lrange [split $pin /] 0 end-1] /}]]
    lappend candidates [list $inst $cells $low $high $high_ff \
      [path_slack -from $cells -path_delay max -corner ss] [path_slack -to $cells -path_delay min -corner ff]]
  }
  read_sdc $::env(SDC_SHIFT)
  set_propagated_clock [all_clocks]
  set checked {}
  foreach candidate $candidates {
    lappend checked [linsert $candidate end [path_slack -to [lindex $candidate 1] -path_delay min -corner ff]]
  }
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  puts [format "eco: trunk trim %s, latest register at ss %.3f ns, at ff %.3f ns, %d nodes before %.3f ns" \
    $level $latest_ss $latest_ff [llength $checked] [expr {$latest_ss - $trim_aim}]]

  foreach candidate $checked {
    lassign $candidate inst cells low high high_ff setup hold hold_shift
    set slew [input_slew [get_pins [$inst getName]/A]]
    set chosen ""
    foreach entry [expr {$slew <= $trim_slew ? $trim_cells : {}}] {
      lassign $entry master step step_ff
      if {$high + $step <= $latest_ss - $trim_guard && $high_ff + $step_ff <= $latest_ff + 0.10
          && $setup >= $step + $trim_setup && min($hold, $hold_shift) >= $step_ff} {
        set chosen $master
        break
      }
    }
    set line [format "eco: trunk trim %-26s %5d registers %6.3f to %6.3f ns  setup from %.3f, hold into %.3f / %.3f ns, slew %.2f ns" \
      [$inst getName] [llength $cells] $low $high $setup $hold $hold_shift $slew]
    if {$chosen eq ""} {
      puts "$line  left"
      continue
    }
    set node_cell [get_cells [$inst getName]]
    set input_net [get_nets [[[$inst findITerm A] getNet] getName]]
    unset_dont_touch $node_cell
    unset_dont_touch $input_net
    delay_pin [$inst findITerm A] $chosen eco_trunk_step
    set_dont_touch $node_cell
    set_dont_touch $input_net
    incr trimmed
    puts "$line  [string map {sky130_fd_sc_hd__ {}} $chosen]"
  }
}
puts "eco: trunk trim, $trimmed delay cells"
set_dont_touch [get_cells -quiet eco_trunk_step_*]

# ==================================================================
# Repair
# ==================================================================

# The margins cover what a new route reads worse than the estimate on the
# long nets across the middle macro row (up to 0.65 ns of slew). Wider
# margins buffered 111 nets, whose new routes detoured through the full
# gaps and came out worse. Setup repair is asked to size only, because
# its buffering trials strip the wires of every net they touch, even when
# taken back. Cells stay where they are, so the clock pins keep their
# wires.

# The scan enable and test mode trees are held constant in both modes,
# so no earlier repair saw their slews, which sign-off checks. Their case
# analysis is lifted while the limits are repaired.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_pin_swap -skip_buffering \
  {*}$::env(ECO_TIMING_ARGS)
report_eco repair

# Hold is repaired where the ECO or the trunk trim took it under 0.08 ns
# at ff, in either mode, so that the 0.05 ns the fast corner keeps holds
# after routing: with the trim, extraction read 0.046 ns where these
# estimates gave 0.065 ns in func and 0.054 ns in shift (r59)
if {[worst_slack -min -corner ff] < 0.08} {
  repair_timing -hold -hold_margin 0.10 -max_buffer_percent 1
}
read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
if {[worst_slack -min -corner ff] < 0.08} {
  repair_timing -hold -hold_margin 0.10 -max_buffer_percent 1
}
puts [format "eco shift  hold ff %8.3f ns" [worst_slack -min -corner ff]]

# ==================================================================
# Placement of the new and resized cells
# ==================================================================

set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $changed_names $name]
      && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
puts "eco: [llength $changed] cells new or resized, [llength $moved] moved"

# ==================================================================
# Spacers back in the rows
# ==================================================================

set taken [dict create]
foreach inst [concat $changed $moved] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach spacer $spacers {
  lassign $spacer name master x y width orient
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: $restored of [llength $spacers] spacer cells restored"
global_connect

# ==================================================================
# Route of the touched nets
# ==================================================================

set touched {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] eq "SIGNAL" && (![dict exists $pins_before $name]
      || [dict get $pins_before $name] != [llength [$net getITerms]])} {
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}$route_args

set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set report [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "check: $markers routing markers"
if {$markers > 0} {
  stage_error "detailed route after the ECO left $markers markers"
}

# ==================================================================
# Fill
# ==================================================================

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

check_supplies $block
write_stage 10_eco
report_design_area
