# ------------------------------------------------------------------
# clock_tree.tcl
# Clock tree of clk_core from the pin along the bands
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
# at tt (run r11). A gate clone of 4 registers or fewer within 75 um is
# an sdlclkp_2, as fast as an sdlclkp_4 at that load, and slower beyond
# it (run r18). A gate clone spans at most 100 um, since an sdlclkp_4 of
# 8 flops over 121 and 134 um reached 151 and 159 ps at tt (run r54).
# Roots at the pin, spine and ribs to the hubs, hubs of at most 6 taps,
# taps of at most 16 leaves, and leaves of at most 24 sinks and 150 um
# of half perimeter (8 sinks and 100 um behind a clock gate) in regions
# of about 560 um.
set trunk_master  sky130_fd_sc_hd__buf_16
set leaf_master   sky130_fd_sc_hd__buf_16
set mid_master    sky130_fd_sc_hd__buf_8
set small_master  sky130_fd_sc_hd__buf_4
set gate_master   sky130_fd_sc_hd__sdlclkp_4
set small_gate    sky130_fd_sc_hd__sdlclkp_2
set leaf_size     24
set gate_size     8
set gate_span     100.0
set leaf_span     150.0
set tap_size      16
set tap_span      400.0
set region_width  560.0
set column_rows   3
set designed_nets {}

set core_top   [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# Column side and clock corner
# The roots run up the cell column from the pin, so the clock must enter
# at a corner on the column's side. Otherwise every root would cross the
# core before its first branch.
if {$column_side ni {west east}} {
  stage_error "column side $column_side is neither west nor east"
}
if {$clock_corner ni [list south$column_side north$column_side]} {
  stage_error "clock corner $clock_corner is not on the column side $column_side"
}
set direction   [expr {$column_side eq "west" ? 1 : -1}]
set column_edge [expr {$column_side eq "west" ? $column_high : $column_low}]

set band_names {}
foreach entry $bands {
  lassign $entry name low high
  lappend band_names $name
  set band_low($name) $low
  set band_high($name) $high
}

# Region of a point: a row of the column, or a stretch of the nearest
# band counted from the column
proc region_of {x y} {
  global direction column_edge core_y core_height column_rows region_width bands
  set inward [expr {$direction * ($x - $column_edge)}]
  if {$inward < 0} {
    set row [expr {int(($y - $core_y) / ($core_height / $column_rows))}]
    return [list column [expr {max(0, min($column_rows - 1, $row))}]]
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
  list $best [expr {int($inward / $region_width)}]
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

proc span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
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
set macro_gates [macro_gates]
set gates {}
set macro_pins {}
set mux_pins {}
set plain_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$inst in $macro_gates} {
    continue
  } elseif {[string match "*sdlclkp*" [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match "u_*_clk_mux*" [$inst getName]]} {
    lappend mux_pins $iterm
  } else {
    lappend plain_sinks [sink_entry $iterm]
  }
}
puts [format "clock tree: %d registers, %d clock gates, %d macro gates, %d macro pins, %d clock muxes on the root" \
  [llength $plain_sinks] [llength $gates] [llength $macro_gates] [llength $macro_pins] [llength $mux_pins]]

# ==================================================================
# Leaf groups
# ==================================================================

# Every leaf driver is listed with its region: plain buffers for the
# ungated registers, gate clones for the gated ones, and one small
# buffer for each macro clock pin without a gate of its own, which the
# balance stage moves to the offset of group S1.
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
    set groups [concat $groups [split_groups $region_members $gate_size $gate_span]]
  }
  set enable [[$gate findITerm GATE] getNet]
  set test_enable [[$gate findITerm SCE] getNet]
  set clock_in [[$gate findITerm CLK] getNet]
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set master [expr {[llength $group] > 4 || [span $group] > 75.0 ? $gate_master : $small_gate}]
    if {$index == 0} {
      set inst $gate
      $gate swapMaster [$db findMaster $master]
      set output $gated_net
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] "[$gate getName]_r$index"]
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

# A macro gate is an sdlclkp_4 at its macro pin, never cloned, and takes
# its clock from the hubs beside the taps
foreach gate $macro_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set pin [lindex [lmap iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  lassign [location $pin] x y
  $gate swapMaster [$db findMaster $gate_master]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  $gated setSigType CLOCK
}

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

# Each band and the column get taps of at most 16 leaves and 400 um
# across, each at the centroid of its leaves
proc clock_input {inst} {
  $inst findITerm [expr {[string match "*sdlclkp*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc clock_driver {name master x y loads} {
  global block db dbu designed_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    set pin [lindex $load 0]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $net
  }
  list [$inst findITerm A] $x $y $net
}

set by_region [dict create]
foreach leaf $leaves {
  lassign $leaf inst region
  dict lappend by_region [lindex $region 0] $inst
}
set tap_index 0
set taps_by_band [dict create]
dict for {region members} $by_region {
  set points [lmap inst $members {
    set pin [clock_input $inst]
    list $pin {*}[location $pin]
  }]
  set count [expr {([llength $points] + $tap_size - 1) / $tap_size}]
  foreach part [split_count $points $count] {
    foreach group [split_groups $part $tap_size $tap_span] {
      lassign [centroid $group] x y
      # A buf_8 tap over 200 um drove its loads at 0.14 to 0.26 ns at tt,
      # and a gate clone behind one reached 0.164 ns at its flops (run r53)
      set master [expr {[llength $group] > 8 || [span $group] > 200.0 ? $trunk_master : $mid_master}]
      set tap [clock_driver clk_tap_$tap_index $master $x $y $group]
      dict lappend taps_by_band $region [lrange $tap 0 2]
      puts [format "clock tree: tap %-3d %-14s %3d leaves at %7.1f %7.1f" $tap_index \
        $region [llength $group] $x $y]
      incr tap_index
    }
  }
}

# The macro gates stand one stage earlier than a leaf, on the hubs, since
# an sdlclkp_4 at the pin took 0.12 ns more at ss than the buf_4 leaf it
# replaced, over the 0.11 ns that the insertion budget leaves it. The
# balance stage delays each one to the offset of S1.
foreach gate $macro_gates {
  set clock [$gate findITerm CLK]
  lassign [location $clock] x y
  dict lappend taps_by_band [lindex [region_of $x $y] 0] [list $clock $x $y]
}

# ==================================================================
# Hubs
# ==================================================================

# Each band gets hubs of at most 6 taps and 600 um across, at the
# centroid of their taps. The column's taps hang on the spine.
set hub_size 6
set hub_span 600.0
set hub_index 0
set hubs_by_band [dict create]
dict for {region taps} $taps_by_band {
  if {$region eq "column"} {
    dict set hubs_by_band column $taps
    continue
  }
  set count [expr {([llength $taps] + $hub_size - 1) / $hub_size}]
  foreach part [split_count $taps $count] {
    foreach group [split_groups $part $hub_size $hub_span] {
      lassign [centroid $group] x y
      set hub [clock_driver clk_hub_$hub_index $trunk_master $x $y $group]
      lappend designed_nets [lindex $hub 3]
      dict lappend hubs_by_band $region [lrange $hub 0 2]
      puts [format "clock tree: hub %-3d %-14s %3d taps at %7.1f %7.1f" $hub_index $region [llength $group] $x $y]
      incr hub_index
    }
  }
}

# ==================================================================
# Roots and ribs
# ==================================================================

# The far sinks lie up to 4.3 mm from the pin, so every path runs the
# shortest way: along the column to its band, then away from the column
# along the band's rib. A buf_16 stage over met5 costs about 0.34 ns a
# millimetre at ss with spans of 2 mm, against 0.44 at 1 mm, and wire
# resistance counts little on met4 and met5, so each rib driver takes
# the hubs of 1,250 um of its band and gets a root of its own at the
# pin, rather than a stage of the rib before it (run r15).
set rib_span 1250.0
set spine_x [expr {($column_low + $column_high) / 2}]

# Root place
# The outline gives the clock start at the corner, but the pin stands
# anywhere in its span of 30 um along the edge. The roots go above the
# pin's edge on the column's side, as in release 2.1, so that the port
# net stays short.
lassign $clock_start start_x start_y
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {double($direction > 0 ? [$pin_box xMin] : [$pin_box xMax]) / $dbu}]
if {abs($pin_x - $start_x) > 100.0} {
  stage_error [format "clk_core pin at x %.1f um lies over 100 um from the clock start at %.1f um" $pin_x $start_x]
}
set start_x [expr {max($core_x + 5.0, min($core_right - 5.0, $pin_x))}]
set start_y [expr {max($core_y + 5.0, min($core_top - 5.0, $start_y))}]

# Rib drivers of one band, one for each stretch of rib_span um out from
# the spine, each at the stretch's end nearest the column
proc build_rib {band hubs} {
  global spine_x rib_span direction trunk_master designed_nets bands
  lassign [lsearch -inline -index 0 $bands $band] name low high
  set rib_y [expr {max($low + 5.0, min($high - 5.0, [lindex [centroid $hubs] 1]))}]
  set name [string map {" " _} $band]
  set drivers {}
  set stretches [dict create]
  foreach hub $hubs {
    dict lappend stretches [expr {max(0, int($direction * ([lindex $hub 1] - $spine_x) / $rib_span))}] $hub
  }
  foreach index [lsort -integer [dict keys $stretches]] {
    set x [expr {$spine_x + $direction * $index * $rib_span}]
    set driver [clock_driver clk_rib_${name}_$index $trunk_master $x $rib_y [dict get $stretches $index]]
    lappend designed_nets [lindex $driver 3]
    lappend drivers [lrange $driver 0 2]
  }
  return $drivers
}

# A root whose load lies more than long_root um from the pin gets wires
# of double width as well as double spacing. The root of the north
# strip's second rib reaches 3.09 mm; routed on met2, met3 and met4, with
# 0.44 mm of met2 where the west column's met4 was taken by the other
# roots, its wire resistance gave 1.544 ns of slew at the rib driver at
# ss, over the 1.5 ns limit (run r48). The update band's second root
# reaches 2.55 mm.
set long_root 2500.0

# Each root adds 13 fF to the port, and nine roots took 0.29 ns from the
# port to their inputs against 0.07 ns for one (run r16). Shared roots
# cost more: one for every load within 1.4 mm of the pin made its
# datapath registers the latest (run r17), and one for the column and
# the south strip drove 3.6 mm of routed wire in 0.91 ns, which made its
# registers the latest of the routed block at 3.69 ns (run r20). Only the
# taps of the column share a root.
set near_loads {}
set root_loads {}
dict for {region hubs} $hubs_by_band {
  if {$region eq "column"} {
    set near_loads [concat $near_loads $hubs]
    continue
  }
  foreach driver [build_rib $region $hubs] {
    lappend root_loads [list $driver]
  }
}
set root_loads [linsert $root_loads 0 $near_loads]
set root_index 0
set long_roots {}
foreach loads $root_loads {
  set root [clock_driver clk_root_$root_index $trunk_master $start_x $start_y $loads]
  lappend designed_nets [lindex $root 3]
  [lindex $root 0] connect $root_net
  set reach 0.0
  foreach load $loads {
    set reach [expr {max($reach, abs([lindex $load 1] - $start_x) + abs([lindex $load 2] - $start_y))}]
  }
  if {$reach > $long_root} {
    lappend long_roots [lindex $root 3]
    puts [format "clock tree: clk_root_%d reaches %.0f um, wide wires" $root_index $reach]
  }
  incr root_index
}
puts "clock tree: $tap_index taps, $hub_index hubs, $root_index roots, [llength $designed_nets] designed nets"

# ==================================================================
# Balance by place
# ==================================================================

# Taps near the pin reach their clock up to 1.2 ns before the far ones.
# Each early tap gets delay cells at its input, next to it, so that its
# leaves land within 0.45 ns of the latest, and no path is lengthened.
# Arrivals come from placement estimates on met4, which missed global
# routes by up to 0.3 ns: at 0.2 ns a tap that the estimate put early
# became the latest (run r18). The balance stage closes the rest on
# global routes.
set delay_cells {
  {sky130_fd_sc_hd__clkdlybuf4s50_1 0.97}
  {sky130_fd_sc_hd__clkdlybuf4s25_1 0.63}
  {sky130_fd_sc_hd__clkdlybuf4s15_1 0.48}
  {sky130_fd_sc_hd__clkbuf_2        0.25}
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer met4
estimate_parasitics -placement

proc tap_arrival {tap} {
  set sum 0.0
  set count 0
  foreach iterm [[[$tap findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[string match "*sdlclkp*" [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
    set arrival [pin_arrival [pin_name $output]]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  expr {$count ? $sum / $count : ""}
}

set taps {}
foreach inst [$block getInsts] {
  if {[string match "clk_tap_*" [$inst getName]]} {
    lappend taps $inst
  }
}
set tap_times {}
foreach tap $taps {
  lappend tap_times [tap_arrival $tap]
}
set latest [tcl::mathfunc::max {*}[lmap time $tap_times {expr {$time eq "" ? 0 : $time}}]]
set added 0
foreach tap $taps time $tap_times {
  if {$time eq ""} {
    continue
  }
  set gap [expr {$latest - 0.45 - $time}]
  set input [$tap findITerm A]
  lassign [location $input] x y
  set index 0
  foreach entry $delay_cells {
    lassign $entry master step
    while {$gap >= $step - 0.1} {
      set delay_net [clock_buffer [$tap getName]_delay_$index $master $x $y [$input getNet]]
      $input disconnect
      $input connect $delay_net
      set gap [expr {$gap - $step}]
      incr index
      incr added
    }
  }
}
puts [format "clock tree: latest leaf output %.3f ns by placement, %d delay cells at the taps" $latest $added]

# The clock muxes take clk_core from test taps of their own, which the
# balance stage moves along the tree until the clk_fe and clk_mac
# registers arrive with the clk_core registers in shift. They start on
# the nearest hub input.
foreach iterm $mux_pins {
  lassign [location $iterm] x y
  set name [lindex [split [[$iterm getInst] getName] .] 0]
  set nearest ""
  set nearest_distance 1e9
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(hub|rib)_} [$inst getName]]} {
      lassign [location [$inst findITerm A]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest [[$inst findITerm A] getNet]
        set nearest_distance $distance
      }
    }
  }
  $iterm disconnect
  set test_net [clock_buffer ${name}_tap sky130_fd_sc_hd__clkbuf_8 [expr {$x + 10.0}] $y $nearest]
  $iterm connect $test_net
}

# Root, spine, rib and hub nets get double spacing. A double width
# would add capacitance, which the drivers' output resistance turns into
# delay, while the wire's own resistance is small on met4 and met5.
create_ndr -name clock_trunk -spacing *2
create_ndr -name clock_root -spacing *2 -width *2
foreach net $designed_nets {
  if {$net in $long_roots} {
    assign_ndr -ndr clock_root -net [$net getName]
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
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

# Each mux domain takes the stages of the clk_core tree: leaves of at
# most 24 sinks and 150 um, branches of at most 16 leaves and 400 um,
# hubs of at most 6 branches, and a trunk buffer beside the mux. The stock tree builder took five levels
# of clkbuf_16, 2.3 ns, over a north layout's ingress registers, and the
# clk_fe domain came 0.98 ns after the clk_core mean in shift on the
# earliest root net (r66).
proc mux_tree {mux} {
  global leaf_size leaf_span tap_size tap_span hub_size hub_span trunk_master leaf_master mid_master small_master
  set prefix [lindex [split [$mux getName] .] 0]
  set output [[$mux findITerm X] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_entry $iterm]
    }
  }

  set leaves {}
  set index 0
  foreach group [split_groups $sinks $leaf_size $leaf_span] {
    set count [llength $group]
    set master [expr {$count > 12 ? $leaf_master : ($count > 4 ? $mid_master : $small_master)}]
    lassign [centroid $group] x y
    lappend leaves [clock_driver ${prefix}_leaf_$index $master $x $y $group]
    incr index
  }

  set loads $leaves
  set trunk_nets {}
  foreach {level size reach} [list branch $tap_size $tap_span hub $hub_size $hub_span] {
    if {[llength $loads] <= $size} {
      break
    }
    set drivers {}
    set index 0
    foreach group [split_groups $loads $size $reach] {
      lassign [centroid $group] x y
      set driver [clock_driver ${prefix}_${level}_$index $trunk_master $x $y $group]
      lappend drivers $driver
      lappend trunk_nets [lindex $driver 3]
      incr index
    }
    set loads $drivers
  }

  lassign [location [$mux findITerm X]] x y
  set trunk [clock_driver ${prefix}_trunk $trunk_master [expr {$x + 10.0}] $y $loads]
  [lindex $trunk 0] connect $output
  lappend trunk_nets [lindex $trunk 3]
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts [format "clock tree: %-24s %d sinks, %d leaves, %d branches and hubs" [$mux getName] [llength $sinks] \
    [llength $leaves] [expr {[llength $trunk_nets] - 1}]]
}

foreach inst [$block getInsts] {
  if {[string match "u_*_clk_mux.u_cell" [$inst getName]]} {
    mux_tree $inst
  }
}

detailed_placement
global_connect
check_placement -verbose
check_timing_setup
write_stage 6_tree
