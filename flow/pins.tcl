# ------------------------------------------------------------------
# pins.tcl
# Signal pins by interface edge
# ------------------------------------------------------------------

foreach row [edge_map interface] {
  lassign $row name ports
  set pin_group($name) $ports
}

foreach entry $pin_regions {
  lassign $entry name edge begin end
  set_io_pin_constraint -pin_names $pin_group($name) \
    -region [format "%s:%.2f-%.2f" $edge $begin $end]
}

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 0
