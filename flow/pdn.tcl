# ------------------------------------------------------------------
# pdn.tcl
# Power grid with met5 over the SRAM rings
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

# Macro edges lie on multiples of the met5 pitch from the south row, so
# the straps sit half a pitch off them and cross every SRAM at the same
# heights.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch $met5_pitch \
  -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ==================================================================
# SRAM rings
# ==================================================================

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $srams \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ==================================================================
# Block pins
# ==================================================================

# The chip ring feeds the block at the ends of the met5 straps, so only
# those ends become pins and IR analysis sees the real feed points. The
# grid generator makes pins of the met4 strap ends on the north and south
# edges too, which the abstract, with its supply pins on met5, does not
# have, so they are removed. Ending the met4 straps at the core instead
# moved the placement and put 1.03% of the cell area into the channels.
set pin_length 4.0
lassign [lindex [edge_map supply] 0] name supply_nets supply_edges
foreach side $supply_edges {
  if {$side ni {west east}} {
    stage_error "supply pins on the $side edge: the met5 straps run east to west"
  }
}
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[[ord::get_db] getTech] findLayer met5]
set reach [ord::microns_to_dbu $pin_length]
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        odb::dbBPin_destroy $bpin
        break
      }
    }
  }
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $met5} {
        continue
      }
      foreach side $supply_edges {
        if {$side eq "west" && [$box xMin] == [$die xMin]} {
          set x0 [$box xMin]
          set x1 [expr {[$box xMin] + $reach}]
        } elseif {$side eq "east" && [$box xMax] == [$die xMax]} {
          set x0 [expr {[$box xMax] - $reach}]
          set x1 [$box xMax]
        } else {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x0 [$box yMin] $x1 [$box yMax]
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "grid: $net_name has $ends pins at met5 strap ends"
}
