.. ------------------------------------------------------------------
.. r60_release.rst
.. Release 2.2.1, both floorplans from a clean clone
.. ------------------------------------------------------------------

===============================================
r60: release 2.2.1, both floorplans signed off
===============================================

1 Run
=====

``make signoff`` on a clean clone of commit 297ff33 with an empty build
folder ran from 15:48:13 to 17:42:20 UTC (114 min 7 s) and exited 0. It
synthesized once and then built, signed off and checked the east and the
north floorplan side by side, each in a make of its own with its own
build folder, configuration, ``--record`` and own checks; each then wrote
its layout digests and its hand-off views, and ran the hand-off check on
them. No file of the clone or of its build folder was touched while it
ran, and no other make used that folder. The thread count is 8 in every
layout tool and in each sign-off. SRAM figures rest on typical-only
views and are estimates.

The layout inputs that changed against release 2.2 (12519e9) are the
routed-block ECO (``flow/eco.tcl``: the trunk trim on extracted arrivals
and the hold repair to 0.10 ns, commits 5d65f34, 85b00e4 and 86c8ffe)
and the route judge (``flow/judge.tcl``: the class ``skew_excess``). No
other file under ``flow/``, ``constraints/``, ``rtl/``, ``tools/``,
``signoff/``, ``tb/`` or ``model/`` changed. The Makefile gives each held
view a rule of its own (ff668f3) and ends each floorplan's ``make
signoff`` with the hand-off views and their check (ac72ed9), which now
include the pin table and the skew schedule. The ECO runs in both
floorplans, so both were rebuilt and signed off. CI
(``.ci/run``) passed on 297ff33 from a clean clone with an empty HOME in
14 min 39 s (17:47:48 to 18:02:27 UTC).

2 Verdicts
==========

Both floorplans pass, as the run's lines show::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: north floorplan, layout held: yes
  all hand-off checks passed
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: east floorplan, layout held: yes
  all hand-off checks passed

``signoff/pending`` is empty. The route judge kept the ECO in the north
floorplan and dropped it in the east one::

  north  skew_excess  0.0639 (9_antenna)  0.0000 (10_antenna)
         choice: 10_antenna (better in skew_excess, no class worse)
  east   choice: 9_antenna (no class improved)

In the east floorplan the ECO put 37 trim cells and gave 0.596 ns of
skew at ss and 0.230 ns at ff; with the east tree at 0.603 ns, under the
judge's 0.62 ns, no class improved, and the routed block of 9_antenna
was kept.

3 East layout reproduced
========================

The east digests of this run (``runs/r60_east_digests.txt``) equal those
of release 2.2 (``runs/r58_east_digests.txt``) in all 53 lines below the
header, which differs only in the commit that it names. The ECO is the
only east stage whose inputs changed, and its result was dropped, so the
rebuild shows release 2.2's east layout reproduced from the later
commit. 27 of the north floorplan's 53 digests differ from r58's, the
DEF and every layer that the trim and hold cells and their wires touch
(``runs/r60_north_digests.txt``).

4 Figures
=========

The sign-off figures of both floorplans are given below, with the own
checks' clock, hold buffer, utilization and spare figures. The east
figures equal r58's.

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.635 / +1.918 / +2.677    +0.628 / +2.060 / +2.763
setup, shift, ss / tt / ff                 +6.602 / +9.915 / +11.203   +6.630 / +9.912 / +11.170
hold, func, ff / ss / tt                   +0.102 / +0.375 / +0.184    +0.134 / +0.415 / +0.241
hold, shift, ff / ss / tt                  +0.102 / +0.448 / +0.184    +0.134 / +0.415 / +0.241
clk_core insertion, ss late derate / ff    3.637 / 1.301 ns            3.496 / 1.271 ns
clk_core skew, ss / ff, both modes         0.603 / 0.198 ns            0.578 / 0.214 ns
S1 against +0.25, func ss / ff             +0.203 / +0.078 ns          +0.161 / +0.042 ns
S1 against +0.25, shift ss / ff            +0.208 / +0.076 ns          +0.166 / +0.042 ns
clk_fe insertion, ss / ff                  1.724 / 0.640 ns            2.086 / 0.763 ns
clk_mac insertion, ss / ff                 1.425 / 0.527 ns            1.476 / 0.538 ns
clock slew at tt                           124.6 ps                    118.6 ps
hold buffers                               214 cells, 985.9 um2,       948 cells, 4,067.7 um2,
                                           0.14%                       0.56%
IR drop, worst rail                        0.20% (3.54 mV)             0.19% (3.34 mV)
power at tt (workload)                     84.06 mW                    82.68 mW
cells synthesized / routed                 51,108 / 61,591             51,108 / 62,996
utilization at the floorplan / routed      46.22% / 53.82%             46.21% / 53.91%
spare reach, worst / 99%                   143.6 / 125.1 um            138.9 / 124.0 um
global-route overflow                      3 tracks                    6 tracks
DRC, LVS, antenna                          clean                       clean
scan chains                                8, 1,326 and 1,327          8, 1,326 and 1,327
                                           cells, 96 of 96 bits        cells, 96 of 96 bits
=========================================  ==========================  ==========================

Skew, insertion and S1 come from the own clock check on the extracted
final database (``own checks``, clock-report), equal in the flow's final
report. The north floorplan meets the release's 0.62 ns at ss and ff in
both modes with 42 ps of margin at ss (0.684 ns in release 2.2); the
ECO added 42 trim cells and 728 hold cells there. Section 5 gives what
sets the skew.

5 Earliest and latest registers at ss
=====================================

``make clock-spread`` on a copy of the run's build (extracted SPEF)
gives the clock path of the earliest and latest register at ss.

North floorplan, skew 0.578 ns::

  Earliest register u_recon.g_turn[1].u_corner_turn.bits[16][20]$_DFF_P_/CLK at 2.711 ns
    clk_root_0               buf_16           tree, trunk            1962.8 um  cell 0.600  wire 0.064  at 0.951
    clk_tap_88_delay_0       clkbuf_2         tree, trunk               9.8 um  cell 0.372  wire 0.000  at 1.323
    tap_step_39              clkdlybuf4s25_1  balance, tap mix          4.6 um  cell 0.464  wire 0.000  at 1.787
    eco_trunk_step_28        clkbuf_2         routed ECO, trunk trim    1.7 um  cell 0.244  wire 0.000  at 2.032
    clk_tap_88               buf_16           tree, trunk             227.7 um  cell 0.301  wire 0.003  at 2.336
    u_recon.u_pair_gate.u_cell_r217  sdlclkp_4  clock gate             31.6 um  cell 0.375  wire 0.000  at 2.711
  Latest register u_eq_demap.g_equalize[0].u_product.im_re[7]$_DFF_P_/CLK at 3.289 ns
    clk_root_4               buf_16           tree, trunk            2667.5 um  cell 0.764  wire 0.151  at 1.200
    clk_rib_datapath_band_1  buf_16           tree, trunk            1239.7 um  cell 0.675  wire 0.032  at 1.906
    clk_hub_11               buf_16           tree, trunk             617.0 um  cell 0.476  wire 0.004  at 2.386
    clk_tap_52               buf_16           tree, trunk             536.9 um  cell 0.423  wire 0.015  at 2.824
    u_eq_demap.u_eq_gate.u_cell_r148  sdlclkp_4  clock gate           103.0 um  cell 0.464  wire 0.001  at 3.289

The latest register and its path are those of release 2.2 (run r59,
section 3): the datapath band's second stretch on the longest root. The
trim holds no register later than that. The earliest now sits on a tap
of the short root clk_root_0 that the trim delayed by one clkbuf_2
(0.244 ns) after the balance stage's tap_step; the trim aims 0.50 ns
under the latest register on its estimates, and extraction put this tap
0.078 ns earlier than the aim.

East floorplan, skew 0.603 ns (release 2.2's tree)::

  Earliest register u_eq_demap.pairs_left[1]$_DFFE_PP0P_/CLK at 2.836 ns
    clk_root_2 (1846.7 um) -> clk_rib_datapath_band_1 -> clk_hub_6 -> tap_step_25 (clkbuf_2, balance)
    -> clk_tap_25 -> clk_leaf_62
  Latest register u_recon.u_bit_supply.buffer[11]$_DFF_P_/CLK at 3.439 ns
    clk_root_6 (2807.7 um) -> clk_rib_update_band_1 -> clk_hub_20 -> clk_tap_81
    -> u_recon.u_pass_gate.u_cell_r7 (sdlclkp_4)

The east latest register sits on the longest root, behind a gate clone
of u_recon; the earliest behind the shortest balance cell of the
datapath band.

6 Power
=======

The power splits as below, in mW (``make power-split``).

===============================  ======  ======
Part                             East    North
===============================  ======  ======
SRAM adder of the specification  45.000  45.000
SRAM Liberty power               4.928   4.929
Clock network                    20.280  19.029
Unit registers                   10.025  10.003
Unit logic                       3.822   3.717
Total                            84.056  82.679
===============================  ======  ======

``make clock-power-compare`` of r58's north sign-off against this run's
gives the north clock network's +0.167 mW: the 42 trim cells take
0.285 mW, and the 168 balance cells that both runs share 0.109 mW less,
since the trim moved load off some of them; every other class is within
0.012 mW. The east clock network's 20.280 mW against release 2.1's
19.720 mW is the higher balance target of release 2.2's east tree, a
later latest balance domain and 98 more balance delay cells (run r59,
section 7); it is no defect of this release and is unchanged here.

7 Hand-off views and the held layout
====================================

Each floorplan's make ran ``make views-handoff`` after its digests in
the same run, from the kept database. Its lines name only the view
writers: the copies of the final GDS, netlist and SPEF, ``flow/views_sdc.tcl``
twice, ``flow/abstract.tcl``, ``flow/views.tcl`` three times (one
Liberty corner a session), ``scripts/spare_list.py``,
``scripts/pin_table.py``, ``scripts/skew_schedule.py``,
``scripts/register_map.py``, ``tests/scan/scan_chains.py``,
``scripts/views_manifest.py`` and ``scripts/check_handoff.py``, and the
line::

  views-handoff: north floorplan, layout held: yes

No layout stage ran for the views. The check passed on 17 of 17 views in
each floorplan: the GDS header, the three SPEFs, both SDCs (no source
command, no absolute path, driving cells free of a corner's library,
content), 264 netlist ports with a LEF pin each on the edges of the
floorplan's edge map, OBS on met1 to met5, the supply pins, and each
Liberty corner with its SRAM estimate note, its cell and 477 timing
groups. The skew schedule has one group of 18 member pins and 12
achieved rows in each floorplan.

8 Not run
=========

Releases 1.0 to 1.2 and 2.1 were not rebuilt. The north floorplan's
metal-only rehearsal with [frozen] on this run's north base is run r61.
