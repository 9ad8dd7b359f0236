.. ------------------------------------------------------------------
.. r58_release.rst
.. Release 2.2, both floorplans from a clean clone
.. ------------------------------------------------------------------

============================================
r58: release 2.2, both floorplans signed off
============================================

1 Run
=====

``make signoff`` on a clean clone of commit 12519e9 with an empty build
folder ran from 05:57:42 to 07:28:23 UTC (90 min 41 s) and exited 0. It
synthesized once and then built, signed off and checked the east and the
north floorplan side by side, each in a make of its own with its own
build folder, configuration, ``--record`` and own checks, and each wrote
its layout digests at the end. No file of the clone or of its build
folder was touched while it ran, and no other make used that folder. The
thread count is 8 in every layout tool and in each sign-off. SRAM figures
rest on typical-only views and are estimates.

The final DEFs are byte-identical to those of the development run r57
(SHA-256 ``689d2cf4...`` east, ``e5707ebf...`` north), so r57's pictures,
spare lists and pin tables stand for this run.

2 Verdicts
==========

Both floorplans pass, as the last lines of the run show::

  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  own checks passed

``signoff/pending`` is empty. The routed-block ECO was judged and
dropped in both floorplans (``choice: 9_antenna (no class improved)``).

3 Figures
=========

The sign-off figures of both floorplans are given below, with the own
checks' clock, hold buffer, utilization and spare figures.

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.635 / +1.918 / +2.677    +0.413 / +2.232 / +2.849
setup, shift, ss / tt / ff                 +6.602 / +9.915 / +11.203   +6.628 / +9.911 / +11.170
hold, func, ff / ss / tt                   +0.102 / +0.375 / +0.184    +0.087 / +0.345 / +0.162
hold, shift, ff / ss / tt                  +0.102 / +0.448 / +0.184    +0.087 / +0.415 / +0.162
clk_core insertion, ss late derate / ff    3.637 / 1.301 ns            3.451 / 1.199 ns
clk_core skew, ss / ff, both modes         0.603 / 0.198 ns            0.684 / 0.207 ns
S1 against +0.25, func ss / ff             +0.203 / +0.078 ns          +0.234 / +0.070 ns
S1 against +0.25, shift ss / ff            +0.208 / +0.076 ns          +0.226 / +0.065 ns
clk_fe insertion, ss / ff                  1.724 / 0.640 ns            2.085 / 0.763 ns
clk_mac insertion, ss / ff                 1.425 / 0.527 ns            1.476 / 0.538 ns
clock slew at tt                           124.6 ps                    118.6 ps
hold buffers                               214 cells, 985.9 um2,       220 cells, 912.1 um2,
                                           0.14%                       0.13%
IR drop, worst rail                        0.20% (3.54 mV)             0.19% (3.34 mV)
power at tt (workload)                     84.06 mW                    82.50 mW
cells synthesized / routed                 51,108 / 61,591             51,108 / 62,215
utilization at the floorplan / routed      46.22% / 53.82%             46.21% / 53.66%
spare reach, worst / 99%                   143.6 / 125.1 um            138.9 / 124.0 um
global-route overflow                      3 tracks                    6 tracks
DRC, LVS, antenna                          clean                       clean
scan chains                                8, 1,326 and 1,327          8, 1,326 and 1,327
                                           cells, 96 of 96 bits        cells, 96 of 96 bits
=========================================  ==========================  ==========================

The power splits as below, in mW (``make power-split``).

===============================  ======  ======
Part                             East    North
===============================  ======  ======
SRAM adder of the specification  45.000  45.000
SRAM Liberty power               4.928   4.929
Clock network                    20.280  18.862
Unit registers                   10.025  10.004
Unit logic                       3.822   3.702
Total                            84.056  82.498
===============================  ======  ======

The east clock network takes 0.56 mW more than release 2.1's 19.72 mW,
and the north one 0.86 mW less. The cause of the difference was not
analysed. Coverage (97.86% of lines, 96.03% of branches), mutants
(86.7% of all, 90% in control) and the cycle counts (1,314, 1,215 and
13,509) are those of release 2.1, whose RTL this is.

4 Hand-off views and the held layout
====================================

After the run, ``make views-handoff`` and ``make views-handoff
FLOORPLAN=north`` made the views of both floorplans in the same build at
commit 533c225, and all hand-off checks passed. At 12519e9 both stopped
with ``final.gds is missing, and a held layout is not remade``, although
the file was there: the rule for a missing held file had five pattern
targets, which make treats as one group, and the group's absent
``final.spef`` marked its other members out of date. Commit ff668f3 gives
each suffix a rule of its own and changes nothing else that ``make
signoff`` reads. The views' logs name only the view writers
(``flow/views.tcl``, ``flow/abstract.tcl``, ``flow/views_sdc.tcl``, the
spare list, register map and scan order scripts and the check), each
Liberty corner in a session of its own, and no layout stage ran, although
the ECO branch had been dropped in both floorplans.

5 Not run
=========

The sign-off of the north floorplan's metal-only rehearsal with
[frozen] was not run (its stage and XOR were, in r57). Releases 1.0 to
1.2 and 2.1 were not rebuilt.
