.. ------------------------------------------------------------------
.. checks.rst
.. Project checks beside the sign-off command
.. ------------------------------------------------------------------

============================
Pampero-SIC own checks
============================

1 Checks
========

The sign-off command judges most targets of Pampero-SIC. The project's own
scripts measure the targets that it does not: the clock tree figures, the
hold buffer share, the utilization by the plan's definition, the residual
update latency, a scan shift flush, a four-state run from reset, the spare
cells against their committed list and their reach, the placed floorplan
against its derivation and edge map, the payload link through the FEC
turnaround, the end of a window whose detection finds no user, the ports
around resets and the clock gate checks of the SRAM wrappers. The turnaround and reset benches are also listed in the
sign-off configuration, where their runs count for coverage and mutants
(``tb/README.rst``, sections 7 and 8). None of the other
checks repeats a check of the sign-off command. The block is one flat
level, so flat timing across a hierarchy does not apply and has no script.

The checks, their limits and their make targets are given in the next
table. A limit is stated here once and is also set in the script that
checks it.

===================  ========================================  ========================  =================================
Target               Measure                                   Limit                     Script
===================  ========================================  ========================  =================================
``clock-report``     insertion delay, clock pin to register    at most 3.8 ns            ``scripts/clock_report.tcl``
                     skew among unscheduled registers          at most 0.7 ns
                     group S1 against its written offset       within 0.25 ns
``hold-buffers``     hold buffer area over cell area           under 8%                  ``scripts/hold_buffers.tcl``
``utilization``      cell area over free core area             reported (section 5)      ``scripts/utilization.tcl``
``rmw-latency``      read address to write-back of a word      at most 4 cycles          ``tests/rmw_latency/``
``scan-sim``         pattern flush through each of 8 chains    every bit, after exactly  ``tests/scan/``
                                                               the chain's length
``xcheck``           control outputs after reset               never unknown             ``tests/xcheck/``
``spares``           spare cells of the layout against the     every listed cell in      ``scripts/check_spares.py``
                     floorplan's committed list, and the       place, every input on a
                     distance from each register to the        tie cell, every output
                     middle of the nearest group               open; every register
                                                               within 150 um of a group
``check-floorplan``  placed DEF against the floorplan and its  start utilization 46%     ``scripts/check_floorplan.py``
                     edge map: outline, macro places, row      +- 0.5, channels at
                     order and orientations, channels,         least 60 um, cells in
                     keep-outs, pin sides and clock corner,    the channels at most 1%
                     scan chains, routing layers               of the cell area; core
                                                               clock pins within 100 um
                                                               of the clock corner
``turnaround``       payload link and time-out through the     BENCH PASS in every run   ``tests/bench/turnaround_tb.sv``
                     FEC turnaround, and a window whose
                     detection finds no user, at the ports
``resets``           ports around core and MAC resets          BENCH PASS in all three   ``tests/bench/reset_tb.sv``
                                                               runs
``sram-gate``        port 1 read one edge after a port 0       the written word on both  ``tests/bench/sram_gate_tb.sv``
                     write, on both SRAM wrappers              wrappers, no failed
                                                               assertion
===================  ========================================  ========================  =================================

2 Running
=========

``make own-checks`` runs every check, prints each report and fails if any
check fails, and ``make signoff`` runs it after the sign-off command. Each
check also has its own target. The layout checks read the latest database
of the flow (``final.odb`` once it exists, else the last stage written) and
the netlist checks the matching netlist. ``OWN_DB`` and ``OWN_NETLIST``
name others. The floorplan check always reads the placed DEF
(``3_gplace.def``), the floorplan's ``outline.json`` and its edge map. The
turnaround bench and the gate checks simulate the RTL and need no layout.
Reports and logs go to ``build/owncheck/``, those of the turnaround bench
to ``build/turnaround/`` and those of the gate checks to
``build/gate_checks/``, each under ``build/north/`` for the north
floorplan.

Every own check runs on one floorplan, the one that ``FLOORPLAN`` names
(east by default), and reads that floorplan's build folder (``build/`` or
``build/north/``), edge map and committed spare list
(``doc/spare_cells.csv`` or ``doc/spare_cells_north.csv``). The targets
that take both floorplans, and the others, are given below.

==================  ==========================================================================
Target              Floorplans
==================  ==========================================================================
``make ci``         the model tests, sign-off's bench, coverage and mutant checks, the
                    turnaround bench and the gate checks with their bad inputs once; then, for
                    east and then north, global placement, ``check-floorplan``,
                    ``check-floorplan-fails``, ``outline-fails``, the early sign-off and the
                    equivalence of the placed netlist
``make signoff``    synthesis once; then east and north side by side, each with its layout,
                    its sign-off with ``--record``, ``make own-checks``, ``make
                    layout-digests`` and ``make views-handoff`` (the views and their
                    check, from the held layout)
own checks          each own check and its ``-fails`` target, ``check-handoff-fails``,
                    ``region-report``, ``pin-table`` and ``spare-list``, on the floorplan that
                    ``FLOORPLAN`` names, east by default
release digests     ``release-digest-fails`` and ``release-2.1-digest-fails``, on the layouts
                    of releases 2.0 and 2.1, which have the east floorplan
==================  ==========================================================================

``make own-checks-fails`` builds each bad input of section 9 and requires
its check to fail on it. The bad inputs are made from the current database
or netlist by the scripts in ``tests/cases/``, so they follow the design.
``make check-handoff-fails`` does the same for the check of the hand-off
views (integration notes, section 2) on the floorplan's views in
``build/handoff/`` or ``build/north/handoff/``. The bad inputs of the
simulated checks are patches in ``tests/cases/``, each applied to a copy of
``rtl/`` in the build folder, and a patch that no longer applies stops the
target.

The hand-off views include the pin table and the skew schedule, which
``scripts/skew_schedule.py`` writes from the SRAM clock pins of the final
DEF and the own clock check's report of each mode; ``make
skew-schedule-fails`` requires it to refuse a report without its group
(``tests/cases/handoff/clock_report_no_group.rpt``). ``make
clock-power-compare COMPARE_BASE=<sign-off folder>`` compares the clock
power of two sign-off runs by cell class and net, an analysis, and ``make
clock-power-compare-fails`` requires it to stop on a power table cut off
at line 22 (``tests/cases/power/cut_off_instances.tsv``), on one with rows
dropped and on a missing activity file (run r59). ``make clock-spread`` is
an analysis of the routed block's clock arrivals (run r59).

``make turnaround-compare`` (``tb/README.rst``, section 7) and the targets
``turnaround-compare-fails``, ``power-split-fails``, ``skew-schedule-fails``,
``clock-power-compare-fails``,
``release-digest-fails`` and ``release-2.1-digest-fails`` are not part of
``make own-checks`` or ``make own-checks-fails`` and are run on their own.
The power split's bad inputs need the folder of a full sign-off run
(``SIGNOFF_DIR``, by default ``build/signoff/full``). The bad input of
release 2.0's digests builds release 2.0 to its GDS, and that of release
2.1's digests reads the final DEF and GDS of ``make release-build
RELEASE=2.1``, or of another build of 9b30563 that ``RELEASE_2_1_LAYOUT``
names.

The simulator and the router commands behind these targets are set in
``tools/tools.mk``.

3 Clock report
==============

The clock report reads the database and the constraints of one mode, with
clocks propagated, and takes the arrival of the rising clock edge at every
edge-triggered register clock pin at ss_100C_1v60 and ff_n40C_1v95. It runs
once for ``func`` (clk_core, clk_fe and clk_mac) and once for ``shift``
(clk_core, which then reaches every register). A routed database is
extracted with the kit's maximum RC rules for ss and minimum RC rules for
ff. A placed one uses the placement estimate.

Each arrival is read early and late, since the constraints derate cells and
nets by 5% each way. The figures are derived as follows.

* Insertion delay is the latest late arrival at any flop or SRAM clock pin
  (clk0 and clk1 of all nine macros).
* Arrivals for skew and for group offsets are the mean of early and late,
  which is the arrival without the derate. Skew is the latest minus the
  earliest of these over the registers outside a scheduled group. The
  timer's own skew report is not used, because it pairs early and late
  arrivals and reads wider.
* The offset of group S1 is the mean arrival of its 18 pins minus the mean
  arrival of the unscheduled registers of clk_core. Its range is the
  earliest and latest member against the same mean.

The lockup latches of the scan chains and the latches inside the clock
gates are level-sensitive and are not counted. A register behind a clock
mux belongs to the clock that the mode selects.

The skew schedule is given in the next table.

=====  ================================  ========  =========
Group  Members                           Offset    Tolerance
=====  ================================  ========  =========
S1     clk0 and clk1 of all nine SRAMs   +0.25 ns  0.25 ns
=====  ================================  ========  =========

The SRAM clock pins have typical timing only, so their arrivals rest on the
same estimate as every other SRAM figure.

4 Hold buffers
==============

Hold repair names each buffer it inserts ``hold`` followed by a number, and
the script counts the cells with such names. The cell area counts every
standard cell, hold buffers included, and leaves out taps, fill, decap and
antenna diodes. When ``HOLD_BEFORE`` names the DEF written before hold
repair (by default ``6_cts.def``), the script also lists the hold buffers
that are new since then and the other buffers that the same step added, so
a renamed repair would show.

5 Utilization
=============

Utilization is the cell area (as in section 4) over the free area, which is
the core less the union of the macros and the soft blockages over their
channels. The script derives the free area from the database and compares
it with the derivation of the floorplan in ``outline.json``. It fails when
the two differ by more than 0.1% or when the database has no channel
blockages, because the figure then no longer follows the plan's
definition. The final figure has no limit of its own. The floorplan check
in CI holds the first placement to the starting 46%, and the cells that
placement put into the macro channels to 1% of the cell area; the spare
groups that the floorplan stands in the channels are counted apart.

6 Residual update latency
=========================

``rmw_latency_tb`` joins ``res_rmw`` and ``res_store`` with the SRAM models
and runs two reconstruction passes over a window of random residuals, every
fourth part near full scale so that both saturation limits are reached. The
first pass has random gaps in the yhat stream and detection reads of the 28
STF REs from the cycle after ``pass_sym0_issued``, on banks that the pass
leaves free. The second pass reads what the first wrote.

The testbench checks the items below.

* The latency of each RE is the edge at which its write-back reaches the
  store less the edge at which its read address did. Both are sampled at
  the store's ports, which drive the macro pins directly.
* Every write-back equals ``sat16(r - yhat)`` of the reference and of the
  word read in the cycle before it, so the subtract, saturate and forward
  step takes one cycle.
* Every detection read returns the updated residual. A forward hit is a
  returned word that differs from the raw macro word of the cycle before.

The run prints the latency as ``FIGURE rmw_latency_cycles`` and the hits
as ``FIGURE rmw_forward_hits``. It fails above 4 cycles, on any data error
or without a forward hit.

7 Scan shift simulation
=======================

``tests/scan/scan_chains.py`` walks each chain of the netlist from
``scan_in`` through SCD pins, lockup latches, buffers and inverters to
``scan_out``, and writes the length and polarity of each chain as
simulator arguments. It fails on a broken, forked or looping chain and on a
scan cell outside every chain.

``scan_shift_tb`` holds scan_en and test_mode at 1, every reset inactive and
clk_fe and clk_mac low, and shifts at 20 MHz on the clk_core pin, so the
lockup latches and the clock muxes take part. Each chain gets its own
96-bit pattern. The registers start unknown, so each scan output must stay
unknown for exactly the chain's length and then show the whole pattern. A
known bit before that means a chain shorter than its netlist.

The netlist runs on the kit's functional cell models. Only the registers
take the unit delay and the clock buffers none, so no register samples its
neighbour's new value at the same edge.

8 Four-state simulation
=======================

``xcheck_tb`` runs the block from reset in the simulator's four-state mode,
once on the RTL and once on the netlist. The three resets are asserted at
time 0 and released one after the other. Ten clk_core cycles later the
checks start, and every control output is sampled at each edge of every
clock for 3,000 clk_core cycles, while the block sends its first LLR abort
beat, answers a register read and takes a one-RE window.

The control outputs are given in the next table. The data buses
(fec_llr_data, mac_rpt_data, reg_rdata) and scan_out are left out, since
they may hold unknown data while their valid or acknowledge is low.

==============  ===========
Output          Kind
==============  ===========
fe_ready        ready
fec_llr_valid   valid
fec_llr_last    last
fec_pl_ready    ready
mac_rpt_valid   valid
mac_rpt_last    last
reg_ack         acknowledge
==============  ===========

8.1 Spare cells
---------------

``make spares`` reads the DEF of the latest database and the committed
list ``doc/spare_cells.csv``, which ``make spare-list`` writes from the
final DEF. Every listed cell must be present with its master, place and
orientation, no other ``spare_`` cell may be present, every input of a
spare must be on a net driven by the LO output of a tie cell, that LO
net may reach spare cells alone, and every other output must be open.
The scan flush counts the spare flops apart and fails if one lies on a
chain, unless a change file of a metal revision takes it into the design.

The check also gives the distance from every register to the middle of
the nearest group, as the figures ``spare_distance_max_um``,
``spare_distance_p99_um`` and ``registers_over_150_um``, and fails a
register over 150 um from it, naming the ten furthest. A metal-only fix
must find its spare within that reach. On the final DEF of release 2.1
(run r55) the check fails u_chest.h1_p0_data[0] at 205.6 um and
h0_p0_data[0] at 160.5 um, the two capture flops that release 2.2's
groups in the store row's channels now reach (plan, section 7.5). Each
floorplan is checked against its own list, ``doc/spare_cells.csv`` for
the east floorplan and ``doc/spare_cells_north.csv`` for the north one.

8.2 Metal-only changes
----------------------

A metal-only change of release 2.0 has three checks of its own beside the
sign-off of ``signoff/pampero_sic_eco.toml``, each run with
``ECO_CHANGE`` naming the change file:

- ``make eco-xor`` compares every layer below mcon of the change's GDS
  with the base GDS, and passes only with no difference on all 28.
- The register map of the hand-off (``scripts/register_map.py``) pairs
  every register of the RTL with its instance and fails when a register
  that synthesis kept has no flop of its name, or when a spare named by
  ``eco_register`` is not a flop of the netlist.
- ``make revision-paths`` gives the worst setup path at ss and hold path
  at ff through each net that the change file made (``PATHS_NETS``), in
  both modes, on the stage's extracted parasitics, and fails when a net
  has no constrained path through it.

``tests/cases/eco/rehearsal.tcl``, written for the 2.0 base by
``tests/cases/eco/make_rehearsal.py``, moves one gate and one scan flop
onto spares with no change of function; it was run in r45 (section 10).
Metal revision 1 and the digest checks that hold release 1.3 and its
revision to their masks (``scripts/base_digest.py`` with
``runs/r39_base_digests.txt`` and ``runs/r43_revision1_digests.txt``)
belong to release 1.4.1: ``make release-1.4.1`` exports commit 4fd7cc0
into the build folder, builds it with its own Makefile, whose ``make
signoff`` runs those checks, and checks both digest files again (run
r46).

8.3 Clock gate assertions
-------------------------

Release 2.1 gates the clock of every SRAM port and of some idle units. The
RTL holds the concurrent assertions given in the next table for the hazards
that the gates bring. Each is disabled while its unit's rst_n is asserted.

===============================  ================  ===========================================
Assertion                        Module            Fails at an edge where
===============================  ================  ===========================================
``a_port0_access_open``          ``sram_512x32``,  port 0 is selected (p0_csb low) while its
                                 ``sram_256x32``   clock gate is closed (p0_clock_en and
                                                   test_en low)
``a_port1_access_open``          ``sram_512x32``,  port 1 is selected while its clock gate is
                                 ``sram_256x32``   closed
``a_read_behind_stopped_write``  ``sram_512x32``,  port 1 reads the word that port 0 last
                                 ``sram_256x32``   wrote, and port 0 has been stopped since
                                                   that write
``a_write_clocked``              ``rpt_egress``    a report word is written to the report FIFO
                                                   while the FIFO's gate (report_clock_en) is
                                                   closed, outside test mode
``a_write_back_carried``         ``res_store``     the word and bank carried from a pass
                                                   pair's read differ from those of its
                                                   write-back index
===============================  ================  ===========================================

The macro model holds a port 0 write until port 0 sees one more edge, and
a port 1 read of that word before then returns unknown data. Each wrapper
therefore keeps a flag for a write at the last open port 0 edge and the
address of that edge (write_held, write_held_addr), both updated only while
port 0 is open. Nothing but the check reads them.

Every simulation that includes these modules evaluates the assertions: the
runs of ``make sim`` and ``make turnaround``, the unit benches of ``make
rmw-latency``, ``make sram-gate`` and ``make xcheck`` (on the RTL), and the
sign-off command's bench check. The simulator reports a failed concurrent
assertion with an ``ERROR`` line that names its scope, carries on with the
run and exits with status 1. The unit benches fail the run on that status,
and the sign-off command's help (topic ``function``) counts a failed
assertion as a failed run of its bench check. ``make sim`` and ``make
turnaround`` fail a run that reports a failed assertion even when its
bench lines pass.

The bad inputs of section 9 show every assertion failing.
``a_port0_access_open`` and ``a_port1_access_open`` fail in the payload
store and in H0 on the four ``*_closed`` patches,
``a_read_behind_stopped_write`` fails in a residual bank on
``fill_last_write_held`` and in both wrappers of the unit bench with
``+hold_write``, ``a_write_clocked`` on ``report_clock_off`` (the report
FIFO's gate enable held off) and ``a_write_back_carried`` on
``write_back_early_word`` (the write-back word taken one stage early).

8.4 Floorplan check
-------------------

``make check-floorplan`` reads the placed DEF, the floorplan's
``outline.json`` and its edge map, and fails on any of the items below. It
reads the edge map first and stops with an ``edge map`` failure on a row of
unknown kind, a row without its fields, an interface on no edge, or a clock
port outside an interface on an edge of the clock corner.

====================  ========================================================================
Item                  Passes when
====================  ========================================================================
outline               the die is 1.4:1 within 0.5% and has the size that the derivation gives
start utilization     the scan-inserted cell area over the free area lies within 46% +- 0.5
placed utilization    the placed cell area over the free area lies between the start figure
                      and 6% above it
macro places          each macro has one instance, at the place of ``outline.json``
macro rows            rows A, B and store stand from south to north in the order of the stack
                      row
orientations          port 1 of rows A and B faces the update band and port 1 of the store row
                      the datapath band (N or FS by the stack)
channels              facing macros stand at least 60 um apart and every macro at least 30 um
                      from the die edge
keep-outs             the soft blockages equal the channel boxes of ``outline.json``
channel use           cells that placement put into the channels take at most 1% of the cell
                      area, the spare groups counted apart
pin sides             every signal pin lies on the edge of its interface, and each pin of the
                      clock row's interface within 100 um of the clock corner
scan chains           8 chains from scan_in to scan_out, each scan cell on one and no spare
                      flop on any, lengths within 1% of their mean or 2 cells
routing layers        every ``set_routing_layers`` of the flow gives met1 to met5 for signals
====================  ========================================================================

The check runs in CI on both floorplans after global placement, and in
``make signoff`` among the own checks on the release's placed database.
``make check-floorplan-fails`` builds four bad inputs from the floorplan's
own placed DEF and edge map, so the same cases serve east and north
(section 9).

8.5 Region report
-----------------

``make region-report`` gives the cell area of each region of a placed
layout, taking the regions from ``outline.json`` (the column, the block at
the open end of the store row, the bands and the strips) and the macro rows
with their channels as what the regions leave of the core. For each region
it prints the area, the free area, the cell area and the density, and, with
a congestion report of the global route, the overflowing gcells and tracks.
It then gives each unit of the edge map by region, as a share of the unit's
cell area, with the region that the edge map gives it marked.
``REGION_DEF`` names the DEF, by default ``3_gplace.def``.

The report has no limit and judges nothing, so it is not among the own
checks. It stops on an outline without regions, on regions that overlap or
leave the core, on units that differ from those of the edge map or lie in
no region, on a unit with no cells in the DEF, and on a master without a
size.

8.6 Release digests
-------------------

``runs/r55_release_2_1_digests.txt`` holds the SHA-256 of release 2.1's
final DEF and the geometry digest of each of its 52 GDS layers, taken from
run r55's own build (run r56). ``make release-build RELEASE=2.1`` exports
commit 9b30563, runs its own ``make signoff`` and checks the result against
them with ``scripts/base_digest.py``, which fails on any digest that
differs. ``make release-2.1-digest-fails`` copies the DEF and GDS of that
build with one scan flop moved a site (0.46 um) east, spare_g000_flop0 in
the DEF and the first sdfrtp instance in the GDS, and requires the check to
fail with the DEF among the differences. From release 2.2 ``make signoff``
writes the digests of each floorplan's final layout into its build folder
(``make layout-digests``).

9 Bad inputs
============

Each check was seen to fail on the bad input given in the next table. Each
bad input is made by its script in ``tests/cases/`` and checked by
``make <target>-fails``. The results are from the build of release run
r49, made at its own commit 2153315, with the final database and netlist
and the hand-off views, for the clock report the database after the tree
(``7_post_cts``), since the new cells of the copy have no wires for
extraction, and for the floorplan check the placed DEF. The rows of the
metal-only checks (XOR, [frozen], register map and equivalence) are from
``make eco-fails`` with the rehearsal's change file on the build of run
r45's trial b with the clock roots of commit 2153315, whose final
database is that of r49 (run r45, section 5). The bad inputs of release
1.4.1's own checks (the digest checks, its bench and its path check) are
given in that release's record (run r44) and its checks, at commit
4fd7cc0.

The rows of release 2.1's checks come from other sources. The turnaround
bench, the gate checks and the comparison were run with ``make
turnaround-fails gate-checks-fails turnaround-compare-fails`` at commit
2be93ca, on patched copies of the RTL, and their results are quoted from
the logs. The power split's messages were seen in run r51 and are given as
the target matches them, with paths and figures left out (``...``). The
release digests' row is from run r50. Neither of these two targets was run
again for this table. Every simulated bad input below also ends its run
with ``BENCH FAIL`` or ``CHECK FAIL``, except on ``turnaround-compare``,
where every run passes and only a log differs.

======================  ==============================================  ================================================
Target                  Bad input                                       Result
======================  ==============================================  ================================================
``clock-report``        ``clock/moved_group.tcl``: a clkdlybuf4s50_1    S1 at +0.945 ns at ss against +0.25, insertion
                        before each SRAM clock pin                      3.994 ns, both reported as misses
``hold-buffers``        ``hold/extra_hold_buffers.tcl``: a delay cell   hold buffers over the limit (13.22%)
                        named as a hold buffer before every flop but
                        the spare flops
``utilization``         ``utilization/no_channels.tcl``: the channel    free area 58.7% above the floorplan's, 1.02%
                        blockages removed                               of the cell area in the channels
``rmw-latency``         ``rmw_latency/late_write_back.py``: res_rmw     5 cycles, over the limit, and every write-back
                        with the write-back two edges later; and        off the word of the cycle before; no forward
                        ``rmw_latency/no_old_forward.py``: res_rmw      hit from a write-back 0 edges after the read
                        without the forward of the oldest write-back
``scan-sim``            ``scan/broken_chain.py``: SCE of one scan cell  chain 5 gave 0 of 96 pattern bits (unknown
                        tied low                                        after the chain length), while the netlist
                                                                        walk still found it whole
                        ``scan/spare_on_chain.py``: spare_g000_flop0    ``1 of them on a chain``, and the walk failed
                        stitched before one chained scan cell
``xcheck``              ``xcheck/unknown_output.py``: fec_pl_ready      fec_pl_ready unknown in every sample
                        driven with 1'bx
``check-handoff``       ``handoff/broken_views.py``: ten copies of the  each copy failed with the finding of its
                        views, each with one defect (empty netlist,     defect, such as ``fe_valid on east, not west``
                        ``source`` or a path in an SDC, a library in
                        ``set_driving_cell``, a missing or moved pin,
                        no met3 obstruction, no VSS, no cell, no arcs)
``holes``               ``holes/make_hole.tcl``: four holes under the   four found and filled, none on a second pass;
                        minimum area in a copy of ``final.odb`` (met4   with another net's metal in a hole, the stage
                        and met2 of a signal net, met4 and met3 of      stops
                        VDD), and one holding VSS metal
``outline``             ``floorplan/unreadable_area.v``: a cell with    the derivation stops on both
                        no area; a target of 90%
``check-floorplan``     ``floorplan/wrong_pin_edge.py``: fe_valid on    pin side failure; start utilization 43.90%
                        the east edge; and                              against 46% +- 0.5
                        ``floorplan/low_utilization.py``: the free
                        area of release 1.1
``spares``              ``spares/removed_spare.py``: spare_g000_flop0   the cell reported missing; the input reported
                        taken out of a copy of the final DEF; and       as not held by a tie cell
                        ``spares/floating_input.py``: spare_g000_nand2
                        A off its tie net
``eco-xor``             ``eco/moved_cell_gds.py``: one flop of the      CHECK FAIL, 14 of 28 base layers differ (poly
                                                                        24, li1 16); the missing file reported unread
                        ECO's GDS moved by a site; and a missing GDS
``eco-signoff``         ``eco/moved_cells.tcl``: a fill cell moved, a   ``fail base_layers: 5 changes`` and SIGNOFF
                                                                        FAIL
(frozen)                decap removed and a tie cell flipped in a copy
                        of the ECO's database
``eco-signoff``         ``eco/wrong_connection.py``: the rehearsal      fail registers, 7 of 10579 next states
(equiv)                 with B1 of the moved gate _059228_ on           differ from the synthesised netlist
                        ``spare_g018_lo0``, staged as ``eco_wrong``     (u_eq_demap...u_product.re_im[25] and 6
                                                                        more), SIGNOFF FAIL
register map            ``eco/renamed_register.py``: the instance of    ``FAIL u_reg_port.sticky[2]: instance
                        ``u_reg_port.sticky[2]`` renamed in a copy of   u_reg_port.sticky[2]$_DFF_PP0_ is not in the
                        the rehearsal's netlist                         netlist``, CHECK FAIL 1 problems
``turnaround``          ``turnaround/skid_late_open.patch``: the        all four runs fail, prompt first with ``report
                        payload skid buffer's clock stopped during an   1001a801 0023d6f4 00000000 (3 words), expected
                        LLR stream and opened one edge after it; and    1001b401 0023d6f4 00ab97bd (3 words) with tag
                                                                        1``, while the eleven runs of the locked bench
                                                                        pass on the same copy;
                        ``turnaround/accept_lost_in_exchange.patch``:   the deadline run with ``window 2 stream: 1 LLR
                        an acceptance of a window lost while an         streams after 12000 cycles, expected 2``;
                        exchange is in flight; and
                        ``turnaround/timer_late_start.patch``: the      the fec_timeout run with ``CNT_TIMEOUT read at
                        time-out timer misses the first edge of the     edge 25159 reads 1, expected 2 counted at edge
                        exchange                                        25158``, while the four earlier turnaround runs pass
                        ``turnaround/stream_not_held.patch``: a stream  the reset_flight run with ``report 10009401
                        started after a core reset while a payload      ... payload of tag 1 from before the reset
                        from before it can still come;                  taken``;
                        ``turnaround/due_cleared_by_fe_reset.patch``:   the reset_flight_fe run with ``core and
                        a front-end reset in the first cycles after a   front-end reset from edge 4596 ... payload of
                        core reset's release clears the record of a     tag 1 from before the reset taken at edge
                        payload that can still come; and                9150``, while reset_flight passes;
                        ``turnaround/cut_before_done.patch``: no cut    the deadline_edge run with ``RE 1,119 taken -7
                        in the cycle of stream_done                     cycles ... no abort beat follows its whole
                                                                        stream``
``resets``              ``resets/fe_ready_late.patch``: fe_ready        fe_last_in_reset with ``fe_ready is 1 at clk_fe
                        gated only through the synchronized core        edge 1 after rst_core_n fell``;
                        clearing flag;
                        ``resets/delivered_cleared_at_reset.patch``:    mac_reset_after_report with ``CNT_RPT_LOST
                        release 2.2.1's report FIFO;                    stepped from 4 to 5, expected a step of 0``;
                        ``resets/write_back_guard_one_edge.patch``:     core_pulse_in_pass with
                        the write-back check guarded on one past edge;  ``u_res_rmw.a_write_back_latency`` failed;
                        ``resets/clearing_falls_early.patch``: the      fe_last_in_reset with
                        core clearing flag falls at the first edge      ``u_fe_ingress.a_port_closed_at_clearing_fall``
                        after the reset                                 failed (commit e5ab47d, ``make resets-fails``)
``gate-checks``         ``clock_gates/payload_port0_closed.patch``:     the short_qam16 run with an assertion failed in
                        the payload store's port 0 gate closed at the   ``u_fec_link.u_payload_store.a_port0_access_open``;
                        edge of its first access after reset;
                        ``payload_port1_closed.patch``: the same for    ``u_fec_link.u_payload_store.a_port1_access_open``;
                        port 1;
                        ``channel_port0_closed.patch``: the same for    ``u_chest.u_h0.a_port0_access_open``;
                        port 0 of H0;
                        ``channel_port1_closed.patch``: the same for    ``u_chest.u_h0.a_port1_access_open``;
                        port 1 of H0;
                        ``fill_last_write_held.patch``: no edge after   ``u_res_store.g_window[0].g_bank[0].u_ram.a_read_behind_stopped_write``;
                        the last fill write of a window;
                        ``report_clock_off.patch``: the report FIFO's   ``u_rpt_egress.a_write_clocked``;
                        gate enable held off;
                        ``write_back_early_word.patch``: the            ``u_res_store.a_write_back_carried``;
                        write-back word taken one stage early; and
                        ``sram_gate_tb`` with ``+hold_write``: port 0   ``u_large.a_read_behind_stopped_write`` and
                        stopped at the edge after the write (the bench  ``u_small.a_read_behind_stopped_write``, both
                        passes with port 0 open for that edge)          reading ``0xxxxxxxxx``
``turnaround-compare``  ``turnaround/timer_late_start.patch`` as the    ``locked_fec_timeout differs``, the other 14
                        present RTL                                     logs the same
``power-split``         ``power_split/cut_off.tsv``: release 2.0's      ``power_split: ... instances.tsv line 22: 3
                        power table cut off inside a row;               fields where 6 belong, and the line is cut off``;
                        ``power_split/make_cases.py edited``: one SRAM  ``power_split: the rows add up to ... mW, and
                        row a milliwatt higher, its own sum kept; and   sign-off's power_mw is ... mW``;
                        a sign-off folder without its activity          ``power_split: ... activity.tcl is missing``
``release-digest``      release 2.0 built from its export with the      ``CHECK FAIL 28 of 53 digests differ``
                        global placement density 0.60 changed to 0.61
======================  ==============================================  ================================================

The bad inputs that release 2.2 adds or changes are given in the next
table, with the failure that each target requires of its check and the
failure seen. They are built from the layout and edge map of the floorplan
that ``FLOORPLAN`` names, so each serves east and north. The failures were
seen with ``make own-checks-fails`` and ``make own-checks-fails
FLOORPLAN=north`` on the builds of run r57, whose final DEFs are
byte-identical to those of the release run r58, and both exited 0. The
floorplan check's bad inputs also passed in CI on commit 12519e9, from a
clean clone with an empty home folder (16 min 32 s). Where the north line
differs from the east one, both are given. The row of release 2.1's
digests gives the result of run r56, on a copy of r55's final DEF and GDS.
The hand-off check's bad inputs, which ``make own-checks-fails`` leaves
out, were run with ``make check-handoff-fails`` on the views of run r58
of each floorplan after the run, and the check failed on all ten broken
copies in both. The rows of the table above for
the same targets give the results of release run r49 with the bad inputs
of that time.

======================  ====================================  ==========================  ==================================================
Target                  Bad input                             Failure required            Failure seen
======================  ====================================  ==========================  ==================================================
``check-floorplan``     ``floorplan/wrong_pin_edge.py``:      ``pin sides`` naming        east: ``3 wrong: clk_core on south, 2513 um from
                        fe_valid and fec_llr_valid on the     clk_core, fe_valid and      the southwest corner, fe_valid on east, not west,
                        edges opposite their own, clk_core    fec_llr_valid               fec_llr_valid on west, not east``
                        at the far end of its edge
                                                                                          north: ``3 wrong: clk_core on south, 2514 um from
                                                                                          the southeast corner, fe_valid on north, not
                                                                                          south, fec_llr_valid on south, not north``
                        ``floorplan/wrong_orientation.py``:   ``orientation A``           east: ``A0, A1, A2 N FS FS (port 1 to the update
                        A0 mirrored in its place                                          band wants FS)``

                                                                                          north: ``A0, A1, A2 FS N N (port 1 to the update
                                                                                          band wants N)``
                        ``floorplan/unknown_row.py``: the     ``edge map`` with an        ``unknown_row.map:33: unknown row kind 'layuot'``
                        edge map with its stack row given a   unknown row kind            in both
                        misspelt kind
                        ``floorplan/low_utilization.py``:     ``start utilization``       ``43.95% of 1407385 um2 free area`` in both
                        the free area of release 1.1
``spares``              ``spares/far_register.py``: the       the moved flop named over   east: ``u_chest.acc_first$_DFF_P_ is 336.2 um from
                        first flop moved to the point of the  150 um from its nearest     the nearest spare group (g034), over 150 um``
                        die furthest from every group         group
                                                                                          north: the same flop at 334.6 um, from g014
``check-handoff``       ``handoff/broken_views.py``,          ``lef-edges``, fe_valid     east: ``263 signal pins on their interface edges
                        ``pin-edge``: fe_valid moved to the   off the edge of its         of east.map; fe_valid on east, not west``
                        east edge of the abstract             interface in the edge map
                                                                                          north: ``fe_valid on east/south, not south``
``release-2.1-digest``  ``release/moved_flop_def.py`` and     a ``FAIL def`` line for     ``FAIL def final.def differs`` and ``CHECK FAIL 18
                        ``eco/moved_cell_gds.py``: one scan   final.def and ``CHECK       of 53 digests differ`` (run r56)
                        flop a site east in the DEF and the   FAIL`` on the digests
                        GDS
======================  ====================================  ==========================  ==================================================

The bad input in the next table was added after release 2.4. Its failure
was seen with ``make turnaround-fails`` at commit da2f88f, which exited 0,
so every earlier bad input of the target failed as required as well. On
the same patched copy the eleven runs of the locked bench and the three
runs of the reset bench pass.

======================  ==============================================  ================================================
Target                  Bad input                                       Result
======================  ==============================================  ================================================
``turnaround``          ``turnaround/no_user_outside_detect.patch``:    the no_user run with ``window 0, no peak above
                        a detection that finds no user ends the         the threshold not done after 1624 cycles``, then
                        window only outside the DETECT state            ``report 20008000 0023d6f4 00000000 (2 words),
                                                                        expected 20000000 ...`` (end cause 4, the
                                                                        deadline) once the next window is accepted,
                                                                        while the other seven turnaround runs pass
======================  ==============================================  ================================================

10 Results
==========

The results below are from the release run r71 of release 2.4 at commit
5a73e7c, where ``make signoff`` ran the own checks on each floorplan's
final database with extracted parasitics and the floorplan check on its
placed DEF. Every check passed in both floorplans. Every figure that rests
on the SRAM clock pins is an estimate, since the SRAM views are typical
only.

The clock figures of both floorplans are given in the next table. The S1
range is that of its earliest and latest pin.

=====  ======  ==================  ==========================  ==========================
Mode   Corner  Figure              East (ns)                   North (ns)
=====  ======  ==================  ==========================  ==========================
func   ss      clk_core insertion  3.385                       3.433
func   ss      clk_core skew       0.475                       0.627
func   ss      S1 offset (range)   +0.200 (+0.084 to +0.268)   +0.160 (+0.031 to +0.293)
func   ss      clk_fe insertion    1.760                       2.241
func   ss      clk_fe skew         0.111                       0.267
func   ss      clk_mac insertion   1.181                       1.260
func   ss      clk_mac skew        0.018                       0.019
func   ff      clk_core insertion  1.230                       1.238
func   ff      clk_core skew       0.186                       0.235
func   ff      S1 offset (range)   +0.067 (+0.004 to +0.118)   +0.049 (-0.019 to +0.139)
func   ff      clk_fe insertion    0.644                       0.822
func   ff      clk_fe skew         0.052                       0.117
func   ff      clk_mac insertion   0.435                       0.462
func   ff      clk_mac skew        0.009                       0.009
shift  ss      clk_core insertion  3.385                       3.433
shift  ss      clk_core skew       0.475                       0.695
shift  ss      S1 offset (range)   +0.198 (+0.082 to +0.266)   +0.170 (+0.040 to +0.302)
shift  ff      clk_core insertion  1.230                       1.238
shift  ff      clk_core skew       0.186                       0.244
shift  ff      S1 offset (range)   +0.065 (+0.002 to +0.116)   +0.050 (-0.017 to +0.140)
=====  ======  ==================  ==========================  ==========================

In shift the clk_fe and clk_mac registers take clk_core through their
clock muxes and arrive within the limits in both floorplans. The other
results are given in the next table.

====================  ===========================================  ===========================================
Check                 East                                         North
====================  ===========================================  ===========================================
hold buffers          73 cells, 295.3 um2, 0.04% of 734,748 um2    767 cells, 3,248.1 um2, 0.45% of 723,918
                                                                   um2
utilization           54.34% of 1,352,064 um2 free area, start     53.54% of 1,352,229 um2 free area, start
                      46.21%                                       46.20%
rmw latency           3 cycles, forward hits 1, 2 and 1 from       the same
                      write-backs 0, 1 and 2 edges after the read
scan shift            8 chains (4 of 1,327 cells, 4 of 1,328),     the same
                      96 of 96 bits each, 192 spare flops on no
                      chain
four-state, RTL       no output unknown after reset                the same
four-state, netlist   no output unknown after reset                no output unknown after reset
spare cells           1,248 listed in 96 groups, all in place and  1,248 listed in 96 groups, all in place and
                      tied, furthest register 140.2 um from a      tied, furthest register 139.9 um from a
                      group, 99% within 118.8 um                   group, 99% within 121.1 um
floorplan             every item, channel use 0.85%                every item, channel use 0.70%
turnaround bench      seven runs pass                              seven runs pass
reset bench           three runs pass                              three runs pass
wrapper gate bench    passes                                       passes
====================  ===========================================  ===========================================

No register lies over 150 um from a spare group in either floorplan. In
release 2.1 two capture flops of the channel store lay 160.5 and 205.6 um
from one (run r55).

10.1 Metal-only rehearsal
-------------------------

The rehearsal's change file (``tests/cases/eco/rehearsal.tcl``) was run
on the build of run r45's trial b with the clock roots of commit 2153315,
whose final database is that of r49: ``make eco-metal eco-xor`` and
``make eco-signoff`` without ``--record`` (run r45, section 5). The stage
moved _059228_ onto spare_g018_aoi and u_reg_port.count_timeout[0] onto
spare_g058_flop0 and routed 14 nets again with no marker and no antenna
violation; the XOR found no difference on 28 base layers; the sign-off of
``signoff/pampero_sic_eco.toml`` passed 29 checks, [frozen], equivalence,
DRC and LVS among them, and failed ``record`` only, whose file holds the
figures of release 1.4.1's revision.

The results for metal revision 1 of release 1.3 (release 1.4.1) are
those of its own record, run r44, which run r46 rebuilt at commit
4fd7cc0.
