# ------------------------------------------------------------------
# revision_paths.tcl
# Worst setup and hold through the nets of a revision
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef -corner ss $::env(PATHS_SPEF_SS)
read_spef -corner ff $::env(PATHS_SPEF_FF)
set_propagated_clock [all_clocks]

# ==================================================================
# Slack through each net
# ==================================================================

# Setup at ss and hold at ff, as sign-off judges them. A net that no
# constrained path crosses is a failure, since its change was not timed.
proc slack_through {net delay corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(PATHS_REPORT) w]
set missing 0
foreach pattern $::env(PATHS_NETS) {
  foreach net [get_nets $pattern] {
    set name [get_full_name $net]
    set line [format "%-6s %-24s" $::env(PATHS_MODE) $name]
    foreach {delay corner label} {max ss setup min ff hold} {
      set result [slack_through $name $delay $corner]
      if {$result eq ""} {
        append line [format "  %s %s %8s" $label $corner "none"]
        incr missing
      } else {
        append line [format "  %s %s %+8.3f ns at %-40s" $label $corner [lindex $result 0] [lindex $result 1]]
      }
    }
    puts $report $line
    puts $line
  }
}
if {$missing} {
  puts $report "CHECK FAIL $missing net and check pairs with no timed path"
} else {
  puts $report "CHECK PASS"
}
close $report
