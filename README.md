# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd,
with nine SRAM macros, three clocks and two modes (`func`, `shift`).

The main line carries **release 2.0, the 90 MHz speed grade** of
clk_core. The 75 MHz product is release 1.4.1, which is built from its
release commit (below).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

## Release 2.0: clk_core at 90 MHz

Release 2.0 is commit 2153315, run r49 (`runs/r49_release.rst`): `make
signoff` from a clean checkout with an empty build folder, **SIGNOFF
PASS**, 29 checks passed, with an empty pending list, and every own
check passed. It has the function of release 1.4.1 (STATUS.FEC_TIMEOUT,
CONFIG.REVISION = 1), folded into the RTL, on a new full-mask base laid
out afresh at 11.111 ns (plan, section 16). The RTL is that of release
1.3 with revision 1 folded in, frozen for the grade at commit fb3c041:
every path class had at least 0.685 ns at placement at 11.111 ns, over
the bar of 0.56 ns, so none was changed (design review, section 10). The
commits after 2153315 change no file that `make signoff` reads: they add
the run records, the documents, the pictures that r49 drew, the metal-only
rehearsal's change file and its wrong connection, the bench period of
`make sim` and the floorplan check's count of the channel spares.

Figures that pass through the SRAMs rest on their typical-only views and
are estimates. Every figure below comes from run r49 unless another run is
named. Run r48, the first clean-checkout sign-off, failed on the slew at
one clock rib driver (1.544 ns against 1.5 ns); commit 2153315 widens the
wires of the two longest clock roots (`runs/r48_release_candidate.rst`).
The pictures show the routed layout and the 82 spare cell groups
over the macros (`doc/images/spares.png`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | r49, goal |
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,215 (K = 40) | r49, bench at 11.111 ns |
| Four users in one subslot | 15,625 cycles | 13,509 cycles | r49, bench |
| Setup, func, routed | >= 0 ns | ss +0.404 ns (TNS 0), tt +2.114, ff +2.723 | r49 |
| Setup, shift, routed | >= 0 ns | ss +5.655 ns, tt +9.580, ff +11.011 | r49 |
| Hold, func | >= 0 ns | ff +0.099 ns, ss +0.345, tt +0.179 | r49 |
| Hold, shift | >= 0 ns | ff +0.099 ns, ss +0.345, tt +0.179 | r49 |
| Path classes at placement, ss | RTL changed under 0.56 ns | least +0.685 ns (macro inputs), write-backs +0.700 ns; none changed | r45, `flow/path_classes.tcl` |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | func and shift 3.537 ns at a residual SRAM's clk0; ff 1.247 ns | r49, own check |
| Insertion delay, clk_fe / clk_mac, ss / ff, late derate | <= 3.8 ns | 1.920 / 0.706 ns, 1.368 / 0.506 ns | r49, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.497 / 0.169 ns, shift 0.497 / 0.169 ns | r49, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.239 / +0.090 ns, shift +0.235 / +0.086 ns | r49, own check |
| Hold buffers | < 8% of cell area | 167 cells, 730.7 um2, 0.10% | r49, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles; forward hits 1, 2 and 1 at 0, 1 and 2 edges | r49, own check |
| Static IR drop | <= 3% per rail | 0.31% VDD (5.55 mV), 0.28% VSS (5.04 mV) | r49 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean (worst clock slew 144.7 ps) | r49 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r49 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,547.48 x 1,819.68 um (1.4000:1), 4,635,598 um2 | r49 |
| Utilization, plan's definition | 46% at the start | 46.16% at the floorplan, 52.36% routed | r49, own check |
| Spare cells | every register within 150 um of a group | 82 groups, 1,066 cells; 0 registers over 150 um, at most 139.3 um | r49, own check |
| Global route overflow | none | 27 tracks, at most 1 a gcell (open, below) | r49 |
| Scan chains | 8 chains, every bit shifts | 6 of 1,322 cells and 2 of 1,323, 96 of 96 bits on each | r49, own check |
| Cells (LANES = 2) | 76,000 at most; about 38,000 planned | 50,662 synthesized (50,653 and 9 SRAMs), 61,062 routed | r49, r47 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% | r49 |
| Mutants | sign-off's bars | 90% all, 85% control | r49 |
| Power at tt, workload | reported | 126.5 mW (estimate) | r49 |
| Clock network power at tt | reported | 19.99 mW, against 16.67 mW at 75 MHz (release 1.4.1) | r49, `scripts/clock_power.py` |


## The 75 MHz product: release 1.4.1

Release 1.4.1 (commit 4fd7cc0, run r44) stays the 75 MHz product: release
1.3's base layer with metal revision 1, SIGNOFF PASS for both. `make
release-1.4.1` exports that commit from the repository's history into
`build/release_1.4.1/source`, builds it there with its own Makefile, bench
and configuration (`make signoff`), and checks the 29 digests of the base
(`runs/r39_base_digests.txt`) and the 53 of the revision
(`runs/r43_revision1_digests.txt`) again. Run r46 did so: both sign-offs
SIGNOFF PASS, 29 of 29 and 53 of 53 digests matched
(`runs/r46_release_1_4_1_rebuild.rst`). No locked copy of the limits and
testbench stands beside the export, so sign-off's lock check reads N/A there: the masks are held by
the digests, and the bench is the commit's own. An export beside the
checkout would compare release 1.3's bench with the present one and stop.
The target needs the full history and stops with a plain message in a
shallow clone.

Releases 1.3 (dd6abe7, r39), 1.2 (3cfd8c3, r27), 1.1 (a938fa2, r22) and
1.0 (06d0103, r14) build the same way with `make release-build
RELEASE=1.3` (or 1.2, 1.1, 1.0); this was not run for them in release
2.0. Release 1.4 (eacc1c4, r42) ended SIGNOFF OPEN and is not signed off.

## Closed and open

Closed in release 2.0:

- Revision 1 in the RTL: `rtl/` and `tb/` are those of revision 1's
  patches, the bench is the locked one and runs every run of
  `tb/runs.txt` at 11.111 ns, and CONFIG.REVISION reads 1 as the revision
  of the register map (interface, section 7).
- The grade's timing at 11.111 ns in both modes at ss, tt and ff, with the
  port budgets of the specification, the scan budgets derived again and
  the crossing bounds at 11.1 ns (plan, section 16).
- Every path class measured at placement before any RTL change; none
  under 0.56 ns, so no RTL change (design review, section 10, M1 to M5).
- The read-modify-write check sees a forward hit at each of the three
  distances from a detection read to its RE's write-back.
- Spare reach (J3): every register within 150 um of a group (139.3 um
  at most), with 12 groups added in the channels and the east strip.
- The synthesized count per unit against release 1.3 and revision 1
  (design review, section 9, N1; `runs/r47_cell_counts.rst`).
- The slew at the far clock roots: roots that reach over 2.5 mm take
  double-width wires (run r48 failed on 1.544 ns at one rib driver).

Open, and listed in the run records:

- The global route still overflows, by 27 tracks at most 1 a gcell
  (163 with the bands of release 1.3, run r45), at the top of the
  datapath band beside B0's port-0 face and in the south strip beside
  H0. The cut through the bands at the east end of A0 and B0 carries
  about as many wires as it has tracks. Three attempts were made: one
  met5 pitch moved from the datapath band to the update band (163 to 38,
  kept), routability-driven global placement (the placer gave the same
  placement) and a fence for res_rmw and res_store east of the cut (469
  after 20 repair iterations, dropped). The detailed route ends with no
  marker.
- The RTL check proves 9,449 of 10,585 next states and leaves the rest to its
  random runs (0 differences).
- At the release commit, CI's floorplan check (not part of `make
  signoff`) failed the channel use at 1.02% of the cell area, since it
  counted the twelve channel spare groups as placed cells. Commit 412860a
  counts them apart (0.79%); no flow file changed (`runs/r49_release.rst`,
  section 4).
- The metal-only stage was rehearsed on the 2.0 base by r45 (two cells
  moved onto spares, XOR clean, its sign-off configuration run without
  `--record`); no metal revision of release 2.0 exists.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench, coverage and mutant checks, the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the eleven testbench runs in the simulator |
| `make place` | synthesis through detailed placement, with reports and path classes in `build/` |
| `make synth-units` | synthesis with the unit hierarchy kept, for the count by unit |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS |
| `make signoff` | the release: the block from a clean checkout to GDS, its sign-off with `--record` and the own checks |
| `make release-1.4.1` | the 75 MHz product exported from commit 4fd7cc0 into the build folder, built with its own flow and held to its 29 base and 53 revision digests; `make release-build RELEASE=1.0` to `1.3` for the earlier releases |
| `make eco-metal eco-xor eco-signoff ECO_CHANGE=FILE` | a metal-only change file on spare cells of the final database, the XOR of its base layers against the base GDS, and its sign-off with [frozen] (`doc/integration.rst`, section 8); `tests/cases/eco/rehearsal.tcl` is the rehearsal on the 2.0 base |
| `make spare-list` | the spare cell list `doc/spare_cells.csv` from the final DEF |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC, spare list, register map, scan chain order and a manifest in `build/handoff/`, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails` | each own check, the hand-off check, the hole fill, the outline derivation and the floorplan check on their bad inputs (`doc/checks.rst`, section 9); `make eco-fails ECO_CHANGE=FILE` does the same for the metal-only checks |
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
| `doc/plan.rst` | specification: data flow, arithmetic, units, memories, clocks, floorplan; section 16 for the 90 MHz grade |
| `doc/interface.rst` | ports, links, reports, resets, registers and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | pins, hand-off views, skew schedule, register port, resets, power and test for the parent |
| `doc/pins_table.rst` | every pin with its layer and place, generated from the final DEF by `scripts/pin_table.py` |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `tb/README.rst` | testbench runs and checks |
| `tests/cases/README.rst` | case files written by the reference model |
| `runs/README.rst` | table of runs and their records |
