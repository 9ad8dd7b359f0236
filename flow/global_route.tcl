# ------------------------------------------------------------------
# global_route.tcl
# Global route, timing repair on routes and antenna diodes
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_procs.tcl

read_db $design_dir/7_post_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ==================================================================
# Global route
# ==================================================================

source [file dirname [info script]]/pre_global_route.tcl
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ==================================================================
# Clock trim on routes
# ==================================================================

# Repair and the routes of the new cells move the domains of the tree by
# up to 0.3 ns after the balance. Early domains and test taps get delay
# cells again, and the macro pins return to their offset, on these
# routes, which came within 0.1 ns of extraction.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
unset_dont_touch [hand_placed_cells]
set domains [clock_domains]
report_domains before $domains
trim_domains $domains sky130_fd_sc_hd__clkbuf_2 0.25 route_step 0.35
report_domains after $domains
trim_test_taps sky130_fd_sc_hd__clkbuf_4 0.30 route_step
trim_macros 0.22 0.08 {{sky130_fd_sc_hd__clkbuf_2 0.25}} route_macro_delay 2
set_dont_touch [hand_placed_cells]

# ==================================================================
# Antennas
# ==================================================================

# The SRAM inputs carry an antenna gate area only in the run-time LEF
# copies, so their nets are repaired here like any other. The repair puts
# repeaters on some long nets, so it comes ahead of the timing repair,
# which then sizes them: after it, in r09, a buf_2 left on 1.5 mm cost
# 1.4 ns of setup.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# ==================================================================
# Timing repair on routes
# ==================================================================

set hold_margin 0.10
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The margins cover what extraction read worse than the global-route
# estimate on the long nets to the SRAM inputs: 0.3 ns of setup, and
# slews that went past the limit on 2 mm wires.
global_route -start_incremental

# scan_en and test_mode are constant in both modes, so their trees are
# timed for slew and load only with the case analysis lifted
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.3
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
set_case_analysis 0 [get_ports scan_en]

# Shift hold comes last, with the shift constraints read over the
# functional ones. They set test_mode, so the clk_fe and clk_mac flops
# take the clk_core tree through the muxes, and the functional exceptions
# between those clocks no longer match any path. Timing later in this
# session is that of shift.
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ==================================================================
# Decap and fill
# ==================================================================

# Decap and fill go in before detailed routing, since cells placed among
# the wires later can break spacing. Single and double sites take fill.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# A decap beside a tie cell breaks npc.2 as the logic cells do, so those
# decaps give way to plain fill
set tie_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    lappend tie_edges [list [$box yMin] [$box xMin]] [list [$box yMin] [$box xMax]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match "sky130_fd_sc_hd__decap_*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[list [$box yMin] [$box xMax]] in $tie_edges || [list [$box yMin] [$box xMin]] in $tie_edges} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
puts "fill: $removed decap cells beside tie cells replaced by fill"
global_connect
check_placement -verbose

check_supplies [ord::get_db_block]
check_timing_setup
write_stage 8_groute
report_design_area
