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

## Release 2.4

Release 2.4 is commit 5a73e7c and run r71 (`runs/r71_release.rst`). It
mends the payload record across a core reset that rst_fe_n overlaps, and
lays both floorplans out afresh with new trees behind the clock muxes and
more spare groups. Its `make signoff` from a clean checkout with an empty
build folder gave **SIGNOFF PASS** for each floorplan with 29 checks
passed and an empty pending list, and every own check, the digests, the
hand-off views and every hand-off check passed in the run for both
floorplans. CI passed on 5a73e7c from a clean clone with an empty HOME in
7 min 40 s. Later commits change no RTL, constraint or layout script.
They add the turnaround bench's run `no_user` with its bad input, and
change documents, records, pictures and one Makefile comment.

## Targets and results

Every figure below comes from run r71 unless its row names another run.
Figures that pass through the SRAMs rest on their typical-only views and
are estimates. The power split is given in `doc/releases.rst`, section 2.3.

| Target | Limit | East (r71) | North (r71) |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 82.5 mW | 82.4 mW |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | 11.111 ns |
| Iteration / four users | 1,624 / 15,625 cycles | 1,314 (K = 40: 1,284, plan section 4.1) / 13,509 | the same RTL and bench |
| Setup, func, ss / tt / ff | >= 0 ns | +0.405 / +1.918 / +2.525 ns | +0.369 / +2.111 / +2.726 ns |
| Setup, shift, ss / tt / ff | >= 0 ns | +7.031 / +10.174 / +11.376 ns | +6.905 / +10.119 / +11.323 ns |
| Hold, func and shift, ff / ss / tt | >= 0 ns; ff >= +0.05 ns for the release | +0.097 / +0.406 (shift +0.482) / +0.197 ns | +0.140 (shift +0.120) / +0.556 / +0.263 (shift +0.233) ns |
| clk_core insertion, ss late derate / ff | <= 3.8 ns | 3.385 / 1.230 ns | 3.433 / 1.238 ns, both modes |
| clk_fe, clk_mac insertion, ss / ff | <= 3.8 ns | 1.760 / 0.644, 1.181 / 0.435 ns | 2.241 / 0.822, 1.260 / 0.462 ns |
| Skew, ss / ff | <= 0.7 ns; 0.62 ns for the release | func and shift 0.475 / 0.186 ns | func 0.627 / 0.235 ns; shift 0.695 / 0.244 ns (over 0.62) |
| S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.200 / +0.067, shift +0.198 / +0.065 ns | func +0.160 / +0.049, shift +0.170 / +0.050 ns |
| Clock slew at tt | <= 150 ps | 123.1 ps | 121.0 ps |
| Hold buffers | < 8% of cell area | 73 cells, 0.04% | 767 cells, 0.45% |
| Static IR drop, worst rail | <= 3% | 0.20% (3.58 mV) | 0.18% (3.33 mV) |
| DRC, LVS, antenna | clean | clean | clean |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,551.16 x 1,822.40 um, 4,649,234 um2 | the same |
| Utilization, floorplan / routed | 46% at the start | 46.21% / 54.34% | 46.20% / 53.54% |
| Spare cells | every register within 150 um of a group | 96 groups, worst 140.2 um | 96 groups, worst 139.9 um |
| Global route overflow | none | 70 tracks on 67 gcell edges (open) | 52 tracks on 46 gcell edges (open) |
| Hand-off SDC reference pin, each clock, mode and corner | sign-off's pin (integration notes 3.1) | another pin in 12 of 12 rows, up to 38.3 ps apart; delivered within 2.8 ps of the mean, sign-off's within 38.0 ps (open) | another pin in 10 of 12 rows, up to 22.5 ps apart; delivered within 4.7 ps, sign-off's within 22.7 ps (open) |
| Scan chains | 8 chains, every bit shifts | 1,327 and 1,328 cells, 96 of 96 bits | the same |
| Cells, synthesized / placed | 76,000 at most | 51,815 / 64,014 | 51,815 / 64,182 |
| Coverage, lines / branches | 90% | 97.9% / 96.1% | the same bench |
| Mutants | sign-off's bars | 86.7% all, 90% control | the same |

## Closed and open

Closed in release 2.4 (runs r67 to r71):

- A payload returned for a stream from before a core reset is never taken
  for a stream after it, whichever resets come with the core reset. After
  rst_fe_n, power-up included, the block cannot know whether a payload is
  due, so no stream starts until 8,000 cycles after the release. The
  turnaround bench's run `reset_flight_fe` failed on release 2.3's RTL.
- The north floorplan meets the insertion and skew limits in both modes
  at both corners. The trees behind the clock muxes take the clk_core
  tree's stages, the ingress unit is held to the column end during global
  placement, and the north skew schedule, manifest and hand-off check are
  made and pass in the release run.
- Every register lies within 150 um of a spare group in both floorplans
  (96 groups).

Closed after release 2.4, with no change to the RTL:

- A window whose detection finds no user above DET_THRESHOLD ends on its
  own, with no user and end cause 0. The turnaround bench's run `no_user`
  tests it at the ports, and fails on a controller that ends such a
  window only outside the DETECT state, which every other run of the
  three benches passes (commit da2f88f, `doc/checks.rst`, section 9).
  CI passed on da2f88f from a clean clone with an empty HOME in 8 min 6 s.

Open, and listed in the run records:

- The north skew in shift is 0.695 ns at ss, within the 0.7 ns limit and
  over the release's own 0.62 ns aim. Its latest register lies on the
  longest root, and its earliest are clk_fe registers.
- Global route overflow of 70 tracks east and 52 north, at most 2 a gcell.
  Both detailed routes end with no marker.
- The delivered SDC files name one reference pin a clock and mode, and
  sign-off takes another at most corners: the port budgets count from a
  pin up to 38.3 ps (east) and 22.5 ps (north) from the one that sign-off
  timed. Run r71's record, section 5, gives both pins of every row.
- Six mutants survive the design's own bench (in cmul_pipe, clk_gate,
  recon, fe_ingress and two in bit_supply); the bars are met.
- The RTL check leaves 1,157 compare points to its random runs.
- The payload tests see a taken stale payload only through the reports it
  corrupts, use one case, and send no windows at full rate through the
  8,000-cycle hold after power-up (`tb/README.rst`, section 7).
- The ingress pointer's ordering has no test at the ports. The metal-only
  rehearsal change files `tests/cases/eco/rehearsal.tcl` and
  `rehearsal_north.tcl` name cells of releases 2.0 and 2.2.1 and run at
  their commits (2153315, 297ff33, `make release-build RELEASE=2.2.1`);
  no rehearsal ran on release 2.4.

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
