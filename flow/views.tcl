# ------------------------------------------------------------------
# views.tcl
# Timing model of the block at one corner
# ------------------------------------------------------------------

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the parent.
set corner   $::env(VIEW_CORNER)
set stage    $::env(VIEW_STAGE)
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set liberty  $::env(VIEW_OUT)
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set_thread_count 8

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $::env(VIEW_DIR)/$sram.lef
}

# The SRAMs have a typical view only, which serves every corner
read_liberty $kit/lib/sky130_fd_sc_hd__$corner.lib
foreach sram $srams {
  read_liberty $::env(LIB_DIR)/$sram.ss.lib
}

read_db $::env(DESIGN_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# A trial on a stage before routing has no parasitics to read
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

write_timing_model -library_name pampero_sic_$corner -cell_name pampero_sic $liberty

# Estimate note
set channel [open $liberty]
set model [read $channel]
close $channel
set channel [open $liberty w]
puts $channel "/* Arcs through the SRAMs rest on their typical-only Liberty views at every corner, so they are estimates. */"
puts -nonewline $channel $model
close $channel
