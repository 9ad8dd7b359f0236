# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

Release 1.3 is commit dd6abe7. Its `make signoff` from a clean checkout
with an empty build folder is run r39 (`runs/r39_release.rst`), and every
figure below comes from it unless another run is named. The sign-off
verdict is **SIGNOFF PASS** (29 checks passed), and the project's own
checks pass, so every target that they measure is met and
`signoff/pending` is empty. Figures that pass through the SRAMs rest on
their typical-only views and are estimates. A second picture shows the 70
spare cell groups over the macros (`doc/images/spares.png`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | r39, bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | r39, bench |
| Setup, func, routed | >= 0 ns | ss +0.554 ns (TNS 0), tt +1.622, ff +2.084 | r39 |
| Setup, shift, routed | >= 0 ns | ss +5.238 ns, tt +9.389, ff +10.907 | r39 |
| Hold, func | >= 0 ns | ff +0.098 ns, ss +0.417, tt +0.186 | r39 |
| Hold, shift | >= 0 ns | ff +0.098 ns, ss +0.417, tt +0.186 | r39 |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | func and shift 3.321 ns at the clk0 pin of A1; ff 1.199 ns | r39, own check |
| Insertion delay, clk_fe / clk_mac, ss / ff | <= 3.8 ns | 1.767 / 0.644 ns, 1.480 / 0.540 ns | r39, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.483 / 0.162 ns, shift 0.483 / 0.162 ns | r39, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.246 / +0.091 ns, shift +0.240 / +0.087 ns | r39, own check |
| Hold buffers | < 8% of cell area | 199 cells, 0.13% | r39, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | r39, own check |
| Static IR drop | <= 3% per rail | 0.27% VDD (4.94 mV), 0.25% VSS (4.54 mV) | r39 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean; clock slew at tt 129.0 ps against 150 | r39 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 (0 pins before the first repair round) | r39 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,543.34 x 1,816.96 um (1.3998:1), 4,621,147 um2; core 2,534.14 x 1,806.08 um | r39 |
| Utilization, plan's definition | 46% at the start | 45.80% at the floorplan (606,474 um2 of cells, spare cells included, in 1,324,112 um2), 51.72% routed | r39, own check |
| Spare cells | groups within about 150 um of every register | 70 groups, 910 cells, 9,459 um2 (1.56%); 99% of registers within 125 um | r39, own check |
| Cells (LANES = 2) | about 38,000 planned | 48,432 synthesized, 58,052 routed | r39 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r39 |
| Mutants | sign-off's bars | 90% all, 85% control | r39 |
| Clock network power at tt | no rise over release 1.1 (17.451 mW) | 16.668 mW | r39, `scripts/clock_power.py` |

The RTL is frozen at commit 7e317c9 (plan, section 10); this release
changes no RTL.

## Closed and open

Release 1.3 makes the block a base layer for metal-only changes. 70 groups
of spare cells (NAND2, NOR2, two inverters, a buffer, MUX2, XOR2, AOI21,
OAI21 and two scan flops with reset, every input on a tie cell) stand on a
170 um grid over the bands, strips and west column, counted in the
outline, which is derived again at 46% within half a point (plan,
sections 7.5 and 9). `flow/eco_metal.tcl` maps a netlist change onto
them. The rehearsal on the release layout (run r40) moved one AOI and one
scan flop onto spare cells by changing only wires and vias from mcon up:
the XOR of every base layer against the release GDS was empty, and its
sign-off run, which also compares every cell with the release DEF, passed
(integration notes, section 8). The update band
takes one met5 pitch of the datapath band's height, which cut the
global-route overflow from 122 tracks in 92 gcells to 14 in 14. The layout
reads the cell LEF without the diode's antenna gate area, which the router
had counted as gate area of the net, so the repair rounds after the
detailed route start from 0 pins (7 in r27). Each clock mux's test tap
stays where its domain lands near the mean in shift, which brought
shift-mode skew at ss from 0.643 ns to 0.483 ns.

Open, and listed in the run records:

- The global route still overflows the adjusted capacity by 14 tracks in
  14 gcells (r39; r27: 122 in 92), one track each, within 85 um of the
  east edge of B0 near its north and south corners, where the wires out of
  the B0-B1 channel turn west. Keep-outs at the mouth (r31, r34, r35) and
  a wider channel (r32) moved the turn or added overflow elsewhere, so the
  block is routed with that overflow, and the detailed route ends with no
  marker.
- 9 of 10,578 registers lie more than 150 um from a spare group (at most
  279 um), 8 of them corner-turn flops that legalization put in the A0-A1
  channel.
- The bad input that puts a spare flop on a scan chain came with commit
  38c564a, after the release commit; it changes no flow file and was run
  on the release build. Every other bad input ran at the release commit.

Release 1.2 is commit 3cfd8c3 (run r27), release 1.1 commit a938fa2 (run
r22) and release 1.0 commit 06d0103 (run r14). Each still builds from its
own checkout: `git checkout <commit>` then `make signoff`; for 1.0,
`mkdir build` first, since that release's Makefile expects the build
folder to exist.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench and mutant checks, the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the ten testbench runs in the simulator |
| `make place` | synthesis through detailed placement, with reports in `build/` |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS |
| `make eco-metal eco-xor eco-signoff` | a metal-only change from `ECO_CHANGE` mapped onto spare cells of the final database, its base-layer XOR against the release GDS, and its sign-off with the cell comparison (`doc/integration.rst`, section 8) |
| `make spare-list` | the spare cell list `doc/spare_cells.csv` from the final DEF |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC and a manifest in `build/handoff/`, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails eco-fails` | each own check, the hand-off check, the hole fill, the outline derivation, the floorplan check and the ECO's XOR and cell comparison on their bad inputs (`doc/checks.rst`, section 9) |
| `make balance-surplus` | the balance cells of the routed block timed on extracted arrivals, with what removing the surplus would give |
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


