# ------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and skew group arrivals
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

set mode     $::env(CLOCK_MODE)
set database $::env(CLOCK_DB)
set report   $::env(CLOCK_REPORT)

# ==================================================================
# Limits and skew groups
# ==================================================================

set insertion_limit 3.8
set skew_limit      0.7
set group_tolerance 0.25

# name, clock, offset against the mean unscheduled arrival, members
set groups {
  {S1 clk_core 0.25 {*/clk0 */clk1}}
}

set clocks(func)  {clk_core clk_fe clk_mac}
set clocks(shift) {clk_core}

# ==================================================================
# Database and constraints
# ==================================================================

read_db $database
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl

# A routed layout is extracted with the kit's rules, maximum RC for ss
# and minimum RC for ff, as sign-off times it
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
if {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"} {
  foreach {scene extreme} {ss max ff min} {
    set spef $stage_dir/clock_report_${mode}_$scene.spef
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $spef
    read_spef -corner $scene $spef
  }
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# ==================================================================
# Clock arrivals
# ==================================================================

# Early and late arrival of the rising clock edge at a clock pin, in ns.
# The mean of the two is the arrival without the OCV derate, which the
# skew and the group offsets use. The late one bounds insertion delay.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] "%f:%f" early late] != 2} {
    return {}
  }
  return [list $early $late]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

set lines {}
set misses 0

proc record {format args} {
  global lines
  lappend lines [format $format {*}$args]
}

proc miss {text} {
  global misses
  incr misses
  record "MISS  %s" $text
}

record "mode %s, %s, %s" $mode [file tail $database] $parasitics

foreach scene {ss ff} {
  foreach clock $clocks($mode) {
    set flops {}
    set latest {0.0 none}
    array unset members

    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      # Registers behind a clock mux belong to the clock it selects
      set arrival [clock_arrival $pin $clock $scene]
      if {$arrival eq ""} {
        continue
      }
      lassign $arrival early late
      set name [get_full_name $pin]
      if {$late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
      set nominal [expr {($early + $late) / 2.0}]
      set scheduled 0
      if {[get_property [$pin instance] ref_name] in $srams} {
        foreach group $groups {
          lassign $group group_name group_clock offset patterns
          foreach pattern $patterns {
            if {$group_clock eq $clock && [string match $pattern $name]} {
              lappend members($group_name) $nominal
              set scheduled 1
            }
          }
        }
      }
      if {!$scheduled} {
        lappend flops $nominal
      }
    }

    if {![llength $flops]} {
      miss [format "%s %s: no register reached by a propagated clock" $scene $clock]
      continue
    }

    # Insertion delay, late arrival
    lassign $latest insertion worst_pin
    record "%-3s %-8s insertion  %7.3f ns  limit %.1f  at %s" $scene $clock $insertion $insertion_limit $worst_pin
    if {$insertion > $insertion_limit} {
      miss [format "%s %s insertion delay %.3f ns over %.1f ns" $scene $clock $insertion $insertion_limit]
    }

    # Skew among unscheduled registers
    lassign [summary $flops] earliest latest_flop flop_mean
    set skew [expr {$latest_flop - $earliest}]
    record "%-3s %-8s skew       %7.3f ns  limit %.1f  over %d registers, arrivals %.3f to %.3f, mean %.3f" \
      $scene $clock $skew $skew_limit [llength $flops] $earliest $latest_flop $flop_mean
    if {$skew > $skew_limit} {
      miss [format "%s %s skew %.3f ns over %.1f ns" $scene $clock $skew $skew_limit]
    }

    # Scheduled groups against the unscheduled mean
    foreach group $groups {
      lassign $group group_name group_clock offset patterns
      if {$group_clock ne $clock} {
        continue
      }
      if {![info exists members($group_name)]} {
        miss [format "%s group %s has no members on %s" $scene $group_name $clock]
        continue
      }
      lassign [summary $members($group_name)] first last mean
      set achieved [expr {$mean - $flop_mean}]
      record "%-3s %-8s group %-4s %7.3f ns  written %+.2f, tolerance %.2f, %d pins, range %+.3f to %+.3f" \
        $scene $clock $group_name $achieved $offset $group_tolerance [llength $members($group_name)] \
        [expr {$first - $flop_mean}] [expr {$last - $flop_mean}]
      if {abs($achieved - $offset) > $group_tolerance} {
        miss [format "%s group %s at %+.3f ns, written %+.2f ns" $scene $group_name $achieved $offset]
      }
    }
  }
}

record "%d limits missed" $misses

set out [open $report w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

if {$misses} {
  exit 1
}
