# ------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk_core -period 11.111 [get_ports clk_core]
create_clock -name clk_fe   -period 36.169 [get_ports clk_fe]
create_clock -name clk_mac  -period 20.000 [get_ports clk_mac]

set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Functional clocking and no shift; the clock muxes pass clk_fe and clk_mac
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==================================================================
# Derates, drivers and loads
# ==================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical Liberty view only, so they are derated by 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

set clock_ports [get_ports {clk_core clk_fe clk_mac}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    $data_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 $clock_ports
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {fec_llr_valid fec_llr_data[*] fec_llr_last fec_pl_ready}]

set_max_transition 1.5 [current_design]

# ==================================================================
# Front-end stream, clk_fe
# ==================================================================

set fe_inputs [get_ports {fe_valid fe_data[*] fe_last}]
set outside [at_mean_arrival clk_fe]
set_input_delay  {*}$outside -max 16.0 $fe_inputs
set_input_delay  {*}$outside -min 0.0  $fe_inputs
set_output_delay {*}$outside -max 16.0 [get_ports fe_ready]
set_output_delay {*}$outside -min 0.0  [get_ports fe_ready]

# ==================================================================
# FEC links, clk_core
# ==================================================================

set fec_inputs  [get_ports {fec_llr_ready fec_pl_valid fec_pl_data[*] fec_pl_last fec_pl_crc_ok}]
set fec_outputs [get_ports {fec_llr_valid fec_llr_data[*] fec_llr_last fec_pl_ready}]
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 7.0 $fec_inputs
set_input_delay  {*}$outside -min 0.0 $fec_inputs
set_output_delay {*}$outside -max 6.0 $fec_outputs
set_output_delay {*}$outside -min 0.0 $fec_outputs

# ==================================================================
# Report stream, clk_mac
# ==================================================================

set outside [at_mean_arrival clk_mac]
set_input_delay  {*}$outside -max 8.0 [get_ports mac_rpt_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports mac_rpt_ready]
set_output_delay {*}$outside -max 8.0 [get_ports {mac_rpt_valid mac_rpt_data[*] mac_rpt_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {mac_rpt_valid mac_rpt_data[*] mac_rpt_last}]

# ==================================================================
# Scan ports, clk_core
# ==================================================================

# Scan data carry no function in func, and these budgets are not a
# neighbour's figures: they are derived from the 11.111 ns period.
# scan_in keeps 2 ns, leaving 8.71 ns after the setup uncertainty, since
# the first flop of a chain may sit in the clk_fe domain, where the path
# is a crossing bounded by one clk_core period. scan_out is given the FEC
# outputs' 6 ns, leaving 4.71 ns: a 10 ns budget would leave 0.71 ns,
# less than a scan flop's clock-to-output and a port buffer at ss, and
# the longest chain end to its pin took 2.78 ns at 75 MHz.
set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 2.0 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# ==================================================================
# Register port, asynchronous
# ==================================================================

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

# The requester runs on no clock of the block. reg_req is synchronized,
# and address, data and reg_rdata hold while the handshake is in a phase,
# so these paths are bounded by one clk_core period, 11.1 ns, and have no
# hold check. The zero input delay only gives the bound a start.
set_input_delay 0.0 -clock clk_core $reg_inputs
set_max_delay 11.1 -ignore_clock_latency -from $reg_inputs
set_false_path -hold -from $reg_inputs
set_max_delay 11.1 -ignore_clock_latency -to $reg_outputs
set_false_path -hold -to $reg_outputs

# ==================================================================
# Resets, asynchronous
# ==================================================================

# Each reset is asserted asynchronously and released through its own
# synchronizer, so the raw reset is bounded by one clk_core period, the
# shortest of the three, and has no hold check.
set reset_ports [get_ports {rst_core_n rst_fe_n rst_mac_n}]
set_max_delay 11.1 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ==================================================================
# Clock-domain crossings
# ==================================================================

# clk_fe to clk_core and back: Gray pointers of the ingress FIFO through
# two-flop synchronizers, the FIFO words read only behind them, and the
# reset status of each end. Each bound is the shorter period of the two
# clocks, clk_core's 11.111 ns, rounded down to 11.1 ns, so that the
# pointer bits arrive within one cycle of either end of each other.
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]

# The core clearing flag closes fe_ready asynchronously at a core reset.
# Its only clocked change is its fall, which comes while its synchronized
# copy or the clk_fe end's own hold still keeps fe_ready low (assertion
# a_port_closed_at_clearing_fall in fe_ingress), so no clocked transition
# of the flag reaches the port.
set_false_path -from [get_cells {u_fe_ingress.core_clearing$*}] -to [get_ports fe_ready]

# clk_core to clk_mac and back: the same scheme for the report FIFO, with
# the same bound, clk_core being the shorter period against clk_mac's 20 ns
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_max_delay 11.1 -ignore_clock_latency -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]
