# ------------------------------------------------------------------
# eco_metal.tcl
# Metal-only ECO: design cells mapped onto spare cells
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl

read_db $design_dir/$::env(ECO_BASE).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/pre_global_route.tcl

set block [ord::get_db_block]

# ==================================================================
# Change file
# ==================================================================

# The change file is a Tcl script of these commands, applied in order:
#   eco_move CELL SPARE {CELL_PIN SPARE_PIN ...}
#       the spare takes over the cell's function, with every signal pin
#       of both cells in the map
#   eco_use SPARE ?NAME?
#       an unused spare joins the design, renamed to NAME if given. A
#       rename changes the netlist that chip integration, chip-level LVS
#       and the scan files read, so a spare normally keeps its name.
#   eco_register SPARE REGISTER
#       a used spare flop holds the RTL register REGISTER; the instance
#       keeps its name and the hand-off's register map pairs the two
#   eco_net NET
#       a new net
#   eco_connect SPARE PIN NET
#       a pin of a used spare goes from its tie net to NET
#   eco_repin CELL PIN NET
#       an input pin of a design cell moves to NET
set moves {}
set edits {}
proc eco_move {cell spare pins} {
  lappend ::moves [list $cell $spare $pins]
}
foreach command {eco_use eco_register eco_net eco_connect eco_repin} {
  proc $command {args} "lappend ::edits \[linsert \$args 0 $command\]"
}
source $::env(ECO_CHANGE)
if {[llength $moves] + [llength $edits] == 0} {
  stage_error "the change file $::env(ECO_CHANGE) changes nothing"
}

# ==================================================================
# Procedures
# ==================================================================

proc lib_pin {master pin} {
  return [lindex [get_lib_pins -quiet */$master/$pin] 0]
}

proc signal_pins {inst} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# Liberty function of an output as a Tcl expression over the array v,
# empty for a sequential output
proc pin_expression {master pin} {
  set function [get_property [lib_pin $master $pin] function]
  if {$function eq "" || ![regexp {^[A-Za-z0-9_ !*+^()]+$} $function]} {
    return ""
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    set input [lib_pin $master $name]
    if {$input eq "" || [get_property $input direction] ne "input"} {
      return ""
    }
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {+ | * &} $function] {$v(&)} expression
  return $expression
}

# Same logic through the pin map: every output over every input value
# for combinational cells, the same master family and pins for
# sequential ones
proc same_function {cell_master spare_master map} {
  set inputs {}
  set outputs {}
  dict for {cell_pin spare_pin} $map {
    set direction [get_property [lib_pin $spare_master $spare_pin] direction]
    if {$direction ne [get_property [lib_pin $cell_master $cell_pin] direction]} {
      return 0
    }
    if {$direction eq "output"} {
      lappend outputs $cell_pin $spare_pin
    } else {
      lappend inputs $cell_pin $spare_pin
    }
  }
  set count [expr {[llength $inputs] / 2}]
  foreach {cell_pin spare_pin} $outputs {
    set cell_expression [pin_expression $cell_master $cell_pin]
    set spare_expression [pin_expression $spare_master $spare_pin]
    if {$cell_expression eq "" || $spare_expression eq ""} {
      regsub {_[0-9]+$} $cell_master {} cell_family
      regsub {_[0-9]+$} $spare_master {} spare_family
      dict for {cell_pin spare_pin} $map {
        if {$cell_pin ne $spare_pin} {
          return 0
        }
      }
      return [expr {$cell_family eq $spare_family}]
    }
    for {set value 0} {$value < (1 << $count)} {incr value} {
      array unset v
      set bit 0
      foreach {cell_pin spare_pin} $inputs {
        set v($cell_pin) [expr {($value >> $bit) & 1}]
        incr bit
      }
      set cell_value [expr $cell_expression]
      array unset v
      set bit 0
      foreach {cell_pin spare_pin} $inputs {
        set v($spare_pin) [expr {($value >> $bit) & 1}]
        incr bit
      }
      if {$cell_value != [expr $spare_expression]} {
        return 0
      }
    }
  }
  return 1
}

# Nets lose dont_touch while their pins change, and get it back after
proc release {net} {
  if {$net ne "NULL" && ![info exists ::held([$net getName])]} {
    set ::held([$net getName]) [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Source of a clock net through buffers and inverters, and the number of
# inversions on the way
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root [list "net [$net getName]" 0]
  foreach bterm [$net getBTerms] {
    set root [list "port [$bterm getName]" 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    set root [list "pin [$inst getName]/[[$iterm getMTerm] getName]" 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lassign [clock_root [$input getNet]] source inversions
          set root [list $source [expr {($inversions + [get_property $cell is_inverter]) % 2}]]
        }
      }
    }
  }
  set ::root_of($net) $root
  return $root
}

# ==================================================================
# Checks of the change
# ==================================================================

set spare_pattern {^spare_g[0-9]{3}_[a-z]+[0-9]*$}
set tie_pattern   {^spare_g[0-9]{3}_tie[0-9]+$}
set lo_pattern    {^spare_g[0-9]{3}_lo[0-9]+$}

set used {}
foreach move $moves {
  lassign $move cell_name spare_name map
  set cell [$block findInst $cell_name]
  set spare [$block findInst $spare_name]
  if {$cell eq "NULL" || $spare eq "NULL"} {
    stage_error "no instance $cell_name or $spare_name"
  }
  if {[regexp $spare_pattern $cell_name] || ![regexp $spare_pattern $spare_name]} {
    stage_error "$cell_name is a spare or $spare_name is not one"
  }
  if {$cell_name in $used || $spare_name in $used} {
    stage_error "$cell_name or $spare_name is named in two moves"
  }
  lappend used $cell_name $spare_name
  if {[llength $map] % 2 || [lsort [dict keys $map]] ne [signal_pins $cell]
      || [lsort [dict values $map]] ne [signal_pins $spare]} {
    stage_error "the pin map of $cell_name does not name every signal pin of both cells once"
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![regexp $lo_pattern [$net getName]])} {
      stage_error "$spare_name is in use: [[$iterm getMTerm] getName] is not as the spare was left"
    }
  }
  set cell_master [[$cell getMaster] getName]
  set spare_master [[$spare getMaster] getName]
  if {![same_function $cell_master $spare_master $map]} {
    stage_error "$spare_name ($spare_master) does not do what $cell_name ($cell_master) does through the pin map"
  }
  puts "eco_metal: $cell_name ($cell_master) onto $spare_name ($spare_master)"
}

# ==================================================================
# Tie cells and leaf clock nets
# ==================================================================

# LO outputs of the spare groups' tie cells, which take the inputs of the
# cells left behind
set ties {}
foreach inst [$block getInsts] {
  if {![regexp $tie_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [regexp $lo_pattern [$net getName]]} {
      lappend ties [list [pin_location $iterm] $net]
    }
  }
}
puts "eco_metal: [llength $ties] tie outputs of spare groups"

# Register clock pins of standard cells, by net. SRAM clock pins are left
# out, since their nets carry the macro offset of the tree.
set clock_sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [lib_pin [$master getName] [[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      dict lappend clock_sinks [$net getName] $iterm
    }
  }
}
puts "eco_metal: [dict size $clock_sinks] leaf clock nets"

# ==================================================================
# Connections
# ==================================================================

# The router works incrementally from here, and every net whose pins
# change is routed again
global_route -start_incremental

set touched {}
foreach move $moves {
  lassign $move cell_name spare_name map
  set cell [$block findInst $cell_name]
  set spare [$block findInst $spare_name]
  set spare_master [[$spare getMaster] getName]
  $cell setDoNotTouch 0
  $spare setDoNotTouch 0

  set tie ""
  foreach candidate $ties {
    lassign $candidate place net
    set reach [distance $place [$cell getLocation]]
    if {$tie eq "" || $reach < $best} {
      set tie $net
      set best $reach
    }
  }
  if {$tie eq ""} {
    stage_error "no tie cell of a spare group to hold the inputs of $cell_name"
  }

  dict for {cell_pin spare_pin} $map {
    set cell_iterm [$cell findITerm $cell_pin]
    set spare_iterm [$spare findITerm $spare_pin]
    set net [$cell_iterm getNet]
    set target $net

    # A register clock pin takes the nearest leaf net of the same clock
    # source and sense, which is not the cell's own net in general
    if {[get_property [lib_pin $spare_master $spare_pin] is_register_clock]} {
      if {$net eq "NULL"} {
        stage_error "$cell_name/$cell_pin has no clock net"
      }
      set root [clock_root $net]
      set spare_place [pin_location $spare_iterm]
      set target ""
      dict for {name sinks} $clock_sinks {
        set candidate [$block findNet $name]
        if {[clock_root $candidate] ne $root} {
          continue
        }
        foreach sink $sinks {
          if {$sink eq $cell_iterm} {
            continue
          }
          set reach [distance [pin_location $sink] $spare_place]
          if {$target eq "" || $reach < $best} {
            set target $candidate
            set best $reach
          }
        }
      }
      if {$target eq ""} {
        stage_error "no leaf clock net of [lindex $root 0] for $spare_name/$spare_pin"
      }
      puts [format "eco_metal: %s/%s on leaf net %s, sink %.1f um away (%s had %s)" $spare_name $spare_pin \
        [$target getName] [expr {double($best) / [$block getDbUnitsPerMicron]}] $cell_name [$net getName]]
    }

    foreach changed [list [$spare_iterm getNet] $net $target $tie] {
      release $changed
      if {$changed ne "NULL"} {
        lappend touched $changed
      }
    }
    $spare_iterm disconnect
    $cell_iterm disconnect
    if {$target ne "NULL"} {
      $spare_iterm connect $target
    }
    if {[$cell_iterm isInputSignal]} {
      $cell_iterm connect $tie
    }
    puts "eco_metal: $spare_name/$spare_pin on [expr {$target eq "NULL" ? "no net" : [$target getName]}],\
      $cell_name/$cell_pin on [expr {[$cell_iterm getNet] eq "NULL" ? "no net" : [[$cell_iterm getNet] getName]}]"
  }

  # The spare takes the cell's name and the cell the spare's. Registers
  # are matched by name in the equivalence proof, constraints name
  # instances, and the cell left behind, with its inputs tied and its
  # outputs open, is a spare of the group from now on.
  $spare rename eco_metal_swap
  $cell rename $spare_name
  $spare rename $cell_name
  $cell setPlacementStatus FIRM
  $cell setDoNotTouch 1
  puts "eco_metal: the spare at [$spare getLocation] is $cell_name now, the cell at [$cell getLocation] $spare_name"
}

# ==================================================================
# Edits of function
# ==================================================================

proc spare_unused {spare} {
  foreach iterm [$spare getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : ($net eq "NULL" || ![regexp $::lo_pattern [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc drivers {net} {
  set count [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc edit_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    stage_error "no net $name"
  }
  return $net
}

proc edit_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    stage_error "[$inst getName] has no signal pin $pin"
  }
  return $iterm
}

set taken [dict create]
set registers [dict create]
set new_nets {}
foreach edit $edits {
  set arguments [lassign $edit command]
  switch $command {
    eco_use {
      lassign $arguments spare_name name
      set spare [$block findInst $spare_name]
      if {$spare eq "NULL" || ![regexp $spare_pattern $spare_name] || [regexp $tie_pattern $spare_name]} {
        stage_error "$spare_name is not a spare gate or flop"
      }
      if {$spare_name in $used || ![spare_unused $spare]} {
        stage_error "$spare_name is in use"
      }
      lappend used $spare_name
      $spare setDoNotTouch 0
      if {$name ne ""} {
        if {[$block findInst $name] ne "NULL"} {
          stage_error "an instance $name exists already"
        }
        $spare rename $name
      }
      dict set taken [$spare getName] $spare_name
      puts "eco_metal: $spare_name ([[$spare getMaster] getName]) at [$spare getLocation] used as [$spare getName]"
    }
    eco_register {
      lassign $arguments name register
      if {![dict exists $taken $name]} {
        stage_error "$name is not a spare that eco_use has taken"
      }
      set master [[$block findInst $name] getMaster]
      set clocked 0
      foreach mterm [$master getMTerms] {
        set lpin [lib_pin [$master getName] [$mterm getName]]
        if {$lpin ne "" && [get_property $lpin is_register_clock]} {
          set clocked 1
        }
      }
      if {!$clocked} {
        stage_error "$name is not a flop and holds no register"
      }
      if {$register eq "" || [dict exists $registers $name]} {
        stage_error "eco_register $name needs one RTL register name"
      }
      dict set registers $name $register
      puts "eco_metal: $name holds the RTL register $register"
    }
    eco_net {
      lassign $arguments name
      if {[$block findNet $name] ne "NULL"} {
        stage_error "a net $name exists already"
      }
      lappend touched [odb::dbNet_create $block $name]
      lappend new_nets $name
      puts "eco_metal: new net $name"
    }
    eco_connect {
      lassign $arguments name pin net_name
      if {![dict exists $taken $name]} {
        stage_error "$name is not a spare that eco_use has taken"
      }
      set spare [$block findInst $name]
      set iterm [edit_pin $spare $pin]
      set net [edit_net $net_name]
      set old [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$old ne "NULL" || [drivers $net] > 0} {
          stage_error "$name/$pin would drive $net_name, which has a driver, or is connected already"
        }
      } elseif {$old eq "NULL" || ![regexp $lo_pattern [$old getName]]} {
        stage_error "$name/$pin is connected already"
      }
      set master [[$spare getMaster] getName]
      if {[get_property [lib_pin $master $pin] is_register_clock]} {
        if {![dict exists $clock_sinks $net_name]} {
          stage_error "$net_name is not a leaf clock net for $name/$pin"
        }
        puts "eco_metal: $name/$pin on leaf net $net_name of [lindex [clock_root $net] 0]"
      }
      foreach changed [list $old $net] {
        release $changed
        if {$changed ne "NULL"} {
          lappend touched $changed
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      puts "eco_metal: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
    eco_repin {
      lassign $arguments name pin net_name
      set cell [$block findInst $name]
      if {$cell eq "NULL" || [regexp $spare_pattern $name] || [dict exists $taken $name]} {
        stage_error "$name is not a design cell"
      }
      set iterm [edit_pin $cell $pin]
      if {![$iterm isInputSignal]} {
        stage_error "$name/$pin is not an input"
      }
      set net [edit_net $net_name]
      set old [$iterm getNet]
      $cell setDoNotTouch 0
      foreach changed [list $old $net] {
        release $changed
        if {$changed ne "NULL"} {
          lappend touched $changed
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      puts "eco_metal: $name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
  }
}

# Every touched net with a load has one driver, every new net a load,
# and every output of a used spare a net
foreach net [lsort -unique $touched] {
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [drivers $net]}]
  if {$loads > 0 && [drivers $net] != 1} {
    stage_error "[$net getName] has [drivers $net] drivers"
  }
  if {[$net getName] in $new_nets && $loads == 0} {
    stage_error "the new net [$net getName] has no load"
  }
}
dict for {name spare_name} $taken {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      stage_error "$name/[[$iterm getMTerm] getName] drives no net"
    }
  }
}

foreach name [array names held] {
  [$block findNet $name] setDoNotTouch $held($name)
}

# Hole fill of the old routes goes too, since it is special wiring of
# the net that no longer matches the wires
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
puts "eco_metal: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"

# ==================================================================
# Route of the touched nets
# ==================================================================

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : {}}]
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1 {*}$route_args

set markers 0
if {[file exists $stage_dir/drc.rpt]} {
  set report [open $stage_dir/drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "check: $markers routing markers"
if {$markers > 0} {
  stage_error "detailed route of the ECO left $markers markers"
}

source [file dirname [info script]]/hole_fill.tcl

check_supplies $block
write_stage $::env(ECO_STAGE)
write_verilog $design_dir/$::env(ECO_STAGE).v \
  -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}
