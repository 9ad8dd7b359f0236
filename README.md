# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

Release 1.1 is commit a938fa2. Its `make signoff` from a clean checkout
with an empty build folder is run r22 (`runs/r22_release.rst`), and every
figure below comes from it unless another run is named. The sign-off
verdict is **SIGNOFF PASS** (29 checks passed), and the project's own
checks pass, so every target that they measure is met and
`signoff/pending` is empty. Figures that pass through the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | r22, bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | r22, bench |
| Setup, func, routed | >= 0 ns | ss +0.511 ns (TNS 0), tt +1.604, ff +2.068 | r22 |
| Setup, shift, routed | >= 0 ns | ss +5.031 ns, tt +9.272, ff +10.844 | r22 |
| Hold, func / shift | >= 0 ns | ff +0.109 / +0.109 ns (ss +0.441, tt +0.214) | r22 |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | 3.436 ns at the clk0 pin of P, both modes; latest register 3.243 ns; ff 1.209 ns | r22, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.380 / 0.155 ns, shift 0.460 / 0.211 ns | r22, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.223 / +0.079 ns, shift +0.206 / +0.070 ns | r22, own check |
| Hold buffers | < 8% of cell area | 0.17% | r22, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | r22, own check |
| Static IR drop | <= 3% per rail | 0.28% VDD, 0.26% VSS | r22 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean; clock slew at tt 140.1 ps against 150 | r22 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r22 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,566.34 x 1,833.28 um, 4,704,820 um2, 1.4:1 | r22 |
| Utilization, plan's definition | 46% at the start | 42.4% at the floorplan, 48.3% routed | r22, own check |
| Cells (LANES = 2) | about 38,000 planned | 48,432 synthesized, 57,918 routed | r22 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r22 |
| Mutants | sign-off's bars | 90% all, 85% control | r22 |
| Clock network power at tt | no rise over release 1.0 (20.3 mW) | 17.5 mW | r22, `scripts/clock_power.py` |

The RTL is frozen at commit 7e317c9 (plan, section 10); this release
changes no RTL.

## Closed and open

Release 1.1 closes the insertion delay of clk_core, open in release 1.0
at 4.021 ns. The clock tree was designed again from a measured bound
(plan, section 7): a root at the southwest pin for every stretch of each
band's rib, hubs and taps along the bands, and delay cells only ahead of
the taps and leaves that arrive early. The same release makes every
build output stay under the checkout's `build/`, has `make signoff` fail
when the own checks cannot run, hands off constraints whose driving cells
follow each corner, and removes the met4 supply pins that the LEF lacked.

Open, and listed in the run records: the router can leave a hole in met4
under the deck's minimum hole area, which only the DRC deck checks (seen
once, in run r21, not in r22); the start utilization by the plan's definition is 42.4%
against the 46% from which the locked outline was derived.

Release 1.0 is commit 06d0103, run r14. It still builds from its own
checkout: `git checkout 06d0103`, then `mkdir build` before `make signoff`,
since that release's Makefile expects the build folder to exist.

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


