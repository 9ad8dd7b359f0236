# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd,
with nine SRAM macros, three clocks and two modes (`func`, `shift`).

The main line carries **release 2.2, the 90 MHz grade of release 2.1
in two floorplans**: **east**, the block on the edges of the
specification (front end west, FEC links east, report, register and test
ports south, clk_core at the southwest corner), and **north**, for a
second gateway chip that puts the FEC block to the north, the front end
to the south and the MAC processor to the east and feeds clk_core from
the southeast corner. Both are built from the same RTL, netlist,
constraints, limits, bench and flow stages; each floorplan's edge map
(`flow/edge_maps/east.map`, `north.map`) gives its pin edges, clock
corner, supply edges, macro row order and cell column, and the same
scripts derive the rest from it (plan, section 18). Releases 2.1, 2.0
and 1.4.1 are built from their release commits (below).

<img src="doc/images/routed.png" alt="Routed layout, east floorplan" width="480">

The routed north floorplan is `doc/images/north_routed.png`.

## Release 2.2: two floorplans at 90 MHz

Release 2.2 is commit 12519e9, run r58 (`runs/r58_release.rst`): `make
signoff` from a clean checkout with an empty build folder, which signed
off both floorplans side by side, **SIGNOFF PASS** for each with 29
checks passed, an empty pending list and every own check passed, and
wrote the digests of both layouts (`runs/r58_east_digests.txt`,
`runs/r58_north_digests.txt`). CI passed on 12519e9 from a clean clone
with an empty HOME in 16 min 32 s. The RTL is release 2.1's (freeze
cc5c34a). Commit ff668f3 changes the Makefile rule that stops make on a
missing file of a held layout, without which `make views-handoff` stopped
after `make signoff` at 12519e9; the hand-off views of both floorplans
were made with it on r58's build, and every hand-off check passed. The
other commits after 12519e9 add records, documents and pictures.

Figures that pass through the SRAMs rest on their typical-only views and
are estimates. Every figure comes from run r58 unless another run is
named; the placed classes come from run r57, whose final DEFs are
byte-identical to r58's.

The targets of both floorplans are given below.

| Target | Limit | East | North |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 84.1 mW | 82.5 mW |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | 11.111 ns |
| Iteration / four users | 1,624 / 15,625 cycles | 1,314 (K = 40: 1,215) / 13,509 | the same RTL and bench |
| Setup, func, ss / tt / ff | >= 0 ns | +0.635 / +1.918 / +2.677 ns | +0.413 / +2.232 / +2.849 ns |
| Setup, shift, ss / tt / ff | >= 0 ns | +6.602 / +9.915 / +11.203 ns | +6.628 / +9.911 / +11.170 ns |
| Hold, func and shift, ff / ss / tt | >= 0 ns | +0.102 / +0.375 (shift +0.448) / +0.184 ns | +0.087 / +0.345 (shift +0.415) / +0.162 ns |
| Path classes at placement, ss | at least 0.56 ns each | least +0.660 ns (macro inputs) | least +0.716 ns (macro inputs) |
| clk_core insertion, ss late derate / ff | <= 3.8 ns | 3.637 / 1.301 ns | 3.451 / 1.199 ns |
| clk_fe, clk_mac insertion, ss / ff | <= 3.8 ns | 1.724 / 0.640, 1.425 / 0.527 ns | 2.085 / 0.763, 1.476 / 0.538 ns |
| Skew, ss / ff, func and shift | <= 0.7 ns | 0.603 / 0.198 ns | 0.684 / 0.207 ns |
| S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.203 / +0.078, shift +0.208 / +0.076 ns | func +0.234 / +0.070, shift +0.226 / +0.065 ns |
| Clock slew at tt | <= 150 ps | 124.6 ps | 118.6 ps |
| Hold buffers | < 8% of cell area | 214 cells, 0.14% | 220 cells, 0.13% |
| Static IR drop, worst rail | <= 3% | 0.20% (3.54 mV) | 0.19% (3.34 mV) |
| DRC, LVS, antenna | clean | clean | clean |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,547.48 x 1,819.68 um, 4,635,598 um2 | the same |
| Utilization, floorplan / routed | 46% at the start | 46.22% / 53.82% | 46.21% / 53.66% |
| Spare cells | every register within 150 um of a group | 86 groups, worst 143.6 um | 86 groups, worst 138.9 um |
| Global route overflow | none | 3 tracks, at most 1 a gcell (open) | 6 tracks, at most 1 a gcell (open) |
| Scan chains | 8 chains, every bit shifts | 1,326 and 1,327 cells, 96 of 96 bits | the same |
| Cells, synthesized / routed | 76,000 at most | 51,108 / 61,591 | 51,108 / 62,215 |
| Coverage, lines / branches | 90% | 97.9% / 96.0% | the same bench |
| Mutants | sign-off's bars | 86.7% all, 90% control | the same |

The workload power splits as below (`make power-split`, mW).

| Part | East | North |
|---|---|---|
| SRAM adder of the specification | 45.0 | 45.0 |
| SRAMs' own Liberty power | 4.9 | 4.9 |
| Clock network | 20.3 | 18.9 |
| Registers of the units | 10.0 | 10.0 |
| Logic of the units | 3.8 | 3.7 |
| Total | 84.1 | 82.5 |

## Earlier releases: 2.1, 2.0 and the 75 MHz product, 1.4.1

Release 2.1 (commit 9b30563, run r55) is the east floorplan of 2.2 with
82 spare groups instead of 86, at 83.5 mW. `make release-build
RELEASE=2.1` exports that commit into `build/release_2.1/source`, builds
it with its own Makefile (`make signoff`) and checks its final DEF and
all 52 GDS layers against `runs/r55_release_2_1_digests.txt`. These
digests were taken from r55's own build folder, whose final DEF matched
the SHA-256 recorded at the end of r55 (run r56); a layout with one scan
flop moved a site fails them (18 of 53 differ, `make
release-2.1-digest-fails`). Release 2.1 was not rebuilt. Run r55 was
touched by hand: while its sign-off ran, a second make for the hand-off
views in the same build folder ran the routed-block ECO branch that the
judgement had dropped, and that branch's parasitics and judgement files
were then marked up to date by hand before the own checks. The final DEF,
GDS and netlist were not changed by it (their SHA-256 equal those taken
before), but the run's own checks came from that folder. The hand-off
views and own checks now use only the kept database, so that a make
after `make signoff` runs no layout stage (run r56), and a release run
that is touched by hand or shares its build folder is run again.

Release 2.0 (commit 2153315, run r49) is the first 90 MHz release, at
126.5 mW. `make release-build RELEASE=2.0` builds it the same way and
checks its final DEF and all 52 GDS layers against
`runs/r50_release_2_0_digests.txt`, taken from run r50's rebuild, whose
sign-off figures equal r49's; a rebuild at another placement density
fails them (28 of 53 differ, `make release-digest-fails`).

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

Closed in release 2.2:

- The north floorplan, derived by the same scripts from its own edge
  map: rows A, B and the store row from south to north, the cell column
  at the east edge, the FEC port registers under their pins at the north
  edge, every path class at least 0.716 ns at placement (run r57), and
  SIGNOFF PASS with every own check (r58).
- clk_core's tree turned to the southeast corner, each rib driver on its
  own root up the east column, with its stage budget written before
  placement (3.40 ns estimated against 3.65 ns) and S1 derived again at
  +0.25 ns (plan, section 7.3.1).
- The floorplan, hand-off and pin table checks take each floorplan's pin
  sides from its own edge map, the east one those of the specification,
  and fail on pins moved to a wrong edge, a mirrored macro and an
  unknown row in either floorplan.
- The spare check fails on a register over 150 um from a group, and
  release 2.1's two channel-store capture flops are reached by two
  groups in each channel of the store row (worst 143.6 um east,
  138.9 um north).
- Release 2.1's digests and `make release-build RELEASE=2.1`; the held
  layout after `make signoff`; each release run writes its digests.
- The metal-only stage and its rehearsal on the north base: two cells
  moved onto spares, 14 nets routed with no marker and no difference on
  the 28 base layers (run r57).

Open, and listed in the run records:

- Global-route overflow. In the east floorplan it is 3 tracks, at most 1
  a gcell, in the update band beside B1's west edge and above the east
  end of B0 (release 2.1 had 5, after three attempts). For
  r55's 5 tracks: they lay at the top of the datapath band under the
  east end of B0 (x 835 um, the cut east of the hub) and under the west
  end of B1 (x 1,001 um), where the B0-B1 and A0-A1 channels open into
  the update band beside the west edges of B1 and A1 (x 987 um), and in
  the update band above B0 (x 621 um). In the north floorplan it is 6
  tracks, at most 1 a gcell on met1, at both mouths of the channel
  between B1 and B0. Three attempts (rows A and B turned so that their
  address pins face the column, met1's full capacity, a wider channel
  next to the column) gave 14, 4 (with edges short of tracks) and 9
  tracks, and showed that the overflow follows the residual macros'
  address pins (run r57). Both detailed routes end with no marker.
- The north floorplan's skew at ss is 0.684 ns, 16 ps under the limit.
- The sign-off of the north rehearsal with [frozen] was not run.
- One mutant survives in fe_ingress's fill clock enable; it needs a
  fill word popped in the cycle of an acceptance, which clk_fe, 3.25
  times slower than clk_core, never gives. The mutant bars are met.
- The RTL check proves 9,489 of 10,635 next states and leaves the rest
  to its random runs (0 differences).
- No metal revision of release 2.2 exists.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench, coverage and mutant checks, the turnaround and gate benches and the gate checks' bad inputs, then for each floorplan the flow through global placement, the floorplan check and its bad inputs, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the eleven testbench runs in the simulator |
| `make turnaround` | the project's turnaround bench (four runs); `make turnaround-compare` runs it and the eleven runs on release 2.0's RTL and on the present RTL and requires identical port logs |
| `make power-split` | sign-off's workload power split into the SRAM adder, each macro's ports, the clock network and each unit's registers and logic, with the macro clock edges per user |
| `make place` | synthesis through detailed placement, with reports and path classes in `build/` |
| `make synth-units` | synthesis with the unit hierarchy kept, for the count by unit |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS |
| `make signoff` | the release: synthesis, then both floorplans side by side to GDS, each with its sign-off with `--record`, its own checks and its layout digests; `FLOORPLAN=east` or `FLOORPLAN=north` for one |
| `FLOORPLAN=north` | with any flow, check or view target, the north floorplan in `build/north` (east, the default, in `build`) |
| `make region-report` | cell area by floorplan region and by the edge map's units on the placed DEF |
| `make release-build RELEASE=2.1` | release 2.1 exported from commit 9b30563 into the build folder, built with its own flow and held to its 53 digests; `RELEASE=2.0` does the same for release 2.0 (2153315); `make release-1.4.1` does the same for the 75 MHz product (29 base and 53 revision digests), and `RELEASE=1.0` to `1.3` for the earlier releases |
| `make release-digest-fails` | release 2.0 rebuilt at another placement density, which must fail its digests; `make release-2.1-digest-fails` checks a 2.1 layout with one flop moved a site against 2.1's digests |
| `make eco-metal eco-xor eco-signoff ECO_CHANGE=FILE` | a metal-only change file on spare cells of the final database, the XOR of its base layers against the base GDS, and its sign-off with [frozen] (`doc/integration.rst`, section 8); `tests/cases/eco/rehearsal.tcl` is the rehearsal on the east base and `rehearsal_north.tcl` on the north one |
| `make spare-list` | the spare cell list `doc/spare_cells.csv` (north: `doc/spare_cells_north.csv`) from the final DEF |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC, spare list, register map, scan chain order and a manifest in `build/handoff/` (north: `build/north/handoff/`) from the kept database alone, then the hand-off check |
| `make pin-table` | the pin table `doc/pins_table.rst` (north: `doc/pins_table_north.rst`) from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails gate-checks-fails turnaround-fails` | each own check, the hand-off check, the hole fill, the outline derivation and the floorplan check on their bad inputs (`doc/checks.rst`, section 9); `make eco-fails ECO_CHANGE=FILE` does the same for the metal-only checks |
| `make balance-surplus` | the balance cells of the routed block timed on extracted arrivals, with what removing the surplus would give |

The project needs the sign-off command `signoff` (configured in
`signoff/pampero_sic.toml`, for the north floorplan `signoff/pampero_sic_north.toml`, and, for a metal revision,
`signoff/pampero_sic_eco.toml`, with the specification's limits in
`signoff/pampero_sic.limits.toml`), the PDK in `$PDK_ROOT`, Verilator,
Yosys, OpenROAD and KLayout, and the four tools named in `tools/`, whose
`README.rst` gives their versions and the step each one runs.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | specification: data flow, arithmetic, units, memories, clocks, floorplan; section 16 for the 90 MHz grade, section 17 for its power recovery and section 18 for the two floorplans |
| `doc/interface.rst` | ports, links, reports, resets, registers and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | pins, hand-off views, skew schedule, register port, resets, power and test for the parent |
| `doc/pins_table.rst`, `doc/pins_table_north.rst` | every pin of each floorplan with its layer and place, generated from the final DEF by `scripts/pin_table.py` |
| `doc/checks.rst` | the project's own checks beside the sign-off command |
| `tb/README.rst` | testbench runs and checks |
| `tests/cases/README.rst` | case files written by the reference model |
| `runs/README.rst` | table of runs and their records |
