# ------------------------------------------------------------------
# moved_cells.tcl
# Bad layout: cells moved, removed and flipped
# ------------------------------------------------------------------
#
# Copies a routed database with one fill cell moved a site to the east,
# one decap cell removed and one tie cell mirrored in place, and writes
# its DEF. [frozen] base_layers must fail on the copy (make eco-fails).

source [file dirname [info script]]/../../../flow/setup.tcl

read_db $::env(ECO_SOURCE_DB)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set fill ""
set decap ""
set tie ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$fill eq "" && [string match "sky130_fd_sc_hd__fill_*" $master]} {
    set fill $inst
  } elseif {$decap eq "" && [string match "sky130_fd_sc_hd__decap_*" $master]} {
    set decap $inst
  } elseif {$tie eq "" && $master eq "sky130_fd_sc_hd__conb_1"} {
    set tie $inst
  }
}

lassign [$fill getLocation] x y
$fill setLocation [expr {$x + $site}] $y
puts "moved_cells: [$fill getName] moved from $x $y to [$fill getLocation]"

puts "moved_cells: [$decap getName] ([[$decap getMaster] getName]) at [$decap getLocation] removed"
odb::dbInst_destroy $decap

set orient [$tie getOrient]
set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
set box [$tie getBBox]
set corner [list [$box xMin] [$box yMin]]
$tie setOrient $flipped
$tie setLocation {*}$corner
puts "moved_cells: [$tie getName] turned from $orient to $flipped at [$tie getLocation]"

write_db $::env(ECO_TARGET).odb
write_def $::env(ECO_TARGET).def
