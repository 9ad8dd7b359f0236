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

## Release 2.3

Release 2.3 is commit e5ab47d and run r66 (`runs/r66_release.rst`). It
mends five faults at resets and deadlines in the RTL and a sixth of the
same cause, resolves the hand-off SDC files on extracted parasitics and
lays both floorplans out afresh. Its `make signoff` from a clean
checkout with an empty build folder gave **SIGNOFF PASS** for each
floorplan with 29 checks passed and an empty pending list. The east
floorplan passed every own check and wrote its digests and hand-off views
in the run. The north floorplan misses the own clock check in shift,
where its clk_fe registers ride the clk_core tree 1.318 ns after the
earliest clk_core register (limit 0.7 ns). Its digests and its hand-off
views up to the pin table were made from the held layout after the run;
the skew schedule's writer refuses the clock report's MISS lines, so the
north skew schedule, manifest and hand-off check are missing. CI passed on
e5ab47d from a clean clone with an empty HOME in 9 min 22 s. Later commits
add only documents, records and pictures.

## Targets and results

Every figure below comes from run r66 unless its row names another run.
Figures that pass through the SRAMs rest on their typical-only views and
are estimates. The power split is given in `doc/releases.rst`, section 2.3.

| Target | Limit | East (r66) | North (r66) |
|---|---|---|---|
| Workload power at tt | 100 mW at most (goal) | 83.5 mW | 84.3 mW |
| clk_core period | 13.333 ns in the specification; 11.111 ns for the grade | 11.111 ns in func (shift 50 ns) | 11.111 ns |
| Iteration / four users | 1,624 / 15,625 cycles | 1,314 (K = 40: 1,284, plan section 4.1) / 13,509 | the same RTL and bench |
| Setup, func, ss / tt / ff | >= 0 ns | +0.467 / +1.952 / +2.604 ns | +0.216 / +2.172 / +2.791 ns |
| Setup, shift, ss / tt / ff | >= 0 ns | +6.488 / +9.895 / +11.173 ns | +6.917 / +10.222 / +11.441 ns |
| Hold, func and shift, ff / ss / tt | >= 0 ns; ff >= +0.05 ns for the release | +0.139 / +0.561 (shift +0.602) / +0.261 ns | +0.076 / +0.155 / +0.102 ns |
| clk_core insertion, ss late derate / ff | <= 3.8 ns | 3.643 / 1.327 ns | func 3.427 / 1.191 ns; **shift 4.141 / 1.503 ns (miss)** |
| clk_fe, clk_mac insertion, ss / ff | <= 3.8 ns | 1.697 / 0.627, 1.520 / 0.556 ns | 3.207 / 1.144, 1.422 / 0.522 ns |
| Skew, ss / ff | <= 0.7 ns; 0.62 ns for the release | func 0.564 / 0.204, shift 0.564 / 0.227 ns | func 0.611 / 0.201 ns; **shift 1.318 / 0.503 ns (miss)** |
| S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.175 / +0.064, shift +0.181 / +0.063 ns | func +0.198 / +0.057, shift +0.138 / +0.034 ns |
| Clock slew at tt | <= 150 ps | 137.9 ps | 121.3 ps |
| Hold buffers | < 8% of cell area | 665 cells, 0.39% | 171 cells, 0.15% |
| Static IR drop, worst rail | <= 3% | 0.19% (3.49 mV) | 0.19% (3.35 mV) |
| DRC, LVS, antenna | clean | clean | clean |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,551.16 x 1,822.40 um, 4,649,234 um2 | the same |
| Utilization, floorplan / routed | 46% at the start | 46.06% / 53.19% | 46.05% / 53.10% |
| Spare cells | every register within 150 um of a group | 86 groups, worst 141.1 um | 86 groups, worst 144.3 um |
| Global route overflow | none | 10 tracks on 9 gcell edges (open) | 49 tracks on 48 gcell edges (open) |
| Scan chains | 8 chains, every bit shifts | 1,327 and 1,328 cells, 96 of 96 bits | the same |
| Cells, synthesized / routed | 76,000 at most | 51,789 / 64,379 | 51,789 / 63,187 |
| Hand-off SDC reference pin against the mean, every corner | sign-off's reference | within 2.6 ps (sign-off's own pins within 30.5 ps) | within 3.0 ps (sign-off's within 111.4 ps) |
| Coverage, lines / branches | 90% | 97.9% / 96.1% | the same bench |
| Mutants | sign-off's bars | 86.7% all, 90% control | the same |

## Closed and open

Closed in release 2.3 (runs r63 to r66):

- A payload returned for a stream from before a core reset is never taken
  for the stream after it: after a core reset less than 8,000 cycles
  after a stream's last beat, no stream starts for 8,000 cycles.
- fe_ready falls at the assertion of rst_core_n, so an fe_last offered
  then is taken after the reset and ends the discard.
- CNT_RPT_LOST never counts a report that the MAC took whole, whatever
  the reset's phase and the crossing's wire delays.
- A deadline in the cycle that takes a stream's last beat sends the lone
  abort beat.
- The write-back assertion holds through a reset pulse between two edges.
- The ingress write pointer keeps its order behind the clearing flag
  through rst_fe_n by construction.
- Each of these has a run in an extra bench (`reset_flight`,
  `deadline_edge`, `fe_last_in_reset`, `mac_reset_after_report`,
  `core_pulse_in_pass`) that failed on release 2.2.1's RTL.
- The hand-off SDC files are resolved on the parasitics of every corner,
  and the run record gives their reference pins beside sign-off's.
- The routed-block ECO trims only nodes with a sharp input edge.

Open, and listed in the run records:

- The north floorplan's clk_fe registers in shift, where the clock mux
  puts them on the clk_core tree: skew 1.318 ns and insertion 4.141 ns at
  ss against 0.7 and 3.8 ns. Global placement put the ingress FIFO
  1,100 um from its pins; a placement region at the column end (run r65)
  made it worse in both floorplans and was taken out.
- The north setup slack at ss is +0.216 ns and the hold slack at ff
  +0.076 ns, against +0.628 and +0.134 ns in release 2.2.1.
- Global route overflow of 10 tracks east and 49 north, at most 2 a
  gcell. Both detailed routes end with no marker.
- Six mutants survive the design's own bench (in cmul_pipe, clk_gate,
  recon, fe_ingress and two in bit_supply); the bars are met.
- The RTL check proves 9,482 of 10,644 next states and leaves 1,162
  compare points to its random runs.
- The north hand-off views lack the skew schedule, the manifest and the
  hand-off check (see above). The delivered SDC files name one reference
  pin a clock, and sign-off takes another at each corner (run r66,
  section 6).
- The ingress pointer's ordering has no test at the ports. The metal-only
  rehearsal change files `tests/cases/eco/rehearsal.tcl` and
  `rehearsal_north.tcl` name cells of releases 2.0 and 2.2.1 and run at
  their commits (2153315, 297ff33, `make release-build RELEASE=2.2.1`);
  no rehearsal ran on release 2.3.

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
