# ------------------------------------------------------------------
# extra_hold_buffers.tcl
# Bad layout: a delay cell before every flop
# ------------------------------------------------------------------
#
# Copies a database with a dlygate4sd3_1 named like a hold buffer in front
# of the D pin of every flop, about 14% of the cell area. The spare flops
# are held from every edit and keep their tie. The hold buffer check must
# fail on the copy (make hold-buffers-fails).

source [file dirname [info script]]/../../../flow/setup.tcl

read_db $::env(HOLD_SOURCE_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

set added 0
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$data getNet] eq "NULL"
      || [$inst isDoNotTouch]} {
    continue
  }
  set net [$data getNet]
  $net setDoNotTouch 0
  set name [format "hold%d" [expr {900000 + $added}]]
  set delay [odb::dbInst_create $block $delay_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $data disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $output
  $data connect $output
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  incr added
}
global_connect
puts "extra_hold_buffers: $added delay cells added"
write_db $::env(HOLD_TARGET_DB)
