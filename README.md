# Pampero-SIC

Pampero-SIC is the successive interference cancellation receiver of a
gateway radio chip. It stores the resource elements of a DECT-2020 NR
packet window, finds the strongest random-access user, estimates its
channel, sends its LLRs to the chip's shared FEC block, rebuilds the user
from the decoded payload and subtracts it from the stored residual, then
repeats on the residual. It is one flat block, `pampero_sic`, in sky130hd at
75 MHz, with nine SRAM macros, three clocks and two modes (`func`, `shift`).

<img src="doc/images/routed.png" alt="Routed layout" width="480">

Release 1.4.1 is **metal revision 1 of release 1.3, signed off**: commit
4fd7cc0, run r44 (`runs/r44_release.rst`). It adds two register fields,
STATUS bit 3 FEC_TIMEOUT and CONFIG bits 7:4 REVISION, which reads 1
(interface, section 7), in wires and vias from mcon up on the routed
database of release 1.3, with seven spare cells of group 058 and no cell
added, removed or moved (plan, section 15). Every spare keeps its
instance name. The spare flop `spare_g058_flop0` holds the RTL register
`u_reg_port.sticky[3]`, and the hand-off's register map and scan chain
order say so (integration notes, sections 7 and 8). The repository's RTL,
testbench and model stay those of release 1.3; the change stands as the
patches `eco/rtl.patch` and `eco/tb.patch`, which the build applies to
copies, and the change file `eco/fec_timeout.tcl`. Run r44 is `make
signoff` from a clean checkout with an empty build folder: it rebuilt
release 1.3, matched its 29 base digests, signed it off, made the change,
matched the revision's 53 digests and signed off the result with its own
configuration `signoff/pampero_sic_eco.toml`. The commits after 4fd7cc0
add the run records, the documents and the close view that r44 drew.

- Release 1.3, rebuilt in r44: **SIGNOFF PASS**, 29 checks passed, and
  every own check passed.
- Metal revision 1: **SIGNOFF PASS**, 30 checks passed, with an empty
  pending list, the cell-count goals at 0 added and 0 removed, and
  [frozen] at 0 changes. Every own check passed.

Figures that pass through the SRAMs rest on their typical-only views and
are estimates. Every figure below comes from run r44 on metal revision 1
unless another run is named. The routed layout above is drawn from the
final DEF of the base layer, from which the revision differs only in 21
rerouted nets. A close view shows the register port with the seven used
spares, the sticky flops and the new wires over the dimmed neighbouring
cells (`doc/images/revision1.png`, drawn in r44), and a second picture
the 70 spare cell groups over the macros (`doc/images/spares.png`).

<img src="doc/images/revision1.png" alt="Register port of revision 1: used spares, sticky flops and new wires" width="420">

| Target | Limit | Measured | Run |
|---|---|---|---|
| Iteration, FEC turnaround excluded | 1,400 + 448/LANES = 1,624 cycles | 1,314 (workload), 1,214 (K = 40) | r44, bench |
| Four users in one subslot | 15,625 cycles | 13,508 cycles | r44, bench |
| Setup, func, routed | >= 0 ns | ss +0.554 ns (TNS 0), tt +1.623, ff +2.084 | r44 |
| Setup, shift, routed | >= 0 ns | ss +5.236 ns, tt +9.388, ff +10.906 | r44 |
| Hold, func | >= 0 ns | ff +0.098 ns, ss +0.417, tt +0.186 | r44 |
| Hold, shift | >= 0 ns | ff +0.098 ns, ss +0.417, tt +0.186 | r44 |
| New paths of the revision, setup ss / hold ff | >= 0 ns | worst +5.843 ns (eco1_read_3) / +0.361 ns (eco1_fec_timeout) | r44, own check |
| Insertion delay, clk_core, ss, late derate | <= 3.8 ns | func and shift 3.321 ns at the clk0 pin of A1; ff 1.199 ns | r44, own check |
| Insertion delay, clk_fe / clk_mac, ss / ff | <= 3.8 ns | 1.767 / 0.644 ns, 1.480 / 0.540 ns | r44, own check |
| Skew, unscheduled flops, ss / ff | <= 0.7 ns | func 0.483 / 0.162 ns, shift 0.483 / 0.162 ns | r44, own check |
| Group S1 against +0.25 ns, ss / ff | within 0.25 ns | func +0.246 / +0.091 ns, shift +0.240 / +0.087 ns | r44, own check |
| Hold buffers | < 8% of cell area | 199 cells, 0.13% | r44, own check |
| Residual read-modify-write | <= 4 cycles | 3 cycles, forward hit seen | r44, own check |
| Static IR drop | <= 3% per rail | 0.27% VDD (4.94 mV), 0.25% VSS (4.55 mV) | r44 |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | r44 |
| DRC, LVS, antenna | clean | DRC 0, LVS clean, antenna 0 | r44 |
| Base layers below mcon | unchanged from release 1.3 | XOR 0 differences on 28 layers; [frozen] 0 changes; 29 of 29 base digests match | r44 |
| Revision layers, all 52 | as recorded for revision 1 | 53 of 53 digests match (DEF and every GDS layer) | r44 |
| Cells added / removed | 0 / 0 | 0 / 0, every spare under its own name | r44 |
| Outline | 1.4:1, at most 4,740,000 um2 | 2,543.34 x 1,816.96 um (1.3998:1), 4,621,147 um2, unchanged | r44 |
| Utilization, plan's definition | 46% at the start | 45.80% at the floorplan, 51.72% routed | r44, own check |
| Spare cells | groups within about 150 um of every register | 70 groups, 910 cells, 7 used by revision 1; 99% of registers within 125 um | r44, own check |
| Scan chains | 8 chains, every bit shifts | chain 1 grows to 1,323 cells (new cell 980, `spare_g058_flop0`); the others unchanged; 96 of 96 bits on every chain | r44, own check |
| Cells (LANES = 2) | about 38,000 planned | 48,105 synthesized (patched copy), 58,052 routed | r44 |
| Coverage, lines / branches | 90% | 97.7% / 95.8% on the patched copies | r44 |
| Mutants | sign-off's bars | 90% all, 85% control, on the patched copies | r44 |
| Power at tt, workload | reported | 112.9 mW (estimate) | r44 |
| Clock network power at tt | no rise over release 1.3 (16.668 mW) beyond the new flop | 16.673 mW, +0.005 mW on the new flop's leaf | r44, `scripts/clock_power.py` |

The RTL of the repository is frozen at commit 7e317c9 (plan, section 10);
releases 1.4 and 1.4.1 change it only through `eco/rtl.patch`, applied
to a copy.

## Closed and open

Closed in release 1.4.1:

- Sign-off of the revision. The spare flop keeps its instance name, as
  the other six spares do, so sign-off counts 0 cells added and 0
  removed, and the pending list is empty. The register map of the
  hand-off (`register_map.txt`) pairs every RTL register with its
  instance, and the scan chain order names the register of the spare
  flop. Gate simulation ran the patched bench, with its FEC_TIMEOUT and
  CONFIG.REVISION checks, on the revision's netlist and passed.
- The revision's identity. `runs/r43_revision1_digests.txt` holds the
  digests of its final DEF and of all 52 of its GDS layers, metal and
  vias included; `make signoff` checks the rebuilt revision against them
  and stops on a difference. In r44 all 53 matched; a revision with one
  met2 wire moved by a track fails 2 of 53.
- The close view of the change names its spares and sticky flops, dims
  the neighbouring cells and has a scale bar.

Closed in release 1.4 and held in 1.4.1:

- The change of function on the base layer. The metal-only stage takes
  an unused spare into the design, makes nets, connects spare pins and
  moves a design cell's pin to another net (`flow/eco_metal.tcl`,
  integration notes, section 8). The new register is the spare scan flop
  with reset of group 058, on the leaf clock, reset and scan enable of
  the other sticky bits; the read path is built from the group's NAND2,
  AOI21, two inverters, MUX2 and OAI21. 21 nets were routed again.
- The base identity. `runs/r39_base_digests.txt` holds the digests of the
  final DEF of release 1.3 and of the geometry of each of its 28 layers
  below mcon; `make signoff` rebuilds the base and stops when one
  differs. In r44 all 29 matched; a base with one flop moved by a site
  fails 15 of 29.
- The XOR of every layer below mcon against the base GDS is empty, and
  [frozen] finds 0 changes to the base layers, ports, pins, pin order and
  outline of release 1.3.
- Scan chain 1 grows from 1,322 to 1,323 cells, the new cell at place 980
  from scan_in[1]; every other chain is unchanged (integration notes,
  section 7). The hand-off includes the chain order, the register map
  and the spare list with the used spares marked.

Open, and listed in the run records:

- The RTL check of the revision proves 9,443 of 10,585 next states and
  leaves the rest to its random runs (0 differences), two fewer proofs
  than in r42, where the flop carried its register's name. The list of
  points left to random runs changed in 24 entries, none in the register
  port (`runs/r43_revision1_name.rst`).
- The global route still overflows the adjusted capacity by 14 tracks in
  14 gcells (r39, the same base in r44), one track each, within 85 um of
  the east edge of B0 near its north and south corners. Keep-outs at the
  mouth (r31, r34, r35) and a wider channel (r32) moved the turn or added
  overflow elsewhere, so the block is routed with that overflow, and the
  detailed route ends with no marker.
- 9 of 10,578 registers of the base lie more than 150 um from a spare
  group (at most 279 um), 8 of them corner-turn flops that legalization
  put in the A0-A1 channel. No cell may move in a metal-only release, so
  this stays for a later full-mask revision.

## Earlier releases

Release 1.4 is commit eacc1c4 (run r42): the same revision with the
spare flop renamed to its RTL register, which sign-off counted as one
cell added and one removed, so it ended SIGNOFF OPEN on two pending rows
and is not signed off. Release 1.3 is commit dd6abe7 (run r39), release 1.2 commit 3cfd8c3 (run
r27), release 1.1 commit a938fa2 (run r22) and release 1.0 commit
06d0103 (run r14). Each still builds from its own checkout: `git
checkout <commit>` then `make signoff`; for 1.0, `mkdir build` first,
since that release's Makefile expects the build folder to exist. At the
commit of release 1.4.1, `make` without the revision's targets rebuilds
release 1.3 too, and `make base-check` shows that it is the same layout.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's bench and mutant checks, the revision's patches applied to copies and its bench (`make eco-bench`), the flow through global placement, the floorplan check, the early sign-off on the placed DEF and the equivalence proof |
| `make sim` | the ten testbench runs in the simulator, on release 1.3's RTL |
| `make place` | synthesis through detailed placement, with reports in `build/` |
| `make final gds` | clock tree, repair, routing, diodes, the routed-block ECO and its judgement, fill and the merged GDS of the base layer |
| `make base-check` | the base's final DEF and layers below mcon against the digests of release 1.3 |
| `make eco-bench` | the patches of `eco/` applied to copies of the RTL and testbench, and the revision's configuration with `--only lock,design,bench` |
| `make eco-metal eco-xor eco-signoff` | the change file `ECO_CHANGE` (default `eco/fec_timeout.tcl`) on spare cells of the final database, the XOR of its base layers against the base GDS, and its sign-off against the patched copies with [frozen] (`doc/integration.rst`, section 8) |
| `make revision-check` | the revision's final DEF and all its GDS layers against `runs/r43_revision1_digests.txt` |
| `make eco-own-checks` | the own checks on the revision, the slack through its new nets (`revision-paths`) and the clock network power of base and revision |
| `make spare-list` | the spare cell list `doc/spare_cells.csv` from the final DEF, with the spares of revision 1 marked |
| `make views-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC, spare list, register map, scan chain order and a manifest in `build/handoff/`, then the hand-off check; `HANDOFF_STAGE=eco_metal` takes them from the revision |
| `make pin-table` | the pin table `doc/pins_table.rst` from the final DEF |
| `make own-checks` | the project's own checks (`doc/checks.rst`) |
| `make own-checks-fails check-handoff-fails holes-fails outline-fails check-floorplan-fails eco-fails base-check-fails revision-check-fails eco-bench-fails revision-paths-fails` | each own check, the hand-off check, the hole fill, the outline derivation, the floorplan check, the revision's XOR, cell comparison, register map and equivalence, both digest checks, the revision's bench and its path check on their bad inputs (`doc/checks.rst`, section 9) |
| `make balance-surplus` | the balance cells of the routed block timed on extracted arrivals, with what removing the surplus would give |
| `make signoff` | the release: the base from a clean checkout to GDS, its digest check, its sign-off with `--record` and own checks, then the revision, its digest check and XOR, its sign-off with `--record` and its own checks |

The project needs the sign-off command `signoff` (configured in
`signoff/pampero_sic.toml` and, for the revision,
`signoff/pampero_sic_eco.toml`, with the specification's limits in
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


