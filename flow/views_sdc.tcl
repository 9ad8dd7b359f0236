# ------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode, resolved for the parent
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set stage $::env(VIEW_STAGE)
set sdc   $::env(VIEW_MODE_SDC)
set out   $::env(VIEW_OUT)

# The mode's constraints run their helper here, so the file written holds
# only plain commands, with the port budgets against this layout's clock
# arrival.
read_db $design_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc $out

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
