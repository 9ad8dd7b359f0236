# ------------------------------------------------------------------
# moved_group.tcl
# Bad layout: skew group S1 made late
# ------------------------------------------------------------------
#
# Copies a database with a clkdlybuf4s50_1 in front of every SRAM clock
# pin, or of its clock gate, which moves group S1 about 0.9 ns later at
# ss. The clock report must fail on the copy (make clock-report-fails).
# The flow holds the macro clock nets and gates against repair, so the
# copy releases them first.

source [file dirname [info script]]/../../../flow/setup.tcl
source [file dirname [info script]]/../../../flow/clock_procs.tcl

read_db $::env(CLOCK_SOURCE_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [macro_clock_input [$inst findITerm $pin]]
    set net [$iterm getNet]
    $net setDoNotTouch 0
    [$iterm getInst] setDoNotTouch 0
    set name [format "moved_group_delay_%d" $added]
    set delay [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    incr added
  }
}
global_connect
puts "moved_group: $added delay cells added"
write_db $::env(CLOCK_TARGET_DB)
