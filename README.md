# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd,
with nine SRAM macros, three clocks and two modes (`func`, `shift`), in
two floorplans of the same netlist: **east**, on the edges of the
specification, and **north**, for a chip with the FEC block to the north.

<img src="doc/images/routed.png" alt="Routed layout, east floorplan" width="360">

The routed north floorplan is `doc/images/north_routed.png`.

## Release 2.2

Release 2.2, the 90 MHz grade of release 2.1 in both floorplans, is
commit 12519e9 and run r58 (`runs/r58_release.rst`). Its `make signoff`
from a clean checkout with an empty build folder gave **SIGNOFF PASS** for
each floorplan, with 29 checks passed, an empty pending list and every own
check passed, and wrote the digests of both layouts
(`runs/r58_east_digests.txt`, `runs/r58_north_digests.txt`). CI passed on
12519e9 from a clean clone with an empty HOME in 16 min 32 s.

## Targets and results

Every figure below comes from run r58 unless its row names another run.
The placed path classes come from run r57, whose final DEFs are
byte-identical to r58's. Coverage and mutants are those of release 2.1's
run r55 on the same RTL, as the record of r58 gives them. Figures that
pass through the SRAMs rest on their typical-only views and are
estimates. The power split is given in `doc/releases.rst`, section 2.3.

| Target | Limit | East (r58) | North (r58) |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 84.1 mW | 82.5 mW |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | 11.111 ns |
| Iteration / four users | 1,624 / 15,625 cycles | 1,314 (K = 40: 1,215) / 13,509 | the same RTL and bench |
| Setup, func, ss / tt / ff | >= 0 ns | +0.635 / +1.918 / +2.677 ns | +0.413 / +2.232 / +2.849 ns |
| Setup, shift, ss / tt / ff | >= 0 ns | +6.602 / +9.915 / +11.203 ns | +6.628 / +9.911 / +11.170 ns |
| Hold, func and shift, ff / ss / tt | >= 0 ns | +0.102 / +0.375 (shift +0.448) / +0.184 ns | +0.087 / +0.345 (shift +0.415) / +0.162 ns |
| Path classes at placement, ss (run r57) | at least 0.56 ns each | least +0.660 ns (macro inputs) | least +0.716 ns (macro inputs) |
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
| Coverage, lines / branches (run r55) | 90% | 97.9% / 96.0% | the same bench |
| Mutants (run r55) | sign-off's bars | 86.7% all, 90% control | the same |

## Closed and open

Closed in release 2.2:

- The north floorplan, derived by the same scripts from its own edge map
  (plan, section 18), with clk_core's tree turned to the southeast corner
  and S1 derived again at +0.25 ns (plan, section 7.3.1).
- Pin sides checked against each floorplan's own edge map, a spare check
  that fails on a register over 150 um from a group, release 2.1's
  digests and the layout held after `make signoff`.
- The metal-only stage rehearsed on the north base (run r57).

Open, and listed in the run records:

- Global route overflow of 3 tracks east and 6 north, at most 1 a gcell.
  Both detailed routes end with no marker.
- The north floorplan's skew at ss, 0.684 ns, is 16 ps under the limit.
  Its cause is found on r58's database (run r59): the datapath band's
  second stretch, whose root the global-route estimate put 0.115 ns early,
  arrives after every other register. The routed-block ECO now trims the
  clock trunk on extracted arrivals; on r58's north database its third
  trial (r59c) gave 0.578 ns at ss and 0.214 ns at ff, hold +0.144 ns at
  ff, with 948 hold cells. Not signed off, the east floorplan not run
  with it, and no release made with it.
- The sign-off of the north rehearsal with [frozen] was not run.
- One mutant survives in fe_ingress's fill clock enable, in a case that
  the clock ratio never gives. The mutant bars are met.
- The RTL check proves 9,489 of 10,635 next states and leaves the rest to
  its random runs (0 differences).
- No metal revision of release 2.2 exists.

## Use

`make signoff` is the release and the sign-off. It runs synthesis, then
both floorplans side by side to GDS, each with its sign-off with
`--record`, its own checks, its layout digests and its hand-off views with
the hand-off check, the last three from the held layout (`FLOORPLAN=east`
or `FLOORPLAN=north` for one). Only SIGNOFF PASS is signed off. Release 2.2
itself was made by its commit 12519e9, on which the views were written
afterwards by ff668f3 on r58's build.

CI runs `.ci/run`, which installs the packages and calls the test command,
`make ci`. It runs the model tests and benches, then each floorplan through
global placement, the floorplan check, the early sign-off and equivalence.

The project needs the sign-off command `signoff` (configured in
`signoff/pampero_sic.toml`, for the north floorplan
`signoff/pampero_sic_north.toml`, and, for a metal revision,
`signoff/pampero_sic_eco.toml`, with the specification's limits in
`signoff/pampero_sic.limits.toml`), the PDK in `$PDK_ROOT`, Verilator,
Yosys, OpenROAD and KLayout, and the four tools named in `tools/`, whose
`README.rst` gives their versions and the step each one runs.

## Documents

The release history, the rebuild routes and the full table of make
targets are in `doc/releases.rst`. See also the plan (`doc/plan.rst`), the
design review (`doc/design_review.rst`), the own checks (`doc/checks.rst`)
and the integration notes (`doc/integration.rst`).
