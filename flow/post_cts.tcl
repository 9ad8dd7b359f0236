# ------------------------------------------------------------------
# post_cts.tcl
# Setup and hold repair on the built clock tree
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $design_dir/6_cts.odb

# The port budgets follow the tree only once it is built, so the SDC is
# read again with the flag set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/parasitics.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0}

# and2_0 breaks npc.2 against whatever stands to its right, decap and
# logic alike. and2_1 has the same size and pins, so the cells that
# placement repair sized down are swapped back and and2_0 stays out.
set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    $inst swapMaster $and2_1
    incr swapped
  }
}
puts "swap: $swapped and2_0 cells to and2_1"

# ==================================================================
# Setup at ss, hold at ff
# ==================================================================

set hold_margin 0.10
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Every port that switches gets a buffer of its own. Ports held by case
# analysis (test_mode, scan_en) and the clocks are left out. Their trees
# are designed, and repair_design sees them with the case analysis lifted.
buffer_ports -inputs -outputs

# buffer_ports passes over an input that already drives a repair buffer
# among its loads, and setup repair removed the port buffers of five
# reg_wdata bits, which then reached logic unbuffered (r11). Each input
# gets a buffer of its own here, and every port buffer is held through
# repair.
set block [ord::get_db_block]
set port_buffers {}
set held {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk_|scan_en$|test_mode$)} $name]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend held [[[lindex $loads 0] getInst] getName]
    continue
  }
  set index [llength $port_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] port_buffer_$index]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_buffer_${index}_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  lappend port_buffers port_buffer_$index
  puts "ports: buffer added on $name"
}
global_connect
set_dont_touch [get_cells [concat $port_buffers $held]]
puts "ports: [llength $held] port buffers held, [llength $port_buffers] added"
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.2

# Hold is repaired with scan_en free so that the shift paths into the
# scan inputs get buffers too. Setup stays with scan_en at 0, since a
# free enable times scan_in against clk_fe and clk_mac flops in func.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8
set_case_analysis 0 [get_ports scan_en]

# Shift hold comes last, with the shift constraints read over the
# functional ones. They set test_mode, so the clk_fe and clk_mac flops
# take the clk_core tree through the muxes, and the functional exceptions
# between those clocks no longer match any path. Timing later in this
# session is that of shift.
read_sdc $::env(SDC_SHIFT)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 8

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_supplies [ord::get_db_block]
check_timing_setup
write_stage 7_post_cts
write_verilog $design_dir/7_post_cts.v
report_design_area
