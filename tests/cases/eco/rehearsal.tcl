# ------------------------------------------------------------------
# rehearsal.tcl
# ECO rehearsal: one gate and one scan flop onto spares
# ------------------------------------------------------------------
#
# Change file of flow/eco_metal.tcl for the spare groups of release 1.3,
# each cell moved onto the spare of its kind nearest it (2.8 and 3.3 um
# in the release layout). Each line names a design cell, the spare that
# takes over its function, and the pin map from the cell's pins to the
# spare's. The function does not change, so the layout stays equal to
# the RTL.

# cell                                                spare              pins (cell pin, spare pin)
eco_move _075734_                                     spare_g059_aoi     {A1 A1 A2 A2 B1 B1 Y Y}
eco_move {u_reg_port.count_rpt_lost\[8\]$_DFF_PP0_}   spare_g058_flop0   {
  CLK CLK  D D  SCD SCD  SCE SCE  RESET_B RESET_B  Q Q
}
