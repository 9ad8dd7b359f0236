# ------------------------------------------------------------------
# report.tcl
# Timing, area and utilization of a placed stage
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set sdc   $::env(REPORT_SDC)
set out   $stage_dir/${stage}_$mode

read_db $design_dir/$stage.odb
read_sdc $sdc
source $platform/setRC.tcl
source $::env(OUTLINE)
estimate_parasitics -placement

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

# Utilization is counted as the plan defines it: netlist cells (taps left
# out) over the core less the macros and their channels.
set block [ord::get_db_block]
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match "*tapvpwrvgnd*" [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "%-6s cells %d  cell area %.0f um2  tap area %.0f um2" \
  $mode $cells $cell_area $tap_area]
puts $summary [format "%-6s utilization %.4f  with taps %.4f  (free area %.0f um2)" \
  $mode [expr {$cell_area / $free_area}] [expr {($cell_area + $tap_area) / $free_area}] $free_area]
close $summary

# ==================================================================
# Routing estimate
# ==================================================================

if {$mode eq "func"} {
  set_routing_layers -signal met1-met5 -clock met4-met5
  set routable [check_routability -report_file $out.congestion.rpt]
  set summary [open $out.summary a]
  puts $summary [format "%-6s global routing estimate: %s" $mode [expr {$routable ? "routable" : "overflow"}]]
  close $summary
}

report_design_area
puts [exec cat $out.summary]
if {$mode eq "func"} {
  puts [exec cat $out.classes]
}
