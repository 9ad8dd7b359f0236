# ------------------------------------------------------------------
# rehearsal.tcl
# ECO rehearsal: one gate and one scan flop onto spares
# ------------------------------------------------------------------
#
# Change file of flow/eco_metal.tcl for the spare groups of run r29. Each
# line names a design cell, the spare that takes over its function, and
# the pin map from the cell's pins to the spare's. The function does not
# change, so the layout stays equal to the RTL.

# cell                                                spare              pins (cell pin, spare pin)
eco_move _053187_                                     spare_g021_aoi     {A1 A1 A2 A2 B1 B1 Y Y}
eco_move {u_recon.u_modulator.half_carrier\[3\]$_DFFE_PP0P_} spare_g016_flop0 {
  CLK CLK  D D  SCD SCD  SCE SCE  RESET_B RESET_B  Q Q
}
