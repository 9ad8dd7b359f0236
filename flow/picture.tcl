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

# Close view: the wires of the listed nets alone, and the cells on them
if {[info exists ::env(PICTURE_NETS)]} {
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    set keep 0
    foreach pattern $::env(PICTURE_NETS) {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      odb::dbNet_destroy $net
    }
  }
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set joined 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set joined 1
      }
    }
    if {!$joined && ![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "picture: $kept nets and the cells on them shown, $removed cells left out"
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
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -width 640 {*}$options $::env(PICTURE)
