# ------------------------------------------------------------------
# clock_balance.tcl
# Gate taps, macro offset S1 and clock mux test taps
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_procs.tcl

read_db $design_dir/6_tree.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Placement estimates missed the routed trunk by up to 0.4 ns, because
# the wires detour round the macros. Every decision below is taken on
# global routes, which came within about 0.15 ns of extraction.
source [file dirname [info script]]/pre_global_route.tcl
global_route -allow_congestion
estimate_parasitics -global_routing

set mux_pins {}
foreach name {u_fe_clk_mux.u_cell u_mac_clk_mux.u_cell} {
  lappend mux_pins [[$block findInst $name] findITerm A1]
}

# ==================================================================
# Branch balance
# ==================================================================

# Each tap heads a domain of flops, and those that arrive over 0.2 ns
# before the latest get delay cells at their input, correcting the
# placement estimate of the tree stage. Then each leaf buffer and clock
# gate heads a domain. Domains far ahead of the latest get delay cells,
# with a second pass to correct the count. Late domains stay where they
# are: moved up the tree they loaded the distribution nets and came out
# later still.
set tap_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_1 0.97}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.63}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.48}
  {sky130_fd_sc_hd__clkbuf_2        0.25}
}
set taps [tap_domains]
report_domains tap $taps
trim_mix $taps $tap_cells 0.20 tap_step
report_domains tap $taps

set step_master sky130_fd_sc_hd__clkbuf_2
set step        0.25

set domains [clock_domains]
report_domains before $domains
puts [format "clock tree: flop mean at ss %.3f ns" [mean_arrival [all_flops]]]

# Domains more than 0.35 ns before the latest get a step. At 0.25 ns the
# domains near the mean took a step each on the outline of release 1.2,
# 416 cells in all, and the clock network drew 18.6 mW against 17.5 in
# release 1.1, for a skew of 0.43 ns against a limit of 0.7 (run r24).
trim_domains $domains $step_master $step clock_step 0.35
trim_domains $domains $step_master $step clock_step 0.35
report_domains after $domains

# ==================================================================
# Leaves of the mux trees
# ==================================================================

# The leaves of each mux tree arrive apart by their loads and branches,
# and no later stage trims them in func: leaves of one to three registers
# came 0.5 ns ahead of the rest of the clk_fe domain (r67), and at 0.2 ns
# the routed clk_fe domain spread 0.35 ns, its earliest registers the
# earliest of all in shift (r70). With test_mode set both domains hang on
# clk_core, whose arrivals the trim reads.
set_case_analysis 1 [get_ports test_mode]
foreach prefix {u_fe_clk_mux u_mac_clk_mux} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}_leaf_*" [$inst getName]]} {
      lappend leaves [$inst findITerm A] [flop_pins [tree_sinks [[$inst findITerm X] getNet]]]
    }
  }
  trim_mix $leaves $tap_cells 0.10 ${prefix}_step
}
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Test taps
# ==================================================================

# In shift the mux output domains must land on the clk_core mean. Each
# test tap takes the clock net, with its driver within 0.3 mm or at the
# pin, on which its domain lands latest without passing the mean by more
# than 0.1 ns, tried on the routes, and delay cells make up the rest, with
# one pass to correct the count. Without the root nets the clk_mac domain
# had no net early enough and came 0.5 ns after the mean (run r18).
set test_reach     300.0
set test_tolerance 0.10
foreach iterm $mux_pins {
  set mux [$iterm getInst]
  set offset [place_test_tap $mux $test_reach $test_tolerance]
  set cells [expr {max(0, int(round(-$offset / $step)))}]
  begin_edit
  for {set index 0} {$index < $cells} {incr index} {
    delay_pin $iterm $step_master test_delay
  }
  end_edit
  puts [format "clock tree: %-24s test tap on %s with %d delay cells" [$mux getName] \
    [[[[test_tap $mux] findITerm A] getNet] getName] $cells]
}

trim_test_taps $step_master $step test_delay

# ==================================================================
# Macro offset S1
# ==================================================================

# Each macro clock pin aims within 0.08 ns of +0.18 ns at ss, 0.07 ns
# earlier than the written +0.25 ns, because extraction put the macro
# pins about 0.07 ns later against the flops than the global-route
# estimate (runs r14, r21). The gated pins start on the hubs, a tap
# stage early, so they take their delay from the same mix as the taps.
trim_macros 0.18 0.08 $tap_cells macro_delay 3

# ==================================================================
# Result
# ==================================================================

set flop_mean [mean_arrival [all_flops]]
report_domains final $domains
set_case_analysis 1 [get_ports test_mode]
foreach iterm $mux_pins {
  set mux [$iterm getInst]
  puts [format "clock tree: %-24s domain %7.3f ns from the mean in shift" [$mux getName] [expr {[domain_mean $mux] - $flop_mean}]]
}
set_case_analysis 0 [get_ports test_mode]

# Later repairs keep the hand-placed clock cells as they are
set_dont_touch [hand_placed_cells]

global_connect
check_placement -verbose
check_timing_setup
write_stage 6_cts
write_verilog $design_dir/6_cts.v
