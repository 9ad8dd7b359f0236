# ------------------------------------------------------------------
# fec_timeout.tcl
# Metal revision 1: gate-level change on spare group 058
# ------------------------------------------------------------------
#
# Change file of flow/eco_metal.tcl for eco/rtl.patch, on the routed
# database of release 1.3. Every cell comes from spare group 058, which
# lies between the STATUS sticky flops and the read data flops.
#
# Existing nets that the change reads:
#   _007770_                 status_clear (write to STATUS)
#   net6045                  reg_wdata[3] after its input buffer
#   u_sic_ctrl.cnt_timeout   time-out count pulse
#   _007635_                 address decode of STATUS
#   net6742                  read_value[3] of every other register
#   _002834_, _007634_       address decode of CONFIG, low when selected
#   _018010_                 read_value[4] of every other register

# ==================================================================
# FEC_TIMEOUT register
# ==================================================================

# The flop keeps its instance name, as every spare of the change does,
# and holds the RTL register u_reg_port.sticky[3], which the hand-off's
# register map lists. It takes the leaf clock, reset and scan enable of
# sticky[2], and the place after sticky[2] in its chain.
eco_use spare_g058_flop0
eco_register spare_g058_flop0 {u_reg_port.sticky[3]}
eco_net eco1_fec_timeout

eco_connect spare_g058_flop0 CLK     clk_leaf_57_out
eco_connect spare_g058_flop0 RESET_B net4981
eco_connect spare_g058_flop0 SCE     net600
eco_connect spare_g058_flop0 SCD     {u_reg_port.sticky\[2\]}
eco_connect spare_g058_flop0 Q       eco1_fec_timeout
eco_repin   {u_reg_port.count_win_ok\[0\]$_DFF_PP0_} SCD eco1_fec_timeout

# ==================================================================
# Next state
# ==================================================================

# sticky[3] <= cnt_timeout | (sticky[3] & !(status_clear & reg_wdata[3]))
eco_net eco1_clear_n
eco_use spare_g058_nand2
eco_connect spare_g058_nand2 A _007770_
eco_connect spare_g058_nand2 B net6045
eco_connect spare_g058_nand2 Y eco1_clear_n

eco_net eco1_next_n
eco_use spare_g058_aoi
eco_connect spare_g058_aoi A1 eco1_clear_n
eco_connect spare_g058_aoi A2 eco1_fec_timeout
eco_connect spare_g058_aoi B1 u_sic_ctrl.cnt_timeout
eco_connect spare_g058_aoi Y  eco1_next_n

eco_net eco1_next
eco_use spare_g058_inv0
eco_connect spare_g058_inv0 A eco1_next_n
eco_connect spare_g058_inv0 Y eco1_next
eco_connect spare_g058_flop0 D eco1_next

# ==================================================================
# Read data
# ==================================================================

# STATUS bit 3. Every other register's term is 0 while STATUS is
# addressed, so the mux stands for an OR.
eco_net eco1_read_3
eco_use spare_g058_mux2
eco_connect spare_g058_mux2 A0 net6742
eco_connect spare_g058_mux2 A1 eco1_fec_timeout
eco_connect spare_g058_mux2 S  _007635_
eco_connect spare_g058_mux2 X  eco1_read_3
eco_repin   _047985_ B1 eco1_read_3

# CONFIG bit 4, REVISION 1
eco_net eco1_read_4_n
eco_use spare_g058_inv1
eco_connect spare_g058_inv1 A _018010_
eco_connect spare_g058_inv1 Y eco1_read_4_n

eco_net eco1_read_4
eco_use spare_g058_oai
eco_connect spare_g058_oai A1 _002834_
eco_connect spare_g058_oai A2 _007634_
eco_connect spare_g058_oai B1 eco1_read_4_n
eco_connect spare_g058_oai Y  eco1_read_4
eco_repin   _058001_ A2 eco1_read_4
