# ------------------------------------------------------------------
# judge.tcl
# Figures of a routed database by violation class
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage $::env(JUDGE_STAGE)
set out   $::env(JUDGE_OUT)

read_db $design_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef -corner ss $design_dir/$stage.ss.spef
read_spef -corner ff $design_dir/$stage.ff.spef

# ==================================================================
# Classes
# ==================================================================

# Each figure is a number in which smaller is better, so that the choice
# between two databases compares them one by one
proc violations {kind} {
  with_output_to_variable text {report_check_types -$kind -violators}
  regexp -all {VIOLATED} $text
}

proc worst_excess {kind} {
  with_output_to_variable text {report_check_types -$kind -violators}
  set worst 0.0
  foreach {all slack} [regexp -all -inline {(-[0-9.]+) \(VIOLATED\)} $text] {
    set worst [expr {max($worst, -$slack)}]
  }
  return $worst
}

# clk_core skew over the release's 0.62 ns at either corner, from the
# nominal arrivals of the unscheduled registers as the own clock check
# takes them (the macro pins and clock gates left out)
source [file dirname [info script]]/clock_procs.tcl
set block [ord::get_db_block]
proc skew_at {scene} {
  set times {}
  foreach pin [all_flops] {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text all early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0} {
    stage_error "judge: no clk_core arrival at $scene"
  }
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}
set skew_ss [skew_at ss]
set skew_ff [skew_at ff]
puts [format "judge: clk_core skew %.4f ns at ss, %.4f ns at ff" $skew_ss $skew_ff]

set figures {}
lappend figures skew_excess    [expr {max(0.0, max($skew_ss, $skew_ff) - 0.62)}]
lappend figures setup_func_wns [expr {-min(0.0, [worst_slack -max -corner ss])}]
lappend figures setup_func_tns [expr {-[total_negative_slack -max -corner ss]}]
lappend figures hold_func_wns  [expr {-min(0.0, [worst_slack -min -corner ff])}]
lappend figures hold_func_ss   [expr {-min(0.0, [worst_slack -min -corner ss])}]

# Sign-off reads the limits on every net, the constant ones too
unset_case_analysis [get_ports {scan_en test_mode}]
lappend figures slew_count     [violations max_slew]
lappend figures slew_excess    [worst_excess max_slew]
lappend figures cap_count      [violations max_capacitance]
lappend figures cap_excess     [worst_excess max_capacitance]
set_case_analysis 0 [get_ports {scan_en test_mode}]

read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
lappend figures setup_shift_wns [expr {-min(0.0, [worst_slack -max -corner ss])}]
lappend figures hold_shift_wns  [expr {-min(0.0, [worst_slack -min -corner ff])}]

set channel [open $::env(JUDGE_ANTENNA)]
set text [read $channel]
close $channel
lappend figures antenna_count [regexp -all {VIOLATED} $text]

set channel [open $out w]
foreach {name value} $figures {
  puts $channel [format "%-16s %10.4f" $name $value]
}
close $channel
puts [exec cat $out]
