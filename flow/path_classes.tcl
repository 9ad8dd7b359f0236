# ------------------------------------------------------------------
# path_classes.tcl
# Worst slack of the floorplan's path classes
# ------------------------------------------------------------------

# Worst slack of the classes that the floorplan and the macro offset are
# judged by, in the functional mode: setup at ss, and hold at ff for the
# macro inputs.
proc class_slack {kind corner args} {
  with_output_to_variable text {report_checks -path_delay $kind -corner $corner -format end -digits 3 {*}$args}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    stage_error "no path found for class: $args"
  }
  return $worst
}

if {$mode eq "func"} {
  set residual   [get_cells -hierarchical u_res_store.*u_macro]
  set macros     [get_cells -hierarchical *u_macro]
  set port0      [lmap pin [get_pins -of_objects $residual -filter "direction == input"] {
    if {![string match "*0*" [get_property $pin lib_pin_name]]} continue
    set pin
  }]
  set inputs     [get_pins -of_objects $macros -filter "direction == input"]
  set enables    [get_pins {*u_clk0_gate.u_cell/GATE *u_clk1_gate.u_cell/GATE}]
  set classes [list \
    "write-back to residual port 0"  max ss [list -from [get_cells {u_res_rmw.wb_*}] -to $port0] \
    "macro inputs, all"              max ss [list -to $inputs] \
    "macro reads to capture flops"   max ss [list -from $macros] \
    "macro clock gate enables"       max ss [list -to $enables] \
    "subtract, saturate, forward"    max ss [list -from [get_cells {u_res_store.port1_word*}] \
                                               -to [get_cells {u_res_rmw.wb_data*}]] \
    "detection forward loop"         max ss [list -to [get_cells {u_res_rmw.det_fwd_data*}]] \
    "correlator accumulators"        max ss [list -from [get_cells {u_det_corr.g_lane*.u_lane.acc_*}] \
                                               -to [get_cells {u_det_corr.g_lane*.u_lane.acc_*}]] \
    "smoother accumulator"           max ss [list -from [get_cells {u_chest.acc_*}] \
                                               -to [get_cells {u_chest.acc_*}]] \
    "fill to residual port 0"        max ss [list -from [get_cells {u_fe_ingress.*}] -to $port0] \
    "FEC inputs"                     max ss [list -from [get_ports {fec_llr_ready fec_pl_valid fec_pl_data[*] fec_pl_last fec_pl_crc_ok}]] \
    "FEC outputs"                    max ss [list -to [get_ports {fec_llr_valid fec_llr_data[*] fec_llr_last fec_pl_ready}]] \
    "crossings into clk_core"        max ss [list -from [get_clocks {clk_fe clk_mac}] -to [get_clocks clk_core]] \
    "crossings out of clk_core"      max ss [list -from [get_clocks clk_core] -to [get_clocks {clk_fe clk_mac}]] \
    "scan outputs"                   max ss [list -to [get_ports {scan_out[*]}]] \
    "all endpoints"                  max ss [list] \
    "macro inputs, hold"             min ff [list -to $inputs]]
  set class_file [open $out.classes w]
  foreach {name kind corner arguments} $classes {
    puts $class_file [format "%-6s %-32s %-3s %s %8.3f ns" $mode $name $kind $corner \
      [class_slack $kind $corner {*}$arguments]]
  }
  close $class_file
}
