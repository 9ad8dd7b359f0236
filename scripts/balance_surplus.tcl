# ------------------------------------------------------------------
# balance_surplus.tcl
# Surplus clock balance cells on a routed block
# ------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/clock_procs.tcl
set_thread_count 4

set database $::env(SURPLUS_DB)
set report   $::env(SURPLUS_REPORT)
set power    $::env(SURPLUS_POWER)

foreach path [list $database $::env(SURPLUS_SPEF_SS) $::env(SURPLUS_SPEF_FF) $power] {
  if {![file exists $path]} {
    stage_error "balance surplus: $path is missing"
  }
}

# ==================================================================
# Limits
# ==================================================================

# A register below a trimmed cell must stay this much after the earliest
# unscheduled register of its mode, at ss and ff. The guard covers the
# load that the sinks of a removed cell put on its input net, which the
# arithmetic below does not time.
set guard     [expr {[info exists ::env(SURPLUS_GUARD)] ? $::env(SURPLUS_GUARD) : 0.02}]
set s1_aim    0.25
set s1_window 0.20

# Smaller delay cells that may stand in, the fastest first
set smaller {
  sky130_fd_sc_hd__clkdlybuf4s50_1 {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1
                                    sky130_fd_sc_hd__clkdlybuf4s25_1}
  sky130_fd_sc_hd__clkdlybuf4s25_1 {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1}
  sky130_fd_sc_hd__clkdlybuf4s15_1 {sky130_fd_sc_hd__clkbuf_2}
}

# ==================================================================
# Database and parasitics
# ==================================================================

read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../flow/parasitics.tcl
read_spef -corner ss $::env(SURPLUS_SPEF_SS)
read_spef -corner ff $::env(SURPLUS_SPEF_FF)

set block [ord::get_db_block]

# ==================================================================
# Procedures
# ==================================================================

# Nominal and late arrival of the rising clk_core edge at ss and ff, in
# that order, or nothing where clk_core does not reach the pin. Nominal
# is the mean of early and late, as the own clock check takes it.
proc edge_times {pin} {
  set times {}
  foreach scene {ss ff} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
    if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text all early late]} {
      return {}
    }
    lappend times [expr {($early + $late) / 2.0}] $late
  }
  return $times
}

# The database escapes the brackets of bus bits and the timer does not,
# so pins are matched by their names without backslashes
proc plain_name {name} {
  string map {\\ {}} $name
}

# Register clock pins of clk_core with their times, split as the own
# clock check splits them: macro pins, and every other register
proc register_times {} {
  global srams
  set flops [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set times [edge_times [get_full_name $pin]]
    if {$times eq ""} {
      continue
    }
    if {[get_property [$pin instance] ref_name] in $srams} {
      dict set macros [plain_name [get_full_name $pin]] $times
    } else {
      dict set flops [plain_name [get_full_name $pin]] $times
    }
  }
  list $flops $macros
}

# Register clock pins below a net, through buffers, delay cells, clock
# gates and the data inputs of the clock muxes
proc pins_below {net registers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [plain_name [pin_name $iterm]]
    if {[dict exists $registers $name]} {
      lappend found $name
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {__(clkbuf|buf|clkdlybuf4s[0-9]+|sdlclkp|mux2)_} $master]
        || ([string match "*mux2*" $master] && [[$iterm getMTerm] getName] ni {A0 A1})} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [concat $found [pins_below [$output getNet] $registers]]
      }
    }
  }
  return $found
}

# Delay from A to X of a cell, nominal and late at ss and ff
proc cell_delay {name} {
  lmap input [edge_times $name/A] output [edge_times $name/X] {
    expr {$output - $input}
  }
}

proc shift_of {shift pin} {
  expr {[dict exists $shift $pin] ? [dict get $shift $pin] : {0 0 0 0}}
}

# S1 achieved, macro mean less flop mean (nominal), at ss and ff
proc group_offsets {flops macros shift} {
  set offsets {}
  foreach corner {0 2} {
    set means {}
    foreach pins [list $macros $flops] {
      set total 0.0
      dict for {pin times} $pins {
        set total [expr {$total + [lindex $times $corner] - [lindex [shift_of $shift $pin] $corner]}]
      }
      lappend means [expr {$total / [dict size $pins]}]
    }
    lappend offsets [expr {[lindex $means 0] - [lindex $means 1]}]
  }
  return $offsets
}

# Latest flop and latest pin (late), earliest flop, skew (nominal) and S1
# at ss and ff, after the given shifts
proc clock_figures {flops macros shift} {
  set figures {}
  foreach corner {0 2} scene {ss ff} {
    set nominal {}
    set latest_flop {0.0 none}
    set latest_pin {0.0 none}
    foreach pins [list $flops $macros] kind {flop macro} {
      dict for {pin times} $pins {
        set moved [shift_of $shift $pin]
        set late [expr {[lindex $times [expr {$corner + 1}]] - [lindex $moved [expr {$corner + 1}]]}]
        if {$kind eq "flop"} {
          lappend nominal [expr {[lindex $times $corner] - [lindex $moved $corner]}]
          if {$late > [lindex $latest_flop 0]} {
            set latest_flop [list $late $pin]
          }
        }
        if {$late > [lindex $latest_pin 0]} {
          set latest_pin [list $late $pin]
        }
      }
    }
    dict set figures $scene latest_flop [lindex $latest_flop 0]
    dict set figures $scene latest_flop_name [lindex $latest_flop 1]
    dict set figures $scene latest_pin [lindex $latest_pin 0]
    dict set figures $scene latest_pin_name [lindex $latest_pin 1]
    dict set figures $scene earliest [tcl::mathfunc::min {*}$nominal]
    dict set figures $scene skew [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
  }
  lassign [group_offsets $flops $macros $shift] s1_ss s1_ff
  dict set figures ss s1 $s1_ss
  dict set figures ff s1 $s1_ff
  return $figures
}

# Room (ns) of the registers below against the earliest of their mode
proc room {below shift corner} {
  global flops earliest guard
  set least 99.0
  foreach pin $below {
    foreach mode {func shift} {
      if {[dict exists $flops($mode) $pin]} {
        set after [expr {[lindex [dict get $flops($mode) $pin] $corner] - [lindex [shift_of $shift $pin] $corner]}]
        set least [expr {min($least, $after - $earliest($mode,$corner) - $guard)}]
      }
    }
  }
  return $least
}

# ==================================================================
# Register arrivals in both modes
# ==================================================================

# Shift is timed as test_mode 1, which puts the clock mux domains on
# clk_core. Its other case settings leave the clock arrivals as they are.
set registers [dict create]
foreach mode {func shift} case {0 1} {
  set_case_analysis $case [get_ports test_mode]
  lassign [register_times] flops($mode) macros($mode)
  if {![dict size $flops($mode)] || ![dict size $macros($mode)]} {
    stage_error "balance surplus: no clk_core arrival at the registers in $mode"
  }
  set registers [dict merge $registers $flops($mode) $macros($mode)]
  foreach corner {0 2} {
    set earliest($mode,$corner) [tcl::mathfunc::min {*}[lmap {pin times} $flops($mode) {lindex $times $corner}]]
  }
}
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Balance cells
# ==================================================================

# Every balance cell but the macro offset cells, with its delay, the
# registers below it, and the room of those registers above the earliest
# of their mode (less the guard) at ss and ff
set cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^((tap_step|clock_step|route_step|test_delay)_[0-9]+|clk_tap_[0-9]+_delay_[0-9]+)$} $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set delay [cell_delay $name]
  if {[llength $delay] != 4} {
    stage_error "balance surplus: no clk_core arrival at $name"
  }
  set below [lsort -unique [pins_below [[$inst findITerm X] getNet] $registers]]
  set flop_count 0
  foreach pin $below {
    if {[dict exists $flops(func) $pin] || [dict exists $flops(shift) $pin]} {
      incr flop_count
    }
  }

  set options [list [list remove $master $delay]]
  if {[dict exists $smaller $master]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [dict get $smaller $master] {
      replace_cell $name $other
      set other_delay [cell_delay $name]
      replace_cell $name $master
      lappend options [list swap $other [lmap old $delay new $other_delay {expr {$old - $new}}]]
    }
    $inst setDoNotTouch $held
  }
  dict set cells $name [list $master $delay $below $flop_count $options]
}
if {![dict size $cells]} {
  stage_error "balance surplus: no balance cells in $database"
}

# ==================================================================
# Plan
# ==================================================================

# Cells are taken latest domain first, each once: removed where the room
# allows, else swapped for the fastest smaller cell that fits. Cells with
# only macro pins below set S1 pin by pin and stay.
foreach mode {func shift} {
  lassign [group_offsets $flops($mode) $macros($mode) {}] offset($mode,0) offset($mode,2)
}
set order {}
dict for {name cell} $cells {
  set below [lindex $cell 2]
  set latest [tcl::mathfunc::max 0.0 {*}[lmap pin $below {lindex [dict get $registers $pin] 0}]]
  lappend order [list $name $latest]
}

set shift [dict create]
set plan [dict create]
foreach entry [lsort -real -decreasing -index 1 $order] {
  set name [lindex $entry 0]
  lassign [dict get $cells $name] master delay below flop_count options
  if {$flop_count == 0} {
    continue
  }
  foreach option $options {
    lassign $option action other saving
    if {[room $below $shift 0] < [lindex $saving 0] || [room $below $shift 2] < [lindex $saving 2]} {
      continue
    }
    set worst 0.0
    foreach mode {func shift} {
      foreach corner {0 2} {
        set moved $offset($mode,$corner)
        foreach pin $below {
          if {[dict exists $flops($mode) $pin]} {
            set moved [expr {$moved + [lindex $saving $corner] / [dict size $flops($mode)]}]
          } elseif {[dict exists $macros($mode) $pin]} {
            set moved [expr {$moved - [lindex $saving $corner] / [dict size $macros($mode)]}]
          }
        }
        set trial($mode,$corner) $moved
        set worst [expr {max($worst, abs($moved - $s1_aim))}]
      }
    }
    if {$worst > $s1_window} {
      continue
    }
    array set offset [array get trial]
    foreach pin $below {
      dict set shift $pin [lmap a [shift_of $shift $pin] b $saving {expr {$a + $b}}]
    }
    dict set plan $name [list $action $other]
    break
  }
}

# ==================================================================
# Power in the sign-off run
# ==================================================================

set channel [open $power]
set header [split [gets $channel] "\t"]
set column [lsearch -exact $header total_w]
if {[lrange $header 0 1] ne {instance cell} || $column < 0} {
  stage_error "balance surplus: unexpected header in $power"
}
set cell_power [dict create]
set master_powers [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[dict exists $cells [lindex $fields 0]]} {
    dict set cell_power [lindex $fields 0] [lindex $fields $column]
    dict lappend master_powers [lindex $fields 1] [lindex $fields $column]
  }
}
close $channel
if {[dict size $cell_power] != [dict size $cells]} {
  stage_error "balance surplus: [expr {[dict size $cells] - [dict size $cell_power]}] balance cells\
    missing from $power"
}

# ==================================================================
# Report
# ==================================================================

set lines {}
proc line {format args} {
  global lines
  lappend lines [format $format {*}$args]
}

proc span {pins corner} {
  global registers
  if {![llength $pins]} {
    return "-"
  }
  set values [lmap pin $pins {lindex [dict get $registers $pin] $corner}]
  format "%.3f-%.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

line "balance cells of %s: %d, guard %.3f ns, S1 kept within %+.2f +- %.2f ns" \
  [file tail $database] [dict size $cells] $guard $s1_aim $s1_window
foreach mode {func shift} {
  line "earliest unscheduled register, %-5s  ss %.3f ns  ff %.3f ns" $mode $earliest($mode,0) $earliest($mode,2)
}
line ""
line "%-20s %-12s %5s %5s %13s %13s %13s %13s  %-6s %-12s %7s" cell master flops pins "ss nominal" \
  "ff nominal" "delay ss/ff" "room ss/ff" action "new master" "uW"

set removed {0 0.0}
set swapped {0 0.0}
set fitting {0 0 0}
foreach {name cell} $cells {
  lassign $cell master delay below flop_count
  set action [expr {$flop_count ? "keep" : "macro"}]
  set new_master ""
  set saved 0.0
  if {[dict exists $plan $name]} {
    lassign [dict get $plan $name] action new_master
    if {$action eq "remove"} {
      set saved [dict get $cell_power $name]
      set removed [list [expr {[lindex $removed 0] + 1}] [expr {[lindex $removed 1] + $saved}]]
      set new_master ""
    } else {
      set values [dict get $master_powers $new_master]
      set saved [expr {[dict get $cell_power $name] - [tcl::mathop::+ {*}$values] / [llength $values]}]
      set swapped [list [expr {[lindex $swapped 0] + 1}] [expr {[lindex $swapped 1] + $saved}]]
    }
  }

  # Room on the registers as they were, against the cell's own delay
  set room_ss [room $below {} 0]
  set room_ff [room $below {} 2]
  if {$flop_count} {
    set fits_ss [expr {$room_ss >= [lindex $delay 0]}]
    set fits_ff [expr {$room_ff >= [lindex $delay 2]}]
    lset fitting 0 [expr {[lindex $fitting 0] + $fits_ss}]
    lset fitting 1 [expr {[lindex $fitting 1] + $fits_ff}]
    lset fitting 2 [expr {[lindex $fitting 2] + ($fits_ss && $fits_ff)}]
  }
  set room_text [expr {$flop_count ? [format "%6.3f/%6.3f" $room_ss $room_ff] : "-"}]
  line "%-20s %-12s %5d %5d %13s %13s %6.3f/%6.3f %13s  %-6s %-12s %7.2f" $name \
    [string range $master 16 end] $flop_count [llength $below] [span $below 0] [span $below 2] \
    [lindex $delay 0] [lindex $delay 2] $room_text $action [string range $new_master 16 end] \
    [expr {$saved * 1e6}]
}

line ""
line "cells ahead of registers whose own delay fits the room: ss %d, ff %d, both %d" {*}$fitting
line "cells removed %d, %.4f mW at tt in the sign-off run" [lindex $removed 0] [expr {[lindex $removed 1] * 1e3}]
line "cells swapped %d, about %.4f mW" [lindex $swapped 0] [expr {[lindex $swapped 1] * 1e3}]

# The balance cells above the latest register, with their room
set latest_flop [dict get [clock_figures $flops(func) $macros(func) {}] ss latest_flop_name]
line ""
line "balance cells above the latest register %s" $latest_flop
foreach {name cell} $cells {
  lassign $cell master delay below
  if {$latest_flop in $below} {
    line "  %-20s %-12s delay %.3f/%.3f ns, room %.3f/%.3f ns over %d registers" $name \
      [string range $master 16 end] [lindex $delay 0] [lindex $delay 2] \
      [room $below {} 0] [room $below {} 2] [llength $below]
  }
}

line ""
line "%-6s %-3s %-12s %9s %9s" mode "" figure before predicted
foreach mode {func shift} {
  set before [clock_figures $flops($mode) $macros($mode) {}]
  set after  [clock_figures $flops($mode) $macros($mode) $shift]
  foreach scene {ss ff} {
    foreach figure {latest_flop latest_pin earliest skew s1} {
      line "%-6s %-3s %-12s %9.3f %9.3f" $mode $scene $figure \
        [dict get $before $scene $figure] [dict get $after $scene $figure]
    }
  }
}

# ==================================================================
# Timer on the trimmed netlist
# ==================================================================

# The plan is applied in memory and timed again. The merged nets keep
# their old parasitics, so the moved sinks sit on them without wire.
set func_before [list [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
dict for {name step} $plan {
  lassign $step action master
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  if {$action eq "swap"} {
    replace_cell $name $master
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

line ""
line "func   setup ss %7.3f -> %7.3f ns   hold ff %7.3f -> %7.3f ns" [lindex $func_before 0] \
  [worst_slack -max -corner ss] [lindex $func_before 1] [worst_slack -min -corner ff]
foreach mode {func shift} case {0 1} {
  set_case_analysis $case [get_ports test_mode]
  lassign [register_times] timed_flops timed_macros
  set timed [clock_figures $timed_flops $timed_macros {}]
  foreach scene {ss ff} {
    line "%-6s %-3s timed: latest flop %6.3f  latest pin %6.3f  skew %6.3f  S1 %+6.3f ns" $mode $scene \
      [dict get $timed $scene latest_flop] [dict get $timed $scene latest_pin] \
      [dict get $timed $scene skew] [dict get $timed $scene s1]
  }
}
set_case_analysis 0 [get_ports test_mode]

read_sdc $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
line "shift  setup ss %7.3f ns   hold ff %7.3f ns (trimmed)" [worst_slack -max -corner ss] [worst_slack -min -corner ff]

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
