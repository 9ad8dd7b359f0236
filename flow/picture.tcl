# ------------------------------------------------------------------
# picture.tcl
# Picture of the placed layout for the documents
# ------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $::env(VIEW_DIR)/*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells of one kind alone, such as the spare groups, over the macros
if {[info exists ::env(PICTURE_KEEP)]} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $::env(PICTURE_KEEP) [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      odb::dbNet_destroy $net
    }
  }
  puts "picture: $removed cells left out"
}

# Cells, macros and channels only: the grid and pins would hide the floorplan
set hidden {
  Nets/Power Nets/Ground Layers/met4 Layers/met5
  {Shape Types/Pins} Misc/Instances/Names
}
set options [list -display_option [list {Misc/Detailed view} true]]
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 640 {*}$options $::env(PICTURE)
