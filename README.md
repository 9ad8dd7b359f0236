# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd,
with nine SRAM macros, three clocks and two modes (`func`, `shift`).

The main line carries **release 2.1, the power recovery of the 90 MHz
grade** of clk_core. Release 2.0, the first 90 MHz release, and release
1.4.1, the 75 MHz product, are built from their release commits (below).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

## Release 2.1: the 90 MHz grade at 83.5 mW

Release 2.1 is commit 9b30563, run r55 (`runs/r55_release.rst`): `make
signoff` from a clean checkout with an empty build folder, **SIGNOFF
PASS**, 29 checks passed, with an empty pending list, and every own
check passed. It has the function, ports, registers and cycle counts of
release 2.0 and brings the workload power at tt from 126.5 mW to
83.5 mW. Each SRAM port's clock runs behind a clock gate only in the
phases that use the port, and the idle units' registers (the residual
update datapath, the residual read captures, the correlator accumulators
and the report FIFO's words) stop through the FEC turnaround and between
windows (plan, section 17). The RTL freeze is commit cc5c34a. The
commits after 9b30563 change no file that `make signoff` reads: they
add the run records, the documents and the pictures of r55.

Figures that pass through the SRAMs rest on their typical-only views and
are estimates. Every figure below comes from run r55 unless another run
is named. The first two release candidates (runs r53 and r54) failed the
clock slew limit at tt on one and two gate clones; the clock taps and the
gate clones were then sized for it (`runs/r53_release_candidate.rst`,
`runs/r54_release_candidate.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 83.5 mW (estimate), against 126.5 mW in release 2.0 | r55, goal |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | r55, goal |
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,215 (K = 40) | r55, bench at 11.111 ns |
| Four users in one subslot | 15,625 cycles | 13,509 cycles | r55, bench |
| Setup, func, routed | >= 0 ns | ss +0.396 ns (TNS 0), tt +1.871, ff +2.615 | r55 |
| Setup, shift, routed | >= 0 ns | ss +6.705 ns, tt +9.949, ff +11.201 | r55 |
| Hold, func | >= 0 ns | ff +0.093 ns, ss +0.356, tt +0.160 | r55 |
| Hold, shift | >= 0 ns | ff +0.093 ns, ss +0.393, tt +0.160 | r55 |
| Path classes at placement, ss | RTL changed under 0.56 ns | least +0.755 ns (macro inputs), gate enables +9.047 (macros) and +6.178 ns (units) | r52, `flow/path_classes.tcl` |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | func and shift 3.529 ns at a residual SRAM's clk1; ff 1.275 ns | r55, own check |
| Insertion delay, clk_fe / clk_mac, ss / ff, late derate | <= 3.8 ns | 1.734 / 0.629 ns, 1.449 / 0.536 ns | r55, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.568 / 0.192 ns, shift 0.568 / 0.192 ns | r55, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.174 / +0.067 ns, shift +0.173 / +0.065 ns | r55, own check |
| Clock slew at tt | <= 150 ps | 127.3 ps | r55 |
| Hold buffers | < 8% of cell area | 194 cells, 980.9 um2, 0.14% | r55, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles; forward hits 1, 2 and 1 at 0, 1 and 2 edges | r55, own check |
| Static IR drop | <= 3% per rail | 0.20% VDD (3.51 mV), 0.18% VSS (3.20 mV) | r55 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r55 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,547.48 x 1,819.68 um (1.4000:1), 4,635,598 um2 | r55 |
| Utilization, plan's definition | 46% at the start | 46.18% at the floorplan, 53.44% routed | r55, own check |
| Spare cells | every register within 150 um of a group | 82 groups, 1,066 cells; 2 registers over 150 um (160.5 and 205.6 um, open) | r55, own check |
| Global route overflow | none | 5 tracks, at most 1 a gcell (open, below) | r55 |
| Scan chains | 8 chains, every bit shifts | 4 of 1,326 cells and 4 of 1,327, 96 of 96 bits on each | r55, own check |
| Cells (LANES = 2) | 76,000 at most; about 38,000 planned | 51,108 synthesized (51,099 and 9 SRAMs), 61,415 routed | r55 |
| Coverage, lines / branches | 90% | 97.9% / 96.0% | r55 |
| Mutants | sign-off's bars | 86.7% all, 90% control | r55 |
| Macro clock edges per user | reported | 264 to 1,110 a port, against 6,072 in release 2.0 | r55, `make power-split` |

The workload power is split below (sign-off's power at tt, `make
power-split`, runs r51 and r55).

| Part | Release 2.0 (r51) | Release 2.1 (r55) |
|---|---|---|
| SRAM adder of the specification | 45.0 | 45.0 |
| SRAMs' own Liberty power | 43.4 | 4.9 |
| Clock network | 20.0 | 19.7 |
| Registers of the units | 14.1 | 10.0 |
| Logic of the units | 4.0 | 3.8 |
| Total | 126.5 | 83.5 |

## Earlier releases: 2.0 and the 75 MHz product, 1.4.1

Release 2.0 (commit 2153315, run r49) is the first 90 MHz release, at
126.5 mW. `make release-build RELEASE=2.0` exports that commit from the
repository's history into `build/release_2.0/source`, builds it there
with its own Makefile, bench and configuration (`make signoff`), and
checks its final DEF and all 52 GDS layers against
`runs/r50_release_2_0_digests.txt`. Run r49 kept no digests, so these
were taken from run r50's rebuild, whose sign-off figures equal r49's to
the digits recorded; a rebuild at another placement density fails them
(28 of 53 differ, `make release-digest-fails`).

Release 1.4.1 (commit 4fd7cc0, run r44) stays the 75 MHz product: release
1.3's base layer with metal revision 1, SIGNOFF PASS for both. `make
release-1.4.1` builds it the same way and checks the 29 digests of the
base (`runs/r39_base_digests.txt`) and the 53 of the revision
(`runs/r43_revision1_digests.txt`); run r46 did so, 29 of 29 and 53 of
53. No locked copy of the limits and testbench stands beside an export,
so sign-off's lock check reads N/A there: the masks are held by the
digests, and the bench is the commit's own. These targets need the full
history and stop with a plain message in a shallow clone.

Releases 1.3 (dd6abe7, r39), 1.2 (3cfd8c3, r27), 1.1 (a938fa2, r22) and
1.0 (06d0103, r14) build with `make release-build RELEASE=1.3` (or 1.2,
1.1, 1.0). Run r50 rebuilt release 1.3: SIGNOFF PASS and 29 of 29 base
digests. Releases 1.0 to 1.2 were not rebuilt. Release 1.4 (eacc1c4,
r42) ended SIGNOFF OPEN and is not signed off.

## Closed and open

Closed in release 2.1:

- Workload power at tt at most 100 mW (a goal in the project's sign-off
  configuration): 83.5 mW, against 126.5 mW for release 2.0.
- Macro clock gates on every SRAM port, with enables from registers, one
  stage earlier than the buf_4 leaf they replace since an sdlclkp_4 at
  the pin took 0.118 ns more at ss (design review, section 12, Q2).
- Unit gates chosen from the power split, with the payload link, the
  window manager and exchange state and the register port left on the
  free-running clock; the three turnaround cases are shown unchanged by
  the locked runs fec_timeout and deadline and by the project's
  turnaround bench, and all fifteen port logs equal release 2.0's (Q1).
- RTL checks of an access on a stopped port and of a read behind a held
  write, each failing on its bad input.
- Every path class at least 0.755 ns at placement on the release's RTL
  (run r52), after four RTL changes that the placed trial of the first
  gated RTL called for (plan, section 17.5).
- Release 2.0 rebuilt and held to digests (P3, Q4); release 1.3 rebuilt.
- `make signoff` runs the floorplan check on the release's placed
  database, and CI passes on the release commit (P2).
- One more attempt at the global-route overflow aimed at the cut east of
  the hub (P1, run r52): the cut no longer overflows on release 2.1's
  RTL, with or without the partial blockage, which was dropped.

Open, and listed in the run records:

- The global route still overflows, by 5 tracks, at most 1 a gcell (one at the cut east of the hub, the rest in the update band and beside B1), beside the west edge
  of A1 and B1 in the update band. The detailed route ends with no
  marker.
- Spare reach: two capture flops of the channel store,
  u_chest.h1_p0_data[0] and h0_p0_data[0], were legalized into the
  channel between H0 and H1, 205.6 and 160.5 um from the nearest group
  (every other register within 150 um, 99% within 125.7 um).
- One mutant survives in the new fill clock enable (fe_ingress's next
  fill window at an acceptance): it needs a fill word popped in the
  cycle of an acceptance, which the front end's clock, 3.25 times slower
  than clk_core, never gives. The mutant bars are met (86.7% of all and 90% in control logic).
- The RTL check proves 9,489 of 10,635 next states and leaves the rest to its
  random runs (0 differences).
- No metal revision of release 2.1 exists; its metal-only stage and
  spare groups are those of release 2.0.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench, coverage and mutant checks, the turnaround and gate benches and the gate checks' bad inputs, the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the eleven testbench runs in the simulator |
| `make turnaround` | the project's turnaround bench (four runs); `make turnaround-compare` runs it and the eleven runs on release 2.0's RTL and on the present RTL and requires identical port logs |
| `make power-split` | sign-off's workload power split into the SRAM adder, each macro's ports, the clock network and each unit's registers and logic, with the macro clock edges per user |
| `make place` | synthesis through detailed placement, with reports and path classes in `build/` |
| `make synth-units` | synthesis with the unit hierarchy kept, for the count by unit |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS |
| `make signoff` | the release: the block from a clean checkout to GDS, its sign-off with `--record` and the own checks |
| `make release-build RELEASE=2.0` | release 2.0 exported from commit 2153315 into the build folder, built with its own flow and held to its 53 digests; `make release-1.4.1` does the same for the 75 MHz product (29 base and 53 revision digests), and `RELEASE=1.0` to `1.3` for the earlier releases |
| `make release-digest-fails` | release 2.0 rebuilt at another placement density, which must fail its digests |
| `make eco-metal eco-xor eco-signoff ECO_CHANGE=FILE` | a metal-only change file on spare cells of the final database, the XOR of its base layers against the base GDS, and its sign-off with [frozen] (`doc/integration.rst`, section 8); `tests/cases/eco/rehearsal.tcl` is the rehearsal on the 2.0 base |
| `make spare-list` | the spare cell list `doc/spare_cells.csv` from the final DEF |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC, spare list, register map, scan chain order and a manifest in `build/handoff/`, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails gate-checks-fails turnaround-fails` | each own check, the hand-off check, the hole fill, the outline derivation and the floorplan check on their bad inputs (`doc/checks.rst`, section 9); `make eco-fails ECO_CHANGE=FILE` does the same for the metal-only checks |
| `make balance-surplus` | the balance cells of the routed block timed on extracted arrivals, with what removing the surplus would give |

The project needs the sign-off command `signoff` (configured in
`signoff/pampero_sic.toml` and, for a metal revision,
`signoff/pampero_sic_eco.toml`, with the specification's limits in
`signoff/pampero_sic.limits.toml`), the PDK in `$PDK_ROOT`, Verilator,
Yosys, OpenROAD and KLayout, and the four tools named in `tools/`, whose
`README.rst` gives their versions and the step each one runs.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: data flow, arithmetic, units, memories, clocks, floorplan; section 16 for the 90 MHz grade and section 17 for its power recovery |
| `doc/interface.rst` | ports, links, reports, resets, registers and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | pins, hand-off views, skew schedule, register port, resets, power and test for the parent |
| `doc/pins_table.rst` | every pin with its layer and place, generated from the final DEF by `scripts/pin_table.py` |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `tb/README.rst` | testbench runs and checks |
| `tests/cases/README.rst` | case files written by the reference model |
| `runs/README.rst` | table of runs and their records |
