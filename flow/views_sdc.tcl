# ------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode, resolved for the parent
# ------------------------------------------------------------------

set stage $::env(VIEW_STAGE)
set sdc   $::env(VIEW_MODE_SDC)
set out   $::env(VIEW_OUT)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set_thread_count 8

# ==================================================================
# Views and corners
# ==================================================================

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $::env(LIB_DIR)/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $::env(VIEW_DIR)/$sram.lef
}

# The SRAMs have a typical view only. ss and tt read the same copy, and
# ff a renamed one, as the other stages do.
define_corners ss tt ff
read_liberty -corner ss $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner tt $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner ff $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  read_liberty -corner ss $::env(LIB_DIR)/$sram.ss.lib
  read_liberty -corner tt $::env(LIB_DIR)/$sram.ss.lib
  read_liberty -corner ff $::env(LIB_DIR)/$sram.ff.lib
}

# ==================================================================
# Layout, parasitics and the mode
# ==================================================================

# The mode's constraints run their helper here, so the file written holds
# only plain commands, with the port budgets against this layout's clock
# arrival. The parasitics of every corner are read first, as sign-off
# reads them, so that the reference pin is chosen on wired arrivals. A
# trial on a stage before routing has none.
read_db $::env(DESIGN_DIR)/$stage.odb
foreach {corner spef} $::env(VIEW_SPEFS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $out

# ==================================================================
# Parent's copy
# ==================================================================

# The ff corner reads a renamed copy of the typical SRAM view. Its derate
# lines name a library that the parent does not have, so they are dropped,
# and the lines of the original library derate the same cells. The
# driving cells lose their library, so that the parent's timer takes
# each cell from the library of the corner that it times.
set channel [open $out]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $out w]
puts $channel "# Constraints of mode [file rootname [file tail $sdc]] of pampero_sic, resolved from [file tail $sdc] on $stage.odb"
foreach line $lines {
  if {[regexp {^set_timing_derate .*\[get_lib_cells \{[^/]+_ff/sky130_sram_} $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $channel $line
}
close $channel

# ==================================================================
# Reference pins
# ==================================================================

# The delivered reference pin of each clock against the mean arrival of
# the clock's registers at each corner, beside the pin that sign-off took
# at that corner with it alone loaded, where its timing folder is given
if {[info commands ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
set mode [file rootname [file tail $sdc]]
set signoff_pins {}
foreach {corner library} {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} {
  set effective $::env(VIEW_SIGNOFF_TIMING)/$mode/$library/effective.sdc
  if {$::env(VIEW_SIGNOFF_TIMING) ne "" && [file exists $effective]} {
    set channel [open $effective]
    dict set signoff_pins $corner [read $channel]
    close $channel
  }
}

proc reference_pin {text clock} {
  set pattern [string map [list CLOCK $clock] {clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]}]
  set pins [lsort -unique [lmap {whole pin} [regexp -all -inline $pattern $text] {string map {\\ ""} $pin}]]
  if {[llength $pins] > 1} {
    error "$clock has [llength $pins] reference pins: $pins"
  }
  return [lindex $pins 0]
}

set channel [open $::env(VIEW_REFERENCE) w]
puts $channel [format "%-5s %-8s %-6s %8s  %-52s %9s  %-52s %9s" mode clock corner mean_ns "delivered pin" offset_ps "sign-off pin" offset_ps]
foreach clock {clk_core clk_fe clk_mac} {
  set pin [reference_pin [join $lines \n] $clock]
  if {$pin eq ""} {
    continue
  }
  dict for {corner times} [::clock_arrival::sinks $clock] {
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set offsets {}
    dict for {sink time} $times {
      dict set offsets [string map {\\ ""} [get_full_name $sink]] [expr {($time - $mean) * 1e3}]
    }
    if {![dict exists $offsets $pin]} {
      error "$pin is no register clock pin of $clock at $corner"
    }
    set signoff_pin "not read"
    set signoff_offset ""
    if {[dict exists $signoff_pins $corner]} {
      set signoff_pin [reference_pin [dict get $signoff_pins $corner] $clock]
      if {![dict exists $offsets $signoff_pin]} {
        error "sign-off's $signoff_pin is no register clock pin of $clock at $corner"
      }
      set signoff_offset [format %+.1f [dict get $offsets $signoff_pin]]
    }
    puts $channel [format "%-5s %-8s %-6s %8.4f  %-52s %+9.1f  %-52s %9s" $mode $clock $corner $mean $pin \
      [dict get $offsets $pin] $signoff_pin $signoff_offset]
  }
}
close $channel
