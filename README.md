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

## Release 2.2.1

Release 2.2.1 is commit 297ff33 and run r60 (`runs/r60_release.rst`). Its
`make signoff` from a clean checkout with an empty build folder gave
**SIGNOFF PASS** for each floorplan, with 29 checks passed, an empty
pending list and every own check passed, wrote the digests of both
layouts (`runs/r60_east_digests.txt`, `runs/r60_north_digests.txt`) and
made both floorplans' hand-off views from the held layout, where every
hand-off check passed. The routed-block ECO now trims the clock trunk on
extracted arrivals: the north floorplan keeps it, and the east one drops
it, so its layout equals release 2.2's digest for digest. CI passed on
297ff33 from a clean clone with an empty HOME in 14 min 39 s.

## Targets and results

Every figure below comes from run r60 unless its row names another run.
The placed path classes come from run r57, whose placed DEFs r60
reproduced. Coverage and mutants are those of release 2.1's run r55 on
the same RTL. Figures that pass through the SRAMs rest on their
typical-only views and are estimates. The power split is given in
`doc/releases.rst`, section 2.3.

| Target | Limit | East (r60) | North (r60) |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 84.1 mW | 82.7 mW |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | 11.111 ns |
| Iteration / four users | 1,624 / 15,625 cycles | 1,314 (K = 40: 1,284, plan section 4.1) / 13,509 | the same RTL and bench |
| Setup, func, ss / tt / ff | >= 0 ns | +0.635 / +1.918 / +2.677 ns | +0.628 / +2.060 / +2.763 ns |
| Setup, shift, ss / tt / ff | >= 0 ns | +6.602 / +9.915 / +11.203 ns | +6.630 / +9.912 / +11.170 ns |
| Hold, func and shift, ff / ss / tt | >= 0 ns; ff >= +0.05 ns for the release | +0.102 / +0.375 (shift +0.448) / +0.184 ns | +0.134 / +0.415 / +0.241 ns |
| Path classes at placement, ss (run r57) | at least 0.56 ns each | least +0.660 ns (macro inputs) | least +0.716 ns (macro inputs) |
| clk_core insertion, ss late derate / ff | <= 3.8 ns | 3.637 / 1.301 ns | 3.496 / 1.271 ns |
| clk_fe, clk_mac insertion, ss / ff | <= 3.8 ns | 1.724 / 0.640, 1.425 / 0.527 ns | 2.086 / 0.763, 1.476 / 0.538 ns |
| Skew, ss / ff, func and shift | <= 0.7 ns; 0.62 ns for the release | 0.603 / 0.198 ns | 0.578 / 0.214 ns |
| S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.203 / +0.078, shift +0.208 / +0.076 ns | func +0.161 / +0.042, shift +0.166 / +0.042 ns |
| Clock slew at tt | <= 150 ps | 124.6 ps | 118.6 ps |
| Hold buffers | < 8% of cell area | 214 cells, 0.14% | 948 cells, 0.56% |
| Static IR drop, worst rail | <= 3% | 0.20% (3.54 mV) | 0.19% (3.34 mV) |
| DRC, LVS, antenna | clean | clean | clean |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,547.48 x 1,819.68 um, 4,635,598 um2 | the same |
| Utilization, floorplan / routed | 46% at the start | 46.22% / 53.82% | 46.21% / 53.91% |
| Spare cells | every register within 150 um of a group | 86 groups, worst 143.6 um | 86 groups, worst 138.9 um |
| Global route overflow | none | 3 tracks, at most 1 a gcell (open) | 6 tracks, at most 1 a gcell (open) |
| Scan chains | 8 chains, every bit shifts | 1,326 and 1,327 cells, 96 of 96 bits | the same |
| Cells, synthesized / routed | 76,000 at most | 51,108 / 61,591 | 51,108 / 62,996 |
| Metal-only rehearsal with [frozen] (run r61) | SIGNOFF PASS | not run on this base (r40: SIGNOFF PASS on release 1.3's) | SIGNOFF PASS, 0 cells added or removed, XOR 0 differences on 28 base layers |
| Coverage, lines / branches (run r55) | 90% | 97.9% / 96.0% | the same bench |
| Mutants (run r55) | sign-off's bars | 86.7% all, 90% control | the same |

## Closed and open

Closed in release 2.2.1:

- The north tree's skew: 0.578 ns at ss and 0.214 ns at ff in both modes,
  against 0.684 ns in release 2.2. The datapath band's second stretch,
  on the longest root, arrives after every other register; the
  routed-block ECO now delays the ribs, hubs and taps that come more than
  0.50 ns before it, on extracted arrivals, and repairs hold under
  0.08 ns at ff to 0.10 ns (runs r59 and r60).
- `make signoff` makes both floorplans' hand-off views, with the pin
  table and skew schedule, from the held layout and checks them in the
  same run (run r60).
- The north floorplan's metal-only rehearsal signed off with [frozen] on
  release 2.2.1's north base (run r61).
- The east clock network's 0.56 mW over release 2.1 is the higher
  balance target of its tree, no defect (run r59, section 7).
- Release 2.2 rebuilt from its commit by `make release-build RELEASE=2.2`:
  both floorplans' DEF and 52 GDS layers equal r58's digests (run r62).

Open, and listed in the run records:

- Global route overflow of 3 tracks east and 6 north, at most 1 a gcell.
  Both detailed routes end with no marker.
- The north ECO's hold repair adds 728 hold cells (948 in all, 0.56% of
  cell area, against 220 in release 2.2).
- One mutant survives in fe_ingress's fill clock enable, in a case that
  the clock ratio never gives. The mutant bars are met.
- The RTL check proves 9,489 of 10,635 next states and leaves the rest to
  its random runs (0 differences).
- No metal revision of release 2.2.1 exists. Releases 1.0 to 1.2 and 2.1
  were not rebuilt.

## Use

`make signoff` is the release and the sign-off. It runs synthesis, then
both floorplans side by side to GDS, each with its sign-off with
`--record`, its own checks, its layout digests and its hand-off views with
the hand-off check, the last three from the held layout (`FLOORPLAN=east`
or `FLOORPLAN=north` for one). Only SIGNOFF PASS is signed off.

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
