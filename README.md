# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

![Routed layout](doc/images/routed.png)

The block is **not signed off**. The last full sign-off run (r08, at
commit c6406a5, on the RTL frozen at commit 7e317c9) ends in SIGNOFF OPEN:
it passes 27 checks, among them DRC, LVS, antenna, routing, IR drop,
crossings, gate simulation, equivalence, coverage and mutants, and fails
setup on five paths and slew on seven pins. `signoff/pending` lists every
open item with its figure. Figures that pass through the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | bench |
| Setup, func, ss, routed | >= 0 ns | **-0.716 ns** (5 endpoints), open | r08 |
| Setup, shift, ss, routed | >= 0 ns | +4.928 ns | r08 |
| Hold, func and shift, ff (and ss, tt) | >= 0 ns | +0.082 ns worst | r08 |
| Insertion delay, clk_core, ss | <= 3.8 ns | **5.16 to 5.73 ns**, open | r08 |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | 0.571 / 0.216 ns | r08 |
| Group S1 against -0.3 ns, ss / ff | within 0.25 ns | -0.341 / -0.125 ns | r08 |
| Hold buffers | < 8% of cell area | 0.90% | r08 |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | own check |
| Static IR drop | <= 3% per rail | 0.26% | r08 |
| Slew, capacitance | Liberty and SDC limits | **7 slew, 1 capacitance miss**, open | r08 |
| DRC, LVS, antenna | clean | clean | r08 |
| Utilization at the first placement | 46% | 45.9% | r02 |
| Cells (LANES = 2) | about 38,000 planned | 48,432 flat | r01 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r08 |
| Mutants, all / control | 85% / 70% | 90% / 85% | r08 |

The RTL is frozen at commit 7e317c9 (plan, section 10).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench and mutant checks, the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the ten testbench runs in the simulator |
| `make place` | synthesis through detailed placement, with reports in `build/` |
| `make final gds` | clock tree, repair, routing, diodes, fill and the merged GDS |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC and a manifest in `build/handoff/`, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the own checks |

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
| `doc/integration.rst` | pins, hand-off views, skew schedule, power and test for the parent |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `tb/README.rst` | testbench runs and checks |
| `tests/cases/README.rst` | case files written by the reference model |
| `runs/README.rst` | table of runs and their records |

## Open items

`signoff/pending` holds the open items: the setup miss on the write-back
paths into the residual SRAMs, the slew and capacitance misses on long
nets across the middle macro row, and the insertion delay, which three
clock trees missed. The routed-block ECO of run r07 halved the setup miss
but added slew misses, so the final database does not use it.
