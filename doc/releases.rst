.. ------------------------------------------------------------------
.. releases.rst
.. Releases, rebuild routes and make targets
.. ------------------------------------------------------------------

======================
Pampero-SIC releases
======================

1 Releases
==========

Pampero-SIC is one flat sky130hd block, ``pampero_sic``. Releases 1.0 to
1.4.1 run clk_core at 75 MHz (13.333 ns), and releases 2.0 and later at
the 90 MHz grade (11.111 ns). Each release is a commit and a release run,
whose record in ``runs/`` gives its figures. The releases are given below,
newest first.

=======  =======  ====  ==================================================================
Release  Commit   Run   Content
=======  =======  ====  ==================================================================
2.4      5a73e7c  r71   the payload record held across a core reset that rst_fe_n overlaps,
                        new trees behind the clock muxes and 96 spare groups, both floorplans
                        laid out afresh and every target met in both but the hand-off SDC
                        reference pin
2.3      e5ab47d  r66   the RTL's behaviour at resets and deadlines mended, the hand-off SDC
                        resolved on extracted parasitics, both floorplans laid out afresh;
                        the north floorplan misses the skew and insertion limits in shift,
                        and both floorplans the hand-off SDC reference pin
2.2.1    297ff33  r60   release 2.2 with the north tree's skew cut from 0.684 to 0.578 ns
                        by the routed-block ECO's trunk trim, and the hand-off views made
                        and checked in the release run; the east layout is release 2.2's
2.2      12519e9  r58   the block of release 2.1 at 90 MHz in two floorplans, east and
                        north (plan, section 18)
2.1      9b30563  r55   power recovery of the 90 MHz grade, 83.5 mW at tt, which is the
                        east floorplan of release 2.2 with 82 spare groups instead of 86
                        (plan, section 17)
2.0      2153315  r49   the first 90 MHz release, at 126.5 mW (plan, section 16)
1.4.1    4fd7cc0  r44   the 75 MHz product, release 1.3's base layer with metal revision 1
                        and the spare flop under its own name, SIGNOFF PASS for both (plan,
                        section 15.4)
1.4      eacc1c4  r42   metal revision 1 of release 1.3, which ended SIGNOFF OPEN and is
                        not signed off (plan, section 15)
1.3      dd6abe7  r39   the spare groups, the update band given one met5 pitch of the
                        datapath band's height, the cell LEF read without the diode's gate
                        area and each clock mux's test tap kept where its domain lands
                        near the mean in shift (plan, section 14)
1.2      3cfd8c3  r27   the outline derived again at 46% starting utilization (plan,
                        section 13)
1.1      a938fa2  r22   the clock tree of plan section 7.2, with S1 written at +0.25 ns
                        (plan, section 12)
1.0      06d0103  r14   the first release, on the RTL of the freeze, with the insertion
                        delay of clk_core open (plan, section 11)
=======  =======  ====  ==================================================================

2 Releases 2.2 to 2.4
=====================

2.1 Floorplans
--------------

Release 2.2 is the 90 MHz grade of release 2.1 in two floorplans. The east
floorplan is the block on the edges of the specification, with the front
end to the west, the FEC links to the east, the report, register and test
ports to the south and clk_core at the southwest corner. The north
floorplan is for a second gateway chip, which puts the FEC block to the
north, the front end to the south and the MAC processor to the east and
feeds clk_core from the southeast corner. Both are built from the same
RTL, netlist, constraints, limits, testbench and flow stages. Each
floorplan's edge map (``flow/edge_maps/east.map`` and ``north.map``) gives
its pin edges, clock corner, supply edges, macro row order and cell
column, and the same scripts derive the rest from it (plan, section 18).

2.2 Release runs
----------------

Release 2.4 is commit 5a73e7c and run r71 (``runs/r71_release.rst``).
Its ``make signoff`` from a clean checkout with an empty build folder
signed off both floorplans side by side, each with SIGNOFF PASS, 29
checks passed, an empty pending list and every own check passed, wrote
the digests of both layouts (``runs/r71_east_digests.txt`` and
``runs/r71_north_digests.txt``) and made and checked both floorplans'
hand-off views in the same run. Its inputs differ from release 2.3's in
the payload record of ``fec_link`` and the turnaround bench's run
reset_flight_fe, the locked bench's wait after power-up, the trees behind
the clock muxes with their leaf trim and test taps, the ingress region of
global placement, the spare groups (96 against 86) and the routed-block
ECO's setup margin. The candidates r68 (north spare check), r69 (north
antenna repair) and r70 (north clk_core skew) are no releases. CI passed
on 5a73e7c from a clean clone with an empty HOME in 7 min 40 s.

Release 2.3 is commit e5ab47d and run r66 (``runs/r66_release.rst``).
Its ``make signoff`` from a clean checkout with an empty build folder
signed off both floorplans side by side, each with SIGNOFF PASS, 29
checks passed and an empty pending list. The east floorplan passed every
own check and wrote its digests and hand-off views in the run. The north
floorplan failed the own clock check in shift (skew 1.318 ns and
insertion 4.141 ns at ss, against 0.7 and 3.8 ns), so its make stopped
before its digests and views, which were made afterwards from the held
layout. Its inputs differ from release 2.2.1's in the RTL (five faults
at resets and deadlines and the ingress pointer mended, commits c154b3c
and 4e88edd), the reset bench, the false path from the core clearing flag
to fe_ready, the crossing list, the hand-off SDC writer (ad9e50c) and the
routed-block ECO's trunk trim (2e938ac). The candidates r64 (4e88edd,
own checks failed on the spare lists and the north shift skew) and r65
(an ingress placement region, which made the shift skew worse in both
floorplans and was taken out) are no releases. CI passed on e5ab47d from
a clean clone with an empty HOME.

Release 2.2.1 is commit 297ff33 and run r60 (``runs/r60_release.rst``).
Its ``make signoff`` from a clean checkout with an empty build folder
signed off both floorplans side by side, each with SIGNOFF PASS, 29
checks passed, an empty pending list and every own check passed, wrote
the digests of both layouts (``runs/r60_east_digests.txt`` and
``runs/r60_north_digests.txt``) and made and checked both floorplans'
hand-off views from the held layout in the same run. Its inputs differ
from release 2.2's in the routed-block ECO (the trunk trim on extracted
arrivals and the hold repair to 0.10 ns at ff) and the route judge (skew
over 0.62 ns counts). The judge kept the ECO in the north floorplan and
dropped it in the east one, whose digests equal release 2.2's. CI passed
on 297ff33 from a clean clone with an empty HOME in 14 min 39 s. The
north metal-only rehearsal was signed off with [frozen] on its north base
(run r61).


Release 2.2 is commit 12519e9 and run r58 (``runs/r58_release.rst``). Its
``make signoff`` from a clean checkout with an empty build folder signed
off both floorplans side by side. Each gave SIGNOFF PASS with 29 checks
passed, an empty pending list and every own check passed, and the run
wrote the digests of both layouts (``runs/r58_east_digests.txt`` and
``runs/r58_north_digests.txt``). CI passed on 12519e9 from a clean clone
with an empty HOME in 16 min 32 s. The RTL is that of release 2.1 (freeze
cc5c34a).

Commit ff668f3 changes the Makefile rule that stops make on a missing
file of a held layout. Without it, ``make views-handoff`` stopped after
``make signoff`` at 12519e9. The hand-off views of both floorplans were
made with it on r58's build, and every hand-off check passed. The other
commits after 12519e9 add records, documents and pictures.

Figures that pass through the SRAMs rest on their typical-only views and
are estimates. The placed path classes come from run r57, whose final
DEFs are byte-identical to r58's. Coverage and mutants are those of
release 2.1's run r55 on the same RTL, as the record of r58 gives them.

2.3 Power split
---------------

The workload power at tt of run r71 (release 2.4) splits as below, in
mW, as ``make power-split`` gives it. The north clock network takes
0.4 mW more than the east one, with 437 balance delay cells against 182.

=================================  =====  =====
Part                               East   North
=================================  =====  =====
SRAM adder of the specification    45.0   45.0
SRAMs' own Liberty power           4.2    4.2
Clock network                      19.9   20.3
Registers of the units             9.7    9.7
Logic of the units                 3.7    3.2
Total                              82.5   82.4
=================================  =====  =====

2.4 Closed
----------

The items below were closed in release 2.4.

* A payload of a stream from before a core reset is never taken for a
  stream after it, whichever resets come with the core reset. A front-end
  reset sets the record of a payload that may still come, so after
  rst_fe_n, power-up included, no stream starts until 8,000 cycles after
  the release (``reset_flight_fe``, which failed on release 2.3's RTL,
  and its bad input ``due_cleared_by_fe_reset``).
* The north floorplan meets the insertion and skew limits in both modes at
  both corners (3.433 ns, 0.627 ns in func and 0.695 ns in shift at ss).
  The trees behind the clock muxes take the clk_core tree's stages with
  their leaves trimmed to 0.1 ns, the ingress unit is held to the column
  end in global placement only, and the routed-block ECO trims a node only
  where 0.45 ns of setup stay (runs r67 to r71). Both floorplans' skew
  schedules, manifests and hand-off checks are made and pass in the run.
* Every register lies within 150 um of a spare group: two groups stand in
  the far strip beside the store row and two in the face between the store
  row and the block, and the update band's row has a 120 um pitch (96
  groups, worst 140.2 um east and 139.9 um north).

The items below were closed in release 2.3. Each fault has a run in an
extra bench that failed on release 2.2.1's RTL and passes now (run r63).

* A payload of a stream from before a core reset is never taken for the
  stream after it: after a core reset less than 8,000 cycles after a
  stream's last beat, no stream starts until 8,000 cycles after the
  release (``reset_flight``).
* fe_ready falls at the assertion of rst_core_n, so an fe_last offered
  then is taken after the reset and ends the discard
  (``fe_last_in_reset``).
* CNT_RPT_LOST counts no report that the MAC took whole: the delivered
  count is held through the MAC reset and read two clk_core cycles after
  it last moved (``mac_reset_after_report``).
* A deadline in the cycle that takes a stream's last beat sends the lone
  abort beat (``deadline_edge``).
* a_write_back_latency holds through a core reset pulse between two
  edges (``core_pulse_in_pass``).
* The ingress write pointer is cleared only while the core end holds, so
  its order behind the clearing flag does not rest on wire delays.
* The hand-off SDC files are resolved on the parasitics of every corner,
  with their reference pins within a few ps of the mean at every corner.
* The routed-block ECO trims only nodes with a sharp input edge, after a
  trim on a rib overshot by 0.33 ns (run r63).
* Release 2.2.1 has its rebuild route, ``make release-build
  RELEASE=2.2.1``.

The items below were closed in release 2.2.1.

* The north tree's skew is 0.578 ns at ss and 0.214 ns at ff in both
  modes, against 0.684 ns in release 2.2, with insertion 3.496 ns at ss
  with the late derate and 1.271 ns at ff, S1 +0.161 ns (shift +0.166)
  and +0.042 ns, and hold +0.134 ns at ff. Its cause, the datapath band's
  second stretch on the longest root, was found stage by stage (run r59);
  the routed-block ECO delays ribs, hubs and taps more than 0.50 ns
  before the latest register, on extracted arrivals, and the route judge
  counts skew over 0.62 ns (run r60).
* ``make signoff`` makes both floorplans' hand-off views, with the pin
  table and the skew schedule, from the held layout, and checks them, in
  the release run (run r60).
* The north metal-only rehearsal is signed off with [frozen] on release
  2.2.1's north base: SIGNOFF PASS, 0 cells added or removed, no
  difference on 28 base layers (run r61).
* The east clock network's 0.56 mW over release 2.1 is the higher
  balance target of release 2.2's east tree, a later latest balance
  domain and 98 more balance delay cells, no defect (run r59, section 7).
* The README is short; this document holds the history, rebuild routes
  and the command table.
* Release 2.2 has its rebuild route, ``make release-build RELEASE=2.2``,
  which rebuilt both floorplans' layouts to r58's digests (run r62).

The items below were closed in release 2.2.

* The north floorplan is derived by the same scripts from its own edge
  map, with rows A, B and the store row from south to north, the cell
  column at the east edge and the FEC port registers under their pins at
  the north edge. Every path class has at least 0.716 ns at placement
  (run r57), and the floorplan passes sign-off with every own check
  (run r58).
* In the north floorplan, clk_core's tree is turned to the southeast
  corner, with each rib driver on its own root up the east column. Its
  stage budget was written before placement (3.40 ns estimated against
  3.65 ns), and S1 was derived again at +0.25 ns (plan, section 7.3.1).
* The floorplan, hand-off and pin table checks take each floorplan's pin
  sides from its own edge map, the east one those of the specification.
  They fail on pins moved to a wrong edge, a mirrored macro and an unknown
  row in either floorplan.
* The spare check fails on a register over 150 um from a group. Release
  2.1's two channel-store capture flops are reached by two groups in each
  channel of the store row (worst 143.6 um east and 138.9 um north).
* Release 2.1 has its digests and ``make release-build RELEASE=2.1``. The
  layout is held after ``make signoff``, and each release run writes its
  digests.
* The metal-only stage was rehearsed on the north base. Two cells were
  moved onto spares and 14 nets routed, with no marker and no difference
  on the 28 base layers (run r57).

2.5 Open
--------

The items below are open in release 2.4 and are listed in the run
records.

* The north skew in shift is 0.695 ns at ss, within the 0.7 ns limit and
  over the release's 0.62 ns aim. Its latest register lies on the longest
  root, as in release 2.2, and its earliest are clk_fe registers.
* The global route overflows by 70 tracks on 67 gcell edges east and 52
  on 46 north, at most 2 a gcell; the detailed routes end with no marker.
* Six mutants survive the design's own bench (cmul_pipe, clk_gate, recon,
  fe_ingress and two in bit_supply); the bars are met.
* The RTL check leaves 1,157 compare points to its random runs.
* The payload runs find a taken stale payload through the reports it
  corrupts, use the ``two_users`` case, and send no windows at full rate
  through the hold after power-up.
* The ingress pointer's ordering has no test at the ports.
* The delivered SDC files name one reference pin a clock and mode, and
  sign-off takes another at most corners, up to 38.3 ps apart east and
  22.5 ps north; the delivered pins lie within 4.7 ps of the mean (run
  r71, section 5).
* No metal-only rehearsal ran on release 2.4; the rehearsal change files
  name cells of releases 2.0 and 2.2.1 and run at their commits.

The items below were open in release 2.3. The north floorplan's skew and
insertion in shift and its setup and hold slacks are closed in release
2.4; the others stand above.

* The north floorplan missed the skew and insertion limits in shift:
  1.318 ns and 4.141 ns at ss against 0.7 and 3.8 ns (run r66).
* The north floorplan's setup slack at ss was +0.216 ns and its hold slack
  at ff +0.076 ns.
* The delivered SDC files named one reference pin a clock and mode, and
  sign-off took another at each corner, up to 113.6 ps apart (run r66,
  section 6).

The items below were open in release 2.2.1.

* The east floorplan's global route overflows by 3 tracks, at most 1 a
  gcell, in the update band beside B1's west edge and above the east end
  of B0. Release 2.1 had 5 tracks after three attempts. In r55 they lay
  at the top of the datapath band under the east end of B0 (x 835 um, the
  cut east of the hub) and under the west end of B1 (x 1,001 um), where
  the B0-B1 and A0-A1 channels open into the update band beside the west
  edges of B1 and A1 (x 987 um), and in the update band above B0
  (x 621 um).
* The north floorplan's global route overflows by 6 tracks, at most 1 a
  gcell on met1, at both mouths of the channel between B1 and B0. Three
  attempts (rows A and B turned so that their address pins face the
  column, met1's full capacity, a wider channel next to the column) gave
  14, 4 (with edges short of tracks) and 9 tracks, and showed that the
  overflow follows the residual macros' address pins (run r57). The
  detailed routes of both floorplans end with no marker.
* The north ECO's hold repair adds 728 hold cells (948 in all, 0.56% of
  cell area, against 220 in release 2.2): the trim delays launching
  registers, and every hold path under 0.08 ns at ff is repaired to
  0.10 ns.
* No metal-only rehearsal ran on release 2.2.1's east base.
* One mutant survives in fe_ingress's fill clock enable. It needs a fill
  word popped in the cycle of an acceptance, which clk_fe, 3.25 times
  slower than clk_core, never gives. The mutant bars are met.
* The RTL check proves 9,489 of 10,635 next states and leaves the rest to
  its random runs (0 differences).
* No metal revision of release 2.2 or 2.2.1 exists.

3 Earlier releases
==================

3.1 Rebuild routes
------------------

Every earlier release is built from its release commit. ``make
release-build RELEASE=2.2.1`` exports commit 297ff33, and ``make
release-build RELEASE=2.2`` exports commit 12519e9 into
``build/release_2.2/source`` and builds it with its own Makefile (``make
signoff``). The same target with ``RELEASE=2.1``, ``2.0``, ``1.3``, ``1.2``,
``1.1`` or ``1.0`` builds those releases the same way, and ``make
release-1.4.1`` builds the 75 MHz product. After the build, the layout is
checked against the digests given below.

==========  ====================================  =============================================  ===============================
Release     Target                                Digests                                        Rebuilt
==========  ====================================  =============================================  ===============================
2.4         ``make release-build RELEASE=2.4``    final DEF and all 52 GDS layers of each        not rebuilt
                                                  floorplan, ``runs/r71_east_digests.txt`` and
                                                  ``runs/r71_north_digests.txt``
2.3         ``make release-build RELEASE=2.3``    none; its ``make signoff`` stops at the north  not rebuilt
                                                  clock check, as run r66 did
2.2.1       ``make release-build RELEASE=2.2.1``  final DEF and all 52 GDS layers of each        not rebuilt
                                                  floorplan, ``runs/r60_east_digests.txt`` and
                                                  ``runs/r60_north_digests.txt``
2.2         ``make release-build RELEASE=2.2``    final DEF and all 52 GDS layers of each        run r62, 53 of 53 in each
                                                  floorplan, ``runs/r58_east_digests.txt`` and
                                                  ``runs/r58_north_digests.txt``
2.1         ``make release-build RELEASE=2.1``    final DEF and all 52 GDS layers,               not rebuilt
                                                  ``runs/r55_release_2_1_digests.txt``
2.0         ``make release-build RELEASE=2.0``    final DEF and all 52 GDS layers,               run r50
                                                  ``runs/r50_release_2_0_digests.txt``
1.4.1       ``make release-1.4.1``                29 of the base,                                run r46, 29 of 29 and 53 of 53
                                                  ``runs/r39_base_digests.txt``, and 53 of the
                                                  revision, ``runs/r43_revision1_digests.txt``
1.3         ``make release-build RELEASE=1.3``    29 of the base, ``runs/r39_base_digests.txt``  run r50, SIGNOFF PASS and 29
                                                                                                 of 29
1.0 to 1.2  ``make release-build RELEASE=1.0``    none                                           not rebuilt
            (or ``1.1``, ``1.2``)
==========  ====================================  =============================================  ===============================

No locked copy of the limits and testbench stands beside an export, so
sign-off's lock check reads N/A there. The masks are held by the digests,
and the bench is the commit's own. These targets need the full history and
stop with a plain message in a shallow clone.

3.2 Release 2.1
---------------

Release 2.1 is commit 9b30563 and run r55. Its digests were taken from
r55's own build folder, whose final DEF matched the SHA-256 recorded at the
end of r55 (run r56). A layout with one scan flop moved a site fails them,
with 18 of 53 digests differing (``make release-2.1-digest-fails``).
Release 2.1 was not rebuilt.

Run r55 was touched by hand. While its sign-off ran, a second make for the
hand-off views in the same build folder ran the routed-block ECO branch
that the judgement had dropped. That branch's parasitics and judgement
files were then marked up to date by hand before the own checks. The final
DEF, GDS and netlist were not changed by it, since their SHA-256 equal
those taken before, but the run's own checks came from that folder. The
hand-off views and own checks now use only the kept database, so that a
make after ``make signoff`` runs no layout stage (run r56), and a release
run that is touched by hand or shares its build folder is run again.

3.3 Release 2.0
---------------

Release 2.0 is commit 2153315 and run r49, the first 90 MHz release, at
126.5 mW. Its digests were taken from the rebuild of run r50, whose
sign-off figures equal r49's. A rebuild at another placement density fails
them, with 28 of 53 digests differing (``make release-digest-fails``).

3.4 Releases 1.4.1 and 1.4
--------------------------

Release 1.4.1 is commit 4fd7cc0 and run r44, and stays the 75 MHz product.
It is release 1.3's base layer with metal revision 1, and both pass
sign-off. Run r46 rebuilt it with 29 of 29 base digests and 53 of 53
revision digests matched. Release 1.4 (commit eacc1c4, run r42) ended
SIGNOFF OPEN and is not signed off.

3.5 Releases 1.0 to 1.3
-----------------------

Releases 1.3 (dd6abe7, r39), 1.2 (3cfd8c3, r27), 1.1 (a938fa2, r22) and
1.0 (06d0103, r14) build with ``make release-build RELEASE=1.3`` (or 1.2,
1.1, 1.0). Run r50 rebuilt release 1.3, with SIGNOFF PASS and 29 of 29
base digests. Releases 1.0 to 1.2 were not rebuilt.

4 Make targets
==============

The make targets of the project are given below. Every flow, check and
view target takes ``FLOORPLAN=north`` for the north floorplan, built in
``build/north``. The east floorplan is the default, built in ``build``.

===============================================  ==================================================================
Target                                           Function
===============================================  ==================================================================
``make ci``                                      the test command: model tests, sign-off's bench, coverage and
                                                 mutant checks, the turnaround and gate benches and the gate
                                                 checks' bad inputs, then for each floorplan the flow through
                                                 global placement, the floorplan check and its bad inputs, the
                                                 early sign-off on the placed DEF and the equivalence proof
``make sim``                                     the eleven testbench runs in the simulator
``make turnaround``                              the project's turnaround bench (six runs)
``make resets``                                  the project's reset bench (three runs)
``make turnaround-compare``                      the first four turnaround runs and the eleven runs on release
                                                 2.0's RTL and on the present RTL, which must give identical port
                                                 logs; it passes only at commit 2be93ca
``make power-split``                             sign-off's workload power split into the SRAM adder, each macro's
                                                 ports, the clock network and each unit's registers and logic,
                                                 with the macro clock edges per user
``make place``                                   synthesis through detailed placement, with reports and path
                                                 classes in ``build/``
``make synth-units``                             synthesis with the unit hierarchy kept, for the count by unit
``make final gds``                               clock tree, repair, routing, diodes, the routed-block ECO and its
                                                 judgement, fill and the merged GDS
``make signoff``                                 the release: synthesis, then both floorplans side by side to GDS,
                                                 each with its sign-off with ``--record``, its own checks, its
                                                 layout digests and its hand-off views with their check, or one
                                                 floorplan with ``FLOORPLAN=east`` or ``FLOORPLAN=north``
``make region-report``                           cell area by floorplan region and by the edge map's units on the
                                                 placed DEF
``make release-build RELEASE=2.2``               release 2.2 exported from commit 12519e9 into the build folder,
                                                 built with its own flow and each floorplan held to its 53 digests
``make release-build RELEASE=2.1``               the same for release 2.1 (9b30563), held to its 53 digests
``make release-build RELEASE=2.0``               the same for release 2.0 (2153315)
``make release-build RELEASE=1.3``               the same for release 1.3, and ``RELEASE=1.0`` to ``1.2`` for the
                                                 earlier releases (section 3.1)
``make release-1.4.1``                           the same for the 75 MHz product, with 29 base and 53 revision
                                                 digests
``make release-digest-fails``                    release 2.0 rebuilt at another placement density, which must fail
                                                 its digests
``make release-2.1-digest-fails``                a 2.1 layout with one flop moved a site, checked against 2.1's
                                                 digests
``make eco-metal ECO_CHANGE=FILE``               a metal-only change file on spare cells of the final database
                                                 (integration notes, section 8)
``make eco-xor``                                 the XOR of the change's base layers against the base GDS
``make eco-signoff``                             the change's sign-off with [frozen]
``make spare-list``                              the spare cell list ``doc/spare_cells.csv`` (north:
                                                 ``doc/spare_cells_north.csv``) from the final DEF
``make views-handoff``                           GDS, LEF, Liberty and SPEF per corner, netlist, resolved SDC,
                                                 spare list, register map, scan chain order and a manifest in
                                                 ``build/handoff/`` (north: ``build/north/handoff/``) from the kept
                                                 database alone, then the hand-off check
``make pin-table``                               the pin table ``doc/pins_table.rst`` (north:
                                                 ``doc/pins_table_north.rst``) from the final DEF
``make own-checks``                              the project's own checks (``doc/checks.rst``)
``make own-checks-fails``                        each own check on its bad inputs (own checks, section 9)
``make check-handoff-fails``                     the hand-off check on its bad inputs
``make holes-fails``                             the hole fill on its bad inputs
``make outline-fails``                           the outline derivation on its bad inputs
``make check-floorplan-fails``                   the floorplan check on its bad inputs
``make gate-checks-fails``                       the gate checks on their bad inputs
``make turnaround-fails``                        the turnaround bench on its bad inputs
``make resets-fails``                            the reset bench on its bad inputs
``make eco-fails ECO_CHANGE=FILE``               the metal-only checks on their bad inputs
``make balance-surplus``                         the balance cells of the routed block timed on extracted
                                                 arrivals, with what removing the surplus would give
===============================================  ==================================================================

The metal-only targets are run together as ``make eco-metal eco-xor
eco-signoff ECO_CHANGE=FILE``. The rehearsal on the east base is
``tests/cases/eco/rehearsal.tcl``, and that on the north base
``tests/cases/eco/rehearsal_north.tcl``.

5 Documents
===========

The documents of the project are given below.

====================================================  ======================================================================
Document                                              Content
====================================================  ======================================================================
``doc/plan.rst``                                      specification: data flow, arithmetic, units, memories, clocks,
                                                      floorplan, with section 16 for the 90 MHz grade, section 17 for its
                                                      power recovery and section 18 for the two floorplans
``doc/interface.rst``                                 ports, links, reports, resets, registers and the outcome of
                                                      colliding requests
``doc/design_review.rst``                             review findings and the test or run that covers each
``doc/integration.rst``                               pins, hand-off views, skew schedule, register port, resets, power
                                                      and test for the parent
``doc/pins_table.rst``, ``doc/pins_table_north.rst``  every pin of each floorplan with its layer and place, generated
                                                      from the final DEF by ``scripts/pin_table.py``
``doc/checks.rst``                                    the project's own checks beside the sign-off command
``doc/releases.rst``                                  releases, rebuild routes and make targets
``tb/README.rst``                                     testbench runs and checks
``tests/cases/README.rst``                            case files written by the reference model
``runs/README.rst``                                   table of runs and their records
====================================================  ======================================================================
