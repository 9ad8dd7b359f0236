# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

Release 1.0 is commit 06d0103. Its `make signoff` from a clean
checkout with an empty build folder is run r14 (`runs/r14_release.rst`),
and every figure below comes from it unless another run is named. The
sign-off verdict is **SIGNOFF PASS** (29 checks passed). The project's own
clock check still fails on one target, the insertion delay of clk_core
(4.021 ns against 3.8 ns), which stays open in `signoff/pending`. Figures that
pass through the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | r14, bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | r14, bench |
| Setup, func, ss, routed | >= 0 ns | +0.472 ns (TNS 0); tt +1.619, ff +2.092 | r14 |
| Setup, shift, ss, routed | >= 0 ns | +5.296 ns | r14 |
| Hold, func / shift, ff | >= 0 ns | +0.101 / +0.101 ns (ss +0.451, tt +0.212) | r14 |
| Insertion delay, clk_core, ss, late | <= 3.8 ns | **4.021 ns** at the clk0 pin of P, open; ff 1.426 ns; latest register 3.79 ns (mean) | r14 |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | 0.563 / 0.189 ns | r14 |
| Group S1 against +0.3 ns, ss / ff | within 0.25 ns | +0.267 / +0.096 ns (shift +0.276 / +0.097 ns) | r14 |
| Hold buffers | < 8% of cell area | 0.10% | r14 |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | r14, own check |
| Static IR drop | <= 3% per rail | 0.284% VDD, 0.263% VSS | r14 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | r14 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r14 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,566.34 x 1,833.28 um, 4,704,820 um2, 1.4:1 | r14 |
| Utilization, plan's definition | 46% at the start | 42.4% at the floorplan, 48.6% routed | r14 |
| Cells (LANES = 2) | about 38,000 planned | 48,432 synthesized, 58,452 routed | r14 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r14 |
| Mutants | sign-off's bars | 90% all, 85% control | r14 |

The RTL is frozen at commit 7e317c9 (plan, section 10); this release
changes no RTL.

## Closed and open

Closed since the first full pass: the floorplan of three macro rows, each
facing cells on both port faces, with 150 um channels in the residual
rows (setup now met, slew and load clean); a designed clock tree with the
clock gates cloned into its leaf stage (5.16 to 5.73 ns down to
4.02 ns with the late derate); the macro offset re-derived from placed and routed
slacks; test-enable trees built and repaired; the routed-block ECO judged
on its own routes and kept only where no class is worse; the hand-off
views built and checked (`make views-handoff`).

Open, in `signoff/pending`: the insertion delay of clk_core, 4.021 ns at ss with the late derate against 3.8 ns, measured by the project's clock check (`doc/checks.rst`, section 3). Three tree structures missed it, and the cause is the distance of 4.3 mm from the southwest pin to the farthest sinks, over seven stages of 0.4 to 0.8 ns each at ss. The parent must take 4.021 ns as the latency of the clk_core pin (integration notes, section 3).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench and mutant checks, the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the ten testbench runs in the simulator |
| `make place` | synthesis through detailed placement, with reports in `build/` |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC and a manifest in `build/handoff/`, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make signoff` | everything from a clean checkout to GDS, the ECO judged on its own routes included, then the sign-off command with `--record` and the own checks |

The project needs the sign-off command `signoff` (configured in
`signoff/pampero_sic.toml`, with the specification's limits in
`signoff/pampero_sic.limits.toml`), the PDK in `$PDK_ROOT`, Verilator,
Yosys, OpenROAD and KLayout, and the four tools named in `tools/`, whose
`README.rst` gives their versions and the step each one runs.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: data flow, arithmetic, units, memories, clocks, floorplan |
| `doc/interface.rst` | ports, links, reports, resets, registers and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | pins, hand-off views, skew schedule, register port, resets, power and test for the parent |
| `doc/pins_table.rst` | every pin with its layer and place, generated from the final DEF by `scripts/pin_table.py` |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `tb/README.rst` | testbench runs and checks |
| `tests/cases/README.rst` | case files written by the reference model |
| `runs/README.rst` | table of runs and their records |


