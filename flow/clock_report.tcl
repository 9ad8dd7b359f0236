# ------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and macro offset by mode and corner
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_procs.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)
set out   $stage_dir/${stage}_$mode

read_db $design_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
if {[info exists ::env(REPORT_SPEF_SS)]} {
  read_spef -corner ss $::env(REPORT_SPEF_SS)
  read_spef -corner ff $::env(REPORT_SPEF_FF)
} else {
  estimate_parasitics -placement
}

# Mean of early and late arrival of each clock's rising edge at a pin
proc arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  set found {}
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    dict set found $clock [expr {($early + $late) / 2}]
  }
  return $found
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean
}

# ==================================================================
# Arrivals
# ==================================================================

set summary [open $out.clocks w]
foreach corner {ss ff} {
  array unset flops
  array unset macros
  foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match "*sdlclkp*" $cell]} {
      continue
    }
    set kind [expr {[string match "sky130_sram_*" $cell] ? "macros" : "flops"}]
    dict for {clock time} [arrivals [get_full_name $pin] $corner] {
      lappend ${kind}($clock) $time
    }
  }
  foreach clock [lsort [array names flops]] {
    lassign [stats $flops($clock)] count low high mean
    puts $summary [format "%-6s %-3s %-9s flops  %5d  insertion %6.3f to %6.3f ns  skew %6.3f ns  mean %6.3f ns" \
      $mode $corner $clock $count $low $high [expr {$high - $low}] $mean]
    if {[info exists macros($clock)]} {
      lassign [stats $macros($clock)] macro_count macro_low macro_high macro_mean
      puts $summary [format "%-6s %-3s %-9s macros %5d  insertion %6.3f to %6.3f ns  offset %6.3f ns (%6.3f to %6.3f)" \
        $mode $corner $clock $macro_count $macro_low $macro_high [expr {$macro_mean - $mean}] \
        [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }
  }
}

# ==================================================================
# Latest register at ss
# ==================================================================

# The clock path of the latest clk_core register, stage by stage: the
# cell, the length of the net it drives (routed, or half the perimeter of
# its pins before routing), and the delay of the cell and of the wire.
proc clock_arrival {pin corner} {
  set found [arrivals $pin $corner]
  expr {[dict exists $found clk_core] ? [dict get $found clk_core] : ""}
}

proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  set box [$net getTermBBox]
  expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set latest ""
set latest_time -1.0
foreach pin [all_registers -clock_pins -rise_clock clk_core] {
  if {[string match "*sdlclkp*" [get_property [$pin instance] ref_name]]} {
    continue
  }
  set time [clock_arrival [get_full_name $pin] ss]
  if {$time ne "" && $time > $latest_time} {
    set latest [get_full_name $pin]
    set latest_time $time
  }
}
set stages {}
set iterm [[ord::get_db_block] findITerm $latest]
while {1} {
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  set output [get_full_name [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  set input_iterm ""
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
      set input_iterm $other
    }
  }
  if {$input_iterm eq ""} {
    foreach name {A CLK A0 A1} {
      set other [$inst findITerm $name]
      if {$other ne "NULL" && [$other getNet] ne "NULL"} {
        set input_iterm $other
        break
      }
    }
  }
  set load_time [clock_arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ss]
  set out_time [clock_arrival $output ss]
  set in_time [clock_arrival [$inst getName]/[[$input_iterm getMTerm] getName] ss]
  set stages [linsert $stages 0 [format "  %-40s %-28s %7.1f um  cell %6.3f ns  wire %6.3f ns  at %6.3f ns" \
    [$inst getName] [[$inst getMaster] getName] [net_length $net] [expr {$out_time - $in_time}] \
    [expr {$load_time - $out_time}] $load_time]]
  set iterm $input_iterm
}
puts $summary [format "%-6s ss  latest clk_core register %s at %.3f ns" $mode $latest $latest_time]

# Insertion delay with the late derate, flops and macro clock pins. The
# timer's register list for a clock edge leaves the macros out, so every
# clock pin is read and kept where clk_core reaches it.
set late_pin ""
set late_time -1.0
foreach pin [all_registers -clock_pins] {
  if {[string match "*sdlclkp*" [get_property [$pin instance] ref_name]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene ss -digits 4 [get_full_name $pin]]
  if {[regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text all early late] && $late > $late_time} {
    set late_pin [get_full_name $pin]
    set late_time $late
  }
}
puts $summary [format "%-6s ss  insertion with the late derate %.3f ns at %s" $mode $late_time $late_pin]
foreach line $stages {
  puts $summary "$mode $line"
}

# ==================================================================
# Macro gates
# ==================================================================

# Each macro gate is the leaf of its macro pin. Its delay runs from the
# gate's clock input to the macro pin, so it holds the gated net's wire.
set gate_names [lsort [lmap gate [macro_gates] {$gate getName}]]
foreach corner {ss ff} {
  set delays {}
  set slowest {-1.0 none}
  foreach name $gate_names {
    set gate [[ord::get_db_block] findInst $name]
    set pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [pin_name $iterm]
      }
    }
    set input_time [clock_arrival $name/CLK $corner]
    set pin_time [clock_arrival $pin $corner]
    if {$input_time eq "" || $pin_time eq ""} {
      continue
    }
    set delay [expr {$pin_time - $input_time}]
    lappend delays $delay
    if {$delay > [lindex $slowest 0]} {
      set slowest [list $delay $name]
    }
    puts [format "%-6s %-3s macro gate %-60s clock in %6.3f ns  macro pin %6.3f ns  delay %6.3f ns" \
      $mode $corner $name $input_time $pin_time $delay]
  }
  if {[llength $delays]} {
    lassign [stats $delays] count low high mean
    puts $summary [format "%-6s %-3s macro gates %3d  delay %6.3f to %6.3f ns  mean %6.3f ns  slowest %s" \
      $mode $corner $count $low $high $mean [lindex $slowest 1]]
  }
}

# ==================================================================
# Hold buffers
# ==================================================================

# Hold repair names its cells hold*, so their area is counted by name
set block [ord::get_db_block]
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary [format "%-6s hold buffers %.0f um2 of %.0f um2 cell area (%.2f%%)" \
  $mode $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $out.clocks]
