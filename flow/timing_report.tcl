# ------------------------------------------------------------------
# timing_report.tcl
# Timing, limits and area of a stage on the tree
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set out   $stage_dir/${stage}_$mode

read_db $design_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
source $::env(OUTLINE)

# Extracted parasitics where the stage is routed, else estimates
if {[info exists ::env(REPORT_SPEF_SS)]} {
  read_spef -corner ss $::env(REPORT_SPEF_SS)
  read_spef -corner ff $::env(REPORT_SPEF_FF)
} elseif {$::env(REPORT_ROUTES) eq "global"} {
  set_routing_layers -signal met1-met5 -clock met4-met5
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ==================================================================
# Timing
# ==================================================================

set summary [open $out.summary w]
foreach {corner kind} {ss max ff min} {
  set worst [worst_slack -$kind -corner $corner]
  set total [total_negative_slack -$kind -corner $corner]
  puts $summary [format "%-6s %-3s %-4s worst %8.3f ns  total %10.3f ns" \
    $mode $corner $kind $worst $total]
}

report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $out.setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -sort_by_slack -digits 3 > $out.hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.limits.rpt
source [file dirname [info script]]/path_classes.tcl

# ==================================================================
# Area and utilization
# ==================================================================

# Cells count without taps, fill and decap, over the free area of the plan
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
}
puts $summary [format "%-6s cells %d  cell area %.0f um2  utilization %.4f  (free area %.0f um2)" \
  $mode $cells $cell_area [expr {$cell_area / $free_area}] $free_area]
close $summary
puts [exec cat $out.summary]
if {$mode eq "func"} {
  puts [exec cat $out.classes]
}
