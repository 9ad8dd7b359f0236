# ------------------------------------------------------------------
# pampero_sic.toml
# Sign-off configuration of the block
# ------------------------------------------------------------------

include = "signoff/pampero_sic.limits.toml"
design = "$design"
patience = 3

# The layout is the final stage unless -D layout= names another, such as
# the metal-only ECO that signoff/pampero_sic_eco.toml judges. That run
# also names the patched sources and their synthesized netlist.
[vars]
layout = "build/pampero_sic/final"
design = "design.json"
synth  = "build/pampero_sic/1_synth.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ==================================================================
# Port budgets beyond the specification's
# ==================================================================

# The scan ports carry no function in func, and the functional ports no
# scan data in shift. Each is still given a budget so that no port is left
# without a delay in either mode. In func the scan budgets are derived
# from the 11.111 ns period: scan_in has 2 ns because a chain may start in
# the clk_fe domain, and scan_out the FEC outputs' 6 ns, since 10 ns would
# leave 0.71 ns, less than a scan flop and a port buffer take at ss.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "fec_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "mac_rpt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ==================================================================
# Macros
# ==================================================================

# Run-time LEF copies carry an antenna gate area on every input pin,
# which the kit's views lack; build/views is made by the flow. The models
# register their inputs with non-blocking updates, so every simulator
# samples them at the same edge.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow"

# ==================================================================
# Goals beyond the specification's
# ==================================================================

# Release 2.0 is the 90 MHz speed grade of clk_core. The specification's
# limit is the longest period allowed, 13.333 ns; the grade holds itself
# to 11.111 ns.
[[goal]]
figure = "period_ns"
max = 11.111

# Release 2.1 brings the workload power at tt to 100 mW at most. The
# SRAM ports and the idle units are clocked only in the phases that use
# them, since release 2.0's 126.5 mW was mostly macro clocks running
# every cycle.
[[goal]]
figure = "power_mw"
max = 100

# The iteration budget holds for every payload size, not only the
# workload's, so the short-payload run is held to it too.
[[goal]]
figure = "short_iteration_budget_cycles"
value = "bench_short_iteration_cycles - (1400 + 448 / bench_lanes)"
max = 0

# ==================================================================
# Extra benches
# ==================================================================

# Payload link and time-out through the FEC turnaround, at the ports. The
# runs count for coverage and mutants beside the bench of design.json.
[[extra_bench]]
top = "turnaround_tb"
files = ["tests/bench/turnaround_tb.sv"]
plusargs = ["+test=prompt", "+test=gaps", "+test=stray", "+test=timeout_edge", "+test=reset_flight", "+test=reset_flight_fe", "+test=deadline_edge", "+test=no_user"]

# Core and MAC resets at the ports, counted for coverage and mutants too.
[[extra_bench]]
top = "reset_tb"
files = ["tests/bench/reset_tb.sv"]
plusargs = ["+test=fe_last_in_reset", "+test=mac_reset_after_report", "+test=core_pulse_in_pass"]

# ==================================================================
# Layout
# ==================================================================

# The SRAM Liberty sets a 0.04 ns slew limit on these pins, which no cell
# of the kit can drive. They are held to the SDC's limit instead.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, which no sky130_fd_sc_hd cell meets"

# Lockup latches sit between clock domains in a scan chain and hold the
# shift data for half a cycle.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while the clock is low"

# ==================================================================
# Crossings
# ==================================================================

# Chain 7 ends in the clk_mac domain, since clk_mac trails the chain order,
# and its last cell drives scan_out[7], which func times against clk_core.
# Which report register ends the chain follows the placement. The scan
# output carries no function in func mode.
[[crossing]]
scheme = "other"
from = ["u_rpt_egress.*"]
to = ["scan_out"]
modes = ["func"]
reason = "last cell of scan chain 7, a clk_mac register, drives scan_out, which has no function in func mode"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_req_sync.meta"]
reason = "four-phase request from a requester on no clock of the block"

# The ingress core clearing flag also gates fe_ready and the front-end skid
# buffer directly, so the port closes at the assertion of rst_core_n. The
# flag rises only with the asynchronous reset and falls only while its
# synchronized copy or the clk_fe end's hold keeps the port closed.
[[crossing]]
scheme = "other"
from = ["u_fe_ingress.core_clearing"]
to = ["fe_ready", "u_fe_ingress.u_fe_skid.*"]
reason = "core clearing flag closing fe_ready and the skid buffer's input at a core reset; it rises only asynchronously and falls only while its synchronized copy or the clk_fe end's hold keeps the port closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_ingress.core_clearing", "u_fe_ingress.fe_clearing", "u_fe_ingress.rd_gray", "u_fe_ingress.core_clear_ack", "u_fe_ingress.u_fe_clearing_sync.q", "u_fe_ingress.wr_gray", "u_rpt_egress.commit_gray", "u_rpt_egress.core_clear_done", "u_rpt_egress.core_clearing", "u_rpt_egress.mac_clearing", "u_rpt_egress.rd_gray", "u_rpt_egress.u_mac_clearing_sync.q"]
reason = "Gray pointers of the two FIFOs and the reset status of each FIFO end, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fe_ingress.fifo_mem"]
reason = "ingress FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_rpt_egress.fifo_mem"]
reason = "report FIFO words, read only behind the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from = ["u_rpt_egress.delivered_gray"]
to = ["u_rpt_egress.lost_in_fifo"]
reason = "count of delivered reports, held through a MAC reset until the core end has taken it, and taken only at the rising edge of the synchronized MAC clearing flag"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_we"]
reason = "held by the four-phase protocol while reg_req is high, and sampled only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n", "rst_mac_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own rst_sync"
