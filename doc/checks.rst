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
update latency, a scan shift flush, a four-state run from reset and the
spare cells against their committed list. None of
them repeats a check of the sign-off command. The block is one flat level,
so flat timing across a hierarchy does not apply and has no script.

The checks, their limits and their make targets are given in the next
table. A limit is stated here once and is also set in the script that
checks it.

===================  ========================================  ========================  =============================
Target               Measure                                   Limit                     Script
===================  ========================================  ========================  =============================
``clock-report``     insertion delay, clock pin to register    at most 3.8 ns            ``scripts/clock_report.tcl``
                     skew among unscheduled registers          at most 0.7 ns
                     group S1 against its written offset       within 0.25 ns
``hold-buffers``     hold buffer area over cell area           under 8%                  ``scripts/hold_buffers.tcl``
``utilization``      cell area over free core area             reported (section 5)      ``scripts/utilization.tcl``
``rmw-latency``      read address to write-back of a word      at most 4 cycles          ``tests/rmw_latency/``
``scan-sim``         pattern flush through each of 8 chains    every bit, after exactly  ``tests/scan/``
                                                               the chain's length
``xcheck``           control outputs after reset               never unknown             ``tests/xcheck/``
``spares``           spare cells of the layout against         every listed cell in      ``scripts/check_spares.py``
                     ``doc/spare_cells.csv``                   place, every input on a
                                                               tie cell, every output
                                                               open
===================  ========================================  ========================  =============================

2 Running
=========

``make own-checks`` runs every check, prints each report and fails if any
check fails. Each check also has its own target. The layout checks read the
latest database of the flow (``final.odb`` once it exists, else the last
stage written) and the netlist checks the matching netlist. ``OWN_DB`` and
``OWN_NETLIST`` name others. Reports and logs go to ``build/owncheck/``.

``make own-checks-fails`` builds each bad input of section 9 and requires
its check to fail on it. The bad inputs are made from the current database
or netlist by the scripts in ``tests/cases/``, so they follow the design.
``make check-handoff-fails`` does the same for the check of the hand-off
views (integration notes, section 2) on the views in ``build/handoff/``.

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
in CI holds the first placement to the starting 46%.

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
chain, unless a change file of a metal revision takes it into the design. The check also gives the distance from every register to the
middle of the nearest group, as figures.

8.2 Metal revision
------------------

A metal revision of release 1.3 has five checks of its own beside the
sign-off of its configuration ``signoff/pampero_sic_eco.toml``:

- ``make base-check`` compares the rebuilt base with the digests in
  ``runs/r39_base_digests.txt`` (plan, section 15.1): the SHA-256 of the
  final DEF and a geometry digest of each of the 28 GDS layers below
  mcon, taken over each cell's merged shapes and its placed children, so
  that dates and record order do not enter it. It passes only on
  ``CHECK PASS`` with every digest matched.
- ``make eco-xor`` compares every layer below mcon of the revision's GDS
  with the base GDS, and passes only with no difference on all 28.
- ``make revision-check`` compares the rebuilt revision with the digests
  in ``runs/r43_revision1_digests.txt``: the SHA-256 of its final DEF and
  the geometry digest of each of its 52 GDS layers, metal and vias
  included. ``make signoff`` runs it once the revision is built and stops
  on any difference.
- The register map of the hand-off (``scripts/register_map.py``) pairs
  every register of the patched RTL with its instance and fails when a
  register that synthesis kept has no flop of its name, or when a spare
  named by ``eco_register`` is not a flop of the netlist.
- ``make revision-paths`` gives the worst setup path at ss and hold path
  at ff through each net that the change file made (``eco1_*``), in both
  modes, on the stage's extracted parasitics, and fails when a net has no
  constrained path through it. Its slacks are figures; the sign-off
  command judges slack.

``make eco-own-checks`` runs the own checks of section 1 on the
revision's database and netlist, with the patched RTL in the four-state
run and the spares of revision 1 held to their use, then these checks and
the clock network power at tt of the base and of the revision
(``scripts/clock_power.py``). ``make eco-bench`` applies the patches to
copies and runs the revision's configuration with ``--only
lock,design,bench``; ``make ci`` runs it.

9 Bad inputs
============

Each check was seen to fail on the bad input given in the next table. Each
bad input is made by its script in ``tests/cases/`` and checked by
``make <target>-fails``. The results are from the build of release run
r39, made at its own commit dd6abe7: the final database and netlist, the
hand-off views, for the clock report the database after the tree
(``7_post_cts``), since the new cells of the copy have no wires for
extraction, and for the floorplan check the placed DEF. The XOR and the
cell comparison of the metal-only ECO were run on the ECO of run r40. The
spare-on-chain input of the scan flush came with commit 38c564a, after the
release commit, and was run on the same build; it changes no flow file.
The rows of metal revision 1 (XOR and [frozen] again, the revision's cell
comparison and equivalence, the digest check, the revision's bench and
its path check) are from the build of release run r42, made at its own
commit eacc1c4, with the revision's database ``eco_metal``.

======================  ==============================================  ================================================
Target                  Bad input                                       Result
======================  ==============================================  ================================================
``clock-report``        ``clock/moved_group.tcl``: a clkdlybuf4s50_1    S1 at +0.971 ns at ss against +0.25, insertion
                        before each SRAM clock pin                      3.922 ns, both reported as misses
``hold-buffers``        ``hold/extra_hold_buffers.tcl``: a delay cell   hold buffers over the limit (13.50%)
                        named as a hold buffer before every flop but
                        the spare flops
``utilization``         ``utilization/no_channels.tcl``: the channel    free area 60.6% above the floorplan's, no
                        blockages removed                               channels found
``rmw-latency``         ``rmw_latency/late_write_back.py``: res_rmw     5 cycles, over the limit, and every write-back
                        with the write-back two edges later             off the word of the cycle before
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
``check-floorplan``     ``floorplan/wrong_pin_edge.py``: fe_valid on    pin side failure; start utilization 43.09%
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
``eco-signoff``         ``eco/wrong_connection.py``: the change file    fail registers, 1 of 10579 next states
(equiv)                 with the mux's select on ``_007631_``, staged   differ from the synthesised netlist
                        as ``eco_wrong``                                (u_reg_port.reg_rdata[3]), SIGNOFF FAIL
``base-check``          ``eco/shifted_base.py``: one flop of the base   CHECK FAIL, 15 of 29 digests differ (the
                        moved by a site in copies of the final DEF      DEF, poly, li1 and 12 more); the missing
                        and GDS; and a missing DEF                      file reported unread
``eco-bench``           the patched bench on the RTL of release 1.3;    STATUS.FEC_TIMEOUT after a time-out reads 0,
                        and on a copy of the revision's RTL in which    expected 0x8, and CONFIG.REVISION reads 0,
                        a W1C wins over the set                         expected 1; on the copy, STATUS.FEC_TIMEOUT
                        (``eco/clear_wins.patch``)                      after W1C at the time-out edge reads 0
``revision-paths``      a tie net of a spare group named beside the     CHECK FAIL, 2 net and check pairs with no
                        new net ``eco1_fec_timeout``                    timed path
``revision-check``      ``eco/moved_wire.py``: the longest upright      CHECK FAIL, 2 of 53 digests differ (the DEF
                        met2 segment of eco1_read_3 moved by a track    and met2)
                        in copies of the revision's DEF and GDS
register map            ``eco/renamed_register.py``: the instance of    ``FAIL u_reg_port.sticky[2]: instance
                        ``u_reg_port.sticky[2]`` renamed in a copy of   u_reg_port.sticky[2]$_DFF_PP0_ is not in the
                        the revision's netlist                          netlist``, CHECK FAIL 1 problems
======================  ==============================================  ================================================

10 Results
==========

The results below are from the release run r39, on the final database
with extracted parasitics. Every figure that rests on the SRAM clock pins
is an estimate.

The clock figures are given in the next table.

=====  ======  =========  ==========  =========  ==============  ============================
Mode   Corner  Clock      Insertion   Skew       S1 offset       S1 range
=====  ======  =========  ==========  =========  ==============  ============================
func   ss      clk_core   3.321 ns    0.483 ns   +0.246 ns       +0.163 to +0.317 ns
func   ss      clk_fe     1.767 ns    0.022 ns
func   ss      clk_mac    1.480 ns    0.018 ns
func   ff      clk_core   1.199 ns    0.162 ns   +0.091 ns       +0.061 to +0.119 ns
func   ff      clk_fe     0.644 ns    0.012 ns
func   ff      clk_mac    0.540 ns    0.009 ns
shift  ss      clk_core   3.321 ns    0.483 ns   +0.240 ns       +0.157 to +0.311 ns
shift  ff      clk_core   1.199 ns    0.162 ns   +0.087 ns       +0.057 to +0.115 ns
=====  ======  =========  ==========  =========  ==============  ============================

Every clock meets its insertion limit, skew limit and S1 tolerance in both
modes. The other results are given in the next table.

====================  ===================================================  ======
Check                 Result                                               Status
====================  ===================================================  ======
hold buffers          199 cells, 893.4 um2, 0.13% of 684,971 um2           pass
utilization           51.72% of 1,324,112 um2 free area, start 45.80%      pass
rmw latency           3 cycles, 1 forward hit                              pass
scan shift            8 chains (6 of 1,322 cells, 2 of 1,323), all bits;   pass
                      140 spare flops on no chain
four-state, RTL       no output unknown after reset                        pass
four-state, netlist   no output unknown after reset                        pass
spare cells           910 listed in 70 groups, all in place and tied;      pass
                      99% of registers within 125.1 um of a group, 9
                      further (at most 278.8 um)
====================  ===================================================  ======

10.1 Metal revision 1
---------------------

Release run r44 rebuilt release 1.3, whose own checks gave every figure
above again, and ran the own checks on metal revision 1. Its clock
figures are those of the table above; the func skew is taken over 9,843
registers (9,842 in release 1.3) and shift S1 at ss ranges from +0.156 ns.
The other results of the revision are given in the next table.

====================  ===================================================  ======
Check                 Result                                               Status
====================  ===================================================  ======
base digests          29 of 29 match ``runs/r39_base_digests.txt``         pass
revision digests      53 of 53 match ``runs/r43_revision1_digests.txt``    pass
XOR below mcon        0 differences on 28 layers                           pass
register map          10,603 registers: 1 held by a spare flop of another  pass
                      name, 24 removed by synthesis, 10,578 by name
revision paths        every new net timed; worst setup ss +5.843 ns        pass
                      (eco1_read_3), worst hold ff +0.361 ns
                      (eco1_fec_timeout)
hold buffers          199 cells, 893.4 um2, 0.13%                          pass
scan shift            chain 1 of 1,323 cells, the other 7 unchanged, all   pass
                      bits; 139 spare flops on no chain
four-state            patched RTL and the revision's netlist: no output    pass
                      unknown after reset
spare cells           910 listed, 7 used by revision 1 and held to their   pass
                      use, all 910 names in the layout, 0 problems
clock network power   16.673 mW at tt against 16.668 mW for the base       pass
                      (+0.005 mW on clk_leaf_57, the new flop's load)
====================  ===================================================  ======
