# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

Release 1.2 is commit 3cfd8c3. Its `make signoff` from a clean checkout
with an empty build folder is run r27 (`runs/r27_release.rst`), and every
figure below comes from it unless another run is named. The sign-off
verdict is **SIGNOFF PASS** (29 checks passed), and the project's own
checks pass, so every target that they measure is met and
`signoff/pending` is empty. Figures that pass through the SRAMs rest on
their typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | r27, bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | r27, bench |
| Setup, func, routed | >= 0 ns | ss +0.421 ns (TNS 0), tt +1.556, ff +2.039 | r27 |
| Setup, shift, routed | >= 0 ns | ss +4.933 ns, tt +9.281, ff +10.846 | r27 |
| Hold, func | >= 0 ns | ff +0.094 ns, ss +0.379, tt +0.183 | r27 |
| Hold, shift | >= 0 ns | ff +0.094 ns, ss +0.416, tt +0.183 | r27 |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | func 3.327 ns at the clk0 pin of A0, latest register 3.320 ns; shift 3.445 ns at u_rpt_egress.delivered[0]; ff 1.214 / 1.219 ns | r27, own check |
| Insertion delay, clk_fe / clk_mac, ss / ff | <= 3.8 ns | 1.744 / 0.645 ns, 1.565 / 0.571 ns | r27, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.524 / 0.177 ns, shift 0.643 / 0.225 ns | r27, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.198 / +0.073 ns, shift +0.191 / +0.069 ns | r27, own check |
| Hold buffers | < 8% of cell area | 190 cells, 0.13% | r27, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | r27, own check |
| Static IR drop | <= 3% per rail | 0.27% VDD (4.93 mV), 0.26% VSS (4.74 mV) | r27 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean; clock slew at tt 136.9 ps against 150 | r27 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r27 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,535.98 x 1,811.52 um (1.3999:1), 4,593,978 um2; core 2,526.78 x 1,800.64 um | r27 |
| Utilization, plan's definition | 46% at the start | 46.03% at the floorplan (597,015 um2 of cells in 1,297,074 um2), 48.21% placed, 52.95% routed | r27, own check |
| Cells (LANES = 2) | about 38,000 planned | 48,432 synthesized, 57,304 routed | r27 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r27 |
| Mutants | sign-off's bars | 90% all, 85% control | r27 |
| Clock network power at tt | no rise over release 1.1 (17.451 mW) | 17.224 mW | r27, `scripts/clock_power.py` |

The RTL is frozen at commit 7e317c9 (plan, section 10); this release
changes no RTL.

## Closed and open

Release 1.2 derives the outline again from the frozen netlist at the
specified 46% starting utilization, with the keep-outs of the closure
floorplan (plan, section 9): the die is 0.111 mm2 smaller than release
1.1's, taken from the edge strips, the west column and the south-west
block, while the update band, which holds every overflowing gcell, gets
one met5 pitch more. The final stage fills any hole under the deck's
minimum enclosed area on met1 to met5 before the GDS (none formed in r27;
`make holes-fails` shows it acting on planted holes). The leaf trims of
the clock balance keep 0.35 ns from the latest domain, which brings the
clock network under release 1.1's power, and the antenna stage runs
three rounds, with a buffer where a diode did not cure a pin. On the
extracted arrivals of r27 the balance cells that could go are worth
0.014 mW and move no insertion delay or skew, so the routed ECO keeps
them (`runs/r27_release.rst`, section 6).

Open, and listed in the run records:

- The global route overflows the adjusted capacity by 122 tracks in 92
  gcells (r22: 182 in 128), all horizontal, at the west side of the mouth
  of the B0-B1 channel in the update band, where cells fill 30% of the
  area (the band 54%) and the wires are through traffic. The router
  reports free tracks on every edge, within the 25% met1 reserve for pin
  access, and the detailed route ends with no marker; so the block is
  routed with overflow reported against that reserve. Routability-driven
  global placement (run r28) raised it to 158 tracks and was dropped.
- The shift-mode skew at ss is 0.643 ns against 0.7 ns, set by the
  clk_mac registers, which take clk_core through their clock mux.
- The antenna stage needed a buffer at seven pins in r27. The rounds
  converge on this layout; a layout change can still leave a pin, which
  the sign-off antenna check would catch (run r25 failed on one).

Release 1.1 is commit a938fa2, run r22, and release 1.0 is commit 06d0103,
run r14. Each still builds from its own checkout: `git checkout a938fa2`
then `make signoff`; for 1.0, `git checkout 06d0103`, then `mkdir build`
before `make signoff`, since that release's Makefile expects the build
folder to exist.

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
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails` | each own check, the hand-off check, the hole fill, the outline derivation and the floorplan check on their bad inputs (`doc/checks.rst`, section 9) |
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


