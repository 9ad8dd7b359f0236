# ------------------------------------------------------------------
# clock_tree.tcl
# Designed clk_core tree of five stages
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_procs.tcl
source $::env(OUTLINE)

read_db $design_dir/5_dplace.odb
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ==================================================================
# Stage plan
# ==================================================================

# The stages use buf_16 and buf_8, which at ss are about 0.06 ns faster
# than clkbuf_16 and clkbuf_8 at the loads of this tree. A plain leaf of
# more than 12 sinks takes a buf_16 and a leaf spans at most 150 um, since
# buf_8 leaves of 23 sinks and 200 um ran over the 150 ps clock slew limit
# at tt (run r11).
# Root at the pin, halving levels down to the taps, taps of at most 24
# leaves along each band and the west column, and leaves of at most 24
# sinks (8 behind a clock gate, whose delay is the larger) and 150 um of
# half perimeter in regions of about 560 um.
set trunk_master  sky130_fd_sc_hd__buf_16
set leaf_master   sky130_fd_sc_hd__buf_16
set mid_master    sky130_fd_sc_hd__buf_8
set small_master  sky130_fd_sc_hd__buf_4
set gate_master   sky130_fd_sc_hd__sdlclkp_4
set leaf_size     24
set gate_size     8
set leaf_span     150.0
set tap_size      24
set tap_span      900.0
set region_width  560.0
set west_rows     3
set designed_nets {}

set core_top   [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]
set band_names {}
foreach entry $bands {
  lassign $entry name low high
  lappend band_names $name
  set band_low($name) $low
  set band_high($name) $high
}

# Region of a point: a west-column row, or a stretch of the nearest band
proc region_of {x y} {
  global west_end core_y core_height west_rows region_width bands
  if {$x < $west_end} {
    set row [expr {int(($y - $core_y) / ($core_height / $west_rows))}]
    return [list west [expr {max(0, min($west_rows - 1, $row))}]]
  }
  set best ""
  set best_distance 1e9
  foreach entry $bands {
    lassign $entry name low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  list $best [expr {int(($x - $west_end) / $region_width)}]
}

# Groups of at most size sinks and at most span um across, by halving the
# longer side at the median
proc split_groups {sinks size {span 1e9}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $span_x + $span_y <= $span} {
    return [list $sinks]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -real -index $axis $sinks]
  set half [expr {[llength $ordered] / 2}]
  concat [split_groups [lrange $ordered 0 [expr {$half - 1}]] $size $span] \
         [split_groups [lrange $ordered $half end] $size $span]
}

# count groups of about equal size, by splitting the longer side in
# proportion to the groups on each part
proc split_count {sinks count} {
  if {$count <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -real -index $axis $sinks]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $ordered]) * $first / $count))}]
  concat [split_count [lrange $ordered 0 [expr {$cut - 1}]] $first] \
         [split_count [lrange $ordered $cut end] [expr {$count - $first}]]
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc sink_entry {iterm} {
  lassign [location $iterm] x y
  list $iterm $x $y
}

# ==================================================================
# Sinks of the root net
# ==================================================================

set root_net [[$block findBTerm clk_core] getNet]
set gates {}
set macro_pins {}
set mux_pins {}
set plain_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match "*sdlclkp*" [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match "u_*_clk_mux*" [$inst getName]]} {
    lappend mux_pins $iterm
  } else {
    lappend plain_sinks [sink_entry $iterm]
  }
}
puts [format "clock tree: %d registers, %d clock gates, %d macro pins, %d clock muxes on the root" \
  [llength $plain_sinks] [llength $gates] [llength $macro_pins] [llength $mux_pins]]

# ==================================================================
# Leaf groups
# ==================================================================

# Every leaf driver is listed with its region: plain buffers for the
# ungated registers, gate clones for the gated ones, and one small
# buffer for each macro clock pin, which the balance stage moves to the
# offset of group S1.
set leaves {}
set leaf_index 0

proc add_leaf {inst} {
  global leaves
  lassign [location [$inst findITerm [expr {[string match "*sdlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]]] x y
  lappend leaves [list $inst [region_of $x $y]]
}

proc leaf_buffer {members master} {
  global block db dbu leaf_index
  lassign [centroid $members] x y
  set name clk_leaf_$leaf_index
  incr leaf_index
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

set by_region [dict create]
foreach sink $plain_sinks {
  dict lappend by_region [region_of [lindex $sink 1] [lindex $sink 2]] $sink
}
dict for {region members} $by_region {
  foreach group [split_groups $members $leaf_size $leaf_span] {
    set count [llength $group]
    set master [expr {$count > 12 ? $leaf_master : ($count > 4 ? $mid_master : $small_master)}]
    add_leaf [leaf_buffer $group $master]
  }
}

# Gate clones share the enable and test enable of their original, which
# keeps the first group under its own name.
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend members [sink_entry $iterm]
    }
  }
  set by_region [dict create]
  foreach sink $members {
    dict lappend by_region [region_of [lindex $sink 1] [lindex $sink 2]] $sink
  }
  set groups {}
  dict for {region region_members} $by_region {
    set groups [concat $groups [split_groups $region_members $gate_size $leaf_span]]
  }
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set clock_in [[$gate findITerm CLK] getNet]
  $gate swapMaster [$db findMaster $gate_master]
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$index == 0} {
      set inst $gate
      set output $gated_net
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $gate_master] "[$gate getName]_r$index"]
      [$inst findITerm GATE] connect $enable
      [$inst findITerm SCE] connect $test_enable
      [$inst findITerm CLK] connect $clock_in
      set output [odb::dbNet_create $block "[$gated_net getName]_r$index"]
      $output setSigType CLOCK
      [$inst findITerm GCLK] connect $output
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr clone_count
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    add_leaf $inst
    incr index
  }
  puts [format "clock tree: %-36s %5d registers in %3d groups" [$gate getName] [llength $members] [llength $groups]]
}
puts "clock tree: $clone_count gate clones"

set macro_index 0
foreach iterm $macro_pins {
  lassign [location $iterm] x y
  set name clk_macro_$macro_index
  incr macro_index
  set inst [odb::dbInst_create $block [$db findMaster $small_master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  add_leaf $inst
}

# ==================================================================
# Taps
# ==================================================================

# Each band and the west column get as few taps as hold at most 24 leaves
# each, on groups split along their length, then halved where they span
# over 900 um, and each tap stands at the centroid of its leaves
proc clock_input {inst} {
  $inst findITerm [expr {[string match "*sdlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

set by_region [dict create]
foreach leaf $leaves {
  lassign $leaf inst region
  dict lappend by_region [lindex $region 0] $inst
}
set tap_index 0
set tap_inputs {}
set tap_groups {}
dict for {region members} $by_region {
  set points [lmap inst $members {
    set pin [clock_input $inst]
    list $pin {*}[location $pin]
  }]
  set count [expr {([llength $points] + $tap_size - 1) / $tap_size}]
  foreach part [split_count $points $count] {
    foreach group [split_groups $part $tap_size $tap_span] {
      lappend tap_groups [list $region $group]
    }
  }
}
foreach entry $tap_groups {
  lassign $entry region points
  lassign [centroid $points] x y
  set tap [odb::dbInst_create $block [$db findMaster $trunk_master] clk_tap_$tap_index]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block clk_tap_${tap_index}_out]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach point $points {
    set pin [lindex $point 0]
    $pin disconnect
    $pin connect $tap_net
  }
  lappend tap_inputs [list [$tap findITerm A] $x $y]
  puts [format "clock tree: tap %-3d %-14s %3d leaves at %7.1f %7.1f" $tap_index \
    $region [llength $points] $x $y]
  incr tap_index
}

# ==================================================================
# Distribution from the pin to the taps
# ==================================================================

# The distribution halves its loads along the longer side at every level,
# down to groups of at most five taps. The driver of each half stands at
# the point of the half's extent nearest to its parent, so that the wire
# from the pin runs away from it, never back, and the root at the pin
# heads the tree. The drivers of the taps stand at their centroid: at the
# near edge their nets reached 3.2 mm (run r10). Every tap sits the same
# number of stages from the pin. Groups of nine taps saved a level but
# came out 0.16 ns later (run r11).
proc clock_driver {name x y loads} {
  global block db dbu trunk_master designed_nets
  set inst [odb::dbInst_create $block [$db findMaster $trunk_master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend designed_nets $net
  foreach load $loads {
    [lindex $load 0] connect $net
  }
  list [$inst findITerm A] $x $y
}

proc nearest_in {loads x y} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  list [expr {max([tcl::mathfunc::min {*}$xs], min([tcl::mathfunc::max {*}$xs], $x))}] \
       [expr {max([tcl::mathfunc::min {*}$ys], min([tcl::mathfunc::max {*}$ys], $y))}]
}

proc distribute {loads level x y} {
  global bottom_size
  if {[llength $loads] <= $bottom_size} {
    return $loads
  }
  set drivers {}
  foreach half [split_groups $loads [expr {([llength $loads] + 1) / 2}]] {
    if {[llength $half] <= $bottom_size} {
      lassign [centroid $half] driver_x driver_y
    } else {
      lassign [nearest_in $half $x $y] driver_x driver_y
    }
    lappend drivers [clock_driver clk_level_${level}_[incr ::distribute_count] $driver_x $driver_y \
      [distribute $half [expr {$level + 1}] $driver_x $driver_y]]
  }
  return $drivers
}

set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set start_x [expr {max($core_x + 5.0, double([$pin_box xMin]) / $dbu)}]
set start_y [expr {$core_y + 5.0}]
set distribute_count 0
set bottom_size 5
set root_input [clock_driver clk_root_0 $start_x $start_y [distribute $tap_inputs 0 $start_x $start_y]]
[lindex $root_input 0] connect $root_net
set root_out [[[lindex $root_input 0] getInst] findITerm X]
set root_out [$root_out getNet]
puts "clock tree: [llength $tap_inputs] taps, $distribute_count distribution buffers"

# The clock muxes take clk_core from test taps of their own, which the
# balance stage moves along the tree until the clk_fe and clk_mac
# registers arrive with the clk_core registers in shift.
# They start on the nearest net of the first level, which keeps their wire
# off the root net.
foreach iterm $mux_pins {
  lassign [location $iterm] x y
  set name [lindex [split [[$iterm getInst] getName] .] 0]
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {[string match "clk_level_0_*" [$inst getName]]} {
      lassign [location [$inst findITerm X]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest [[$inst findITerm X] getNet]
        set nearest_distance $distance
      }
    }
  }
  $iterm disconnect
  set test_net [clock_buffer ${name}_tap sky130_fd_sc_hd__clkbuf_8 [expr {$x + 10.0}] $y $nearest]
  $iterm connect $test_net
}

# Root, hub and distribution nets get double spacing. A double width
# would add capacitance, which the drivers' output resistance turns into
# delay, while the wire's own resistance is small on met3 to met5.
create_ndr -name clock_trunk -spacing *2
foreach net $designed_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ==================================================================
# Test enable trees
# ==================================================================

# The test enable of the clock gates derives from test_mode, which both
# modes hold constant, so no repair would ever time it, and the gate
# clones multiply its loads. Each such net gets a buffer tree of its own,
# by place, as scan_en does.
proc buffer_groups {net loads prefix} {
  global block db dbu leaf_size
  set drivers {}
  foreach group [split_groups $loads $leaf_size] {
    lassign [centroid $group] x y
    set name ${prefix}_[incr ::buffer_count]
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_4] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $output
    foreach member $group {
      [lindex $member 0] connect $output
    }
    lappend drivers [list [$inst findITerm A] $x $y]
  }
  if {[llength $drivers] > $leaf_size} {
    set drivers [buffer_groups $net $drivers $prefix]
  }
  return $drivers
}

set buffer_count 0
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match "*sdlclkp*" [[$inst getMaster] getName]]} {
    dict set enable_nets [[[$inst findITerm SCE] getNet] getName] 1
  }
}
foreach name [dict keys $enable_nets] {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sink_entry $iterm]
      $iterm disconnect
    }
  }
  if {[llength $loads] <= $leaf_size} {
    foreach load $loads {
      [lindex $load 0] connect $net
    }
    continue
  }
  foreach driver [buffer_groups $net $loads test_enable_tree] {
    [lindex $driver 0] connect $net
  }
  puts "clock tree: test enable $name drives [llength $loads] pins through a buffer tree"
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(root|hub|level)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ==================================================================
# Trees behind the clock muxes
# ==================================================================

set mux_nets {}
foreach inst [$block getInsts] {
  if {[string match "u_*_clk_mux*" [$inst getName]]} {
    lappend mux_nets [[$inst findITerm X] getNet]
  }
}
set_wire_rc -clock -layer met3
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [lmap net $mux_nets {$net getName}] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 100

detailed_placement
global_connect
check_placement -verbose
check_timing_setup
write_stage 6_tree
