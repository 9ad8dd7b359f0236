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

# ==================================================================
# Path classes
# ==================================================================

# Worst slack of the classes that the floorplan and the macro offset are
# judged by, in the functional mode: setup at ss, and hold at ff for the
# macro inputs.
proc class_slack {kind corner args} {
  with_output_to_variable text {report_checks -path_delay $kind -corner $corner -format end -digits 3 {*}$args}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    stage_error "no path found for class: $args"
  }
  return $worst
}

if {$mode eq "func"} {
  set residual   [get_cells -hierarchical u_res_store.*u_macro]
  set macros     [get_cells -hierarchical *u_macro]
  set port0      [lmap pin [get_pins -of_objects $residual -filter "direction == input"] {
    if {![string match "*0*" [get_property $pin lib_pin_name]]} continue
    set pin
  }]
  set inputs     [get_pins -of_objects $macros -filter "direction == input"]
  set classes [list \
    "write-back to residual port 0"  max ss [list -from [get_cells {u_res_rmw.wb_*}] -to $port0] \
    "macro inputs, all"              max ss [list -to $inputs] \
    "macro reads to capture flops"   max ss [list -from $macros] \
    "subtract, saturate, forward"    max ss [list -from [get_cells {u_res_store.port1_word*}] \
                                               -to [get_cells {u_res_rmw.wb_data*}]] \
    "detection forward loop"         max ss [list -to [get_cells {u_res_rmw.det_fwd_data*}]] \
    "correlator accumulators"        max ss [list -from [get_cells {u_det_corr.g_lane*.u_lane.acc_*}] \
                                               -to [get_cells {u_det_corr.g_lane*.u_lane.acc_*}]] \
    "smoother accumulator"           max ss [list -from [get_cells {u_chest.acc_*}] \
                                               -to [get_cells {u_chest.acc_*}]] \
    "macro inputs, hold"             min ff [list -to $inputs]]
  set class_file [open $out.classes w]
  foreach {name kind corner arguments} $classes {
    puts $class_file [format "%-6s %-32s %-3s %s %8.3f ns" $mode $name $kind $corner \
      [class_slack $kind $corner {*}$arguments]]
  }
  close $class_file
}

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
