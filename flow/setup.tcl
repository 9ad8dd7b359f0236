# ------------------------------------------------------------------
# setup.tcl
# Libraries, corners and wire models for every stage
# ------------------------------------------------------------------

set design      pampero_sic
set kit         $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform    $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir     $::env(LIB_DIR)
set view_dir    $::env(VIEW_DIR)
set design_dir  $::env(DESIGN_DIR)
set stage_dir   $::env(STAGE_DIR)
set srams       {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set_thread_count 8

# ==================================================================
# Physical views
# ==================================================================

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
# Cells from the run-time copy, whose diode has no gate area
read_lef $lib_dir/sky130_fd_sc_hd.lef
foreach sram $srams {
  read_lef $view_dir/$sram.lef
}

# ==================================================================
# Timing corners
# ==================================================================

# The SRAMs have a typical view only, so both corners take a copy of it.
# The copies lack the 0.04 ns pin slew limit that no cell can meet.
define_corners ss ff
read_liberty -corner ss $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach sram $srams {
  read_liberty -corner ss $lib_dir/$sram.ss.lib
  read_liberty -corner ff $lib_dir/$sram.ff.lib
}

# ==================================================================
# Shared procedures
# ==================================================================

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc write_stage {name} {
  global design_dir
  write_db  $design_dir/$name.odb
  write_def $design_dir/$name.def
}

# Rows of one kind from the floorplan's edge map, each a list of its
# fields after the kind
proc edge_map {kind} {
  set channel [open $::env(EDGE_MAP)]
  set rows {}
  foreach line [split [read $channel] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    set fields [lmap field [split $line |] {string trim $field}]
    if {[lindex $fields 0] eq $kind} {
      lappend rows [lrange $fields 1 end]
    }
  }
  close $channel
  if {![llength $rows]} {
    stage_error "the edge map $::env(EDGE_MAP) has no $kind row"
  }
  return $rows
}
