.. ------------------------------------------------------------------
.. r49_release.rst
.. Clean-checkout sign-off of release 2.0, the 90 MHz grade
.. ------------------------------------------------------------------

=========================================================
r49: clean-checkout sign-off of release 2.0 at 90 MHz
=========================================================

1 Run
=====

A clean clone of commit 2153315 was built with ``make signoff`` into an
empty build folder: synthesis at 11.111 ns, the outline derivation at
46% with 82 spare groups, floorplan, placement, the clock tree, repair,
routing, three antenna rounds, the routed-block ECO and its judgement,
the final database with its hole fill, the GDS merge, ``signoff run
signoff/pampero_sic.toml --record`` and the project's own checks. It ran
from 20:08:39 to 20:56:02 UTC (47 min 23 s) and exited 0. The figures in
``runs/signoff.csv`` come from it. SRAM figures rest on typical-only
views and are estimates. It differs from run r48 only in the clock
roots' wire rule (commit 2153315).

The verdict, as printed::

  PASS  lock         3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  (19 further groups, each PASS)
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed

``signoff/pending`` is empty. Items of the report, quoted::

  ir      pass drop/VDD  0.30817 % (at most 3), 5.55 mV at u_chest.u_h0.u_macro (887.57, 255.7)
  ir      pass drop/VSS  0.27978 % (at most 3), 5.04 mV at u_chest.u_h0.u_macro (887.57, 255.7)
  routing pass opens     0 of 63201 signal nets open
  rtl     pass registers 9449 of 10585 registers' next states proved equal to the RTL

The RTL check leaves 1,136 compare points to 20,000 random cycles, with
0 differences.

2 Figures
=========

================================  ==========================================
Figure                            r49
================================  ==========================================
period, clk_core                  11.111 ns (goal at most 11.111 ns)
setup, func, ss / tt / ff         +0.404 / +2.114 / +2.723 ns
setup, shift, ss / tt / ff        +5.655 / +9.580 / +11.011 ns
hold, both modes, ff / ss / tt    +0.099 / +0.345 / +0.179 ns
bench at 11.111 ns                1,314 cycles an iteration, 1,215 at
                                  K = 40, 13,509 for four users
cells, synthesized / routed       50,662 (50,653 and 9 SRAMs) / 61,062
cell area                         701,001 um2
utilization                       46.16% at the floorplan, 52.36% routed
outline                           2,547.48 x 1,819.68 um, 4,635,598 um2
global route overflow             27 tracks, at most 1 a gcell
power at tt / clock network       126.47 / 19.99 mW (estimates)
coverage, lines / branches        97.74% / 95.75%
mutants, all / control            90% / 85%
================================  ==========================================

The own checks, quoted::

  ss  clk_core insertion    3.537 ns  limit 3.8  at u_res_store.g_window[0].g_bank[2].u_ram.u_macro/clk0
  ss  clk_core skew         0.497 ns  limit 0.7  over 9843 registers, arrivals 2.758 to 3.255, mean 2.983
  ss  clk_core group S1     0.239 ns  written +0.25, tolerance 0.25, 18 pins, range +0.062 to +0.386
  ff  clk_core insertion    1.247 ns  limit 3.8  at u_res_store.g_window[0].g_bank[2].u_ram.u_macro/clk0
  ff  clk_core skew         0.169 ns  limit 0.7  over 9843 registers, arrivals 0.973 to 1.142, mean 1.061
  ff  clk_core group S1     0.090 ns  written +0.25, tolerance 0.25, 18 pins, range +0.039 to +0.126
  hold buffers    167 cells, 730.7 um2
  FIGURE rmw_latency_cycles 3
  FIGURE rmw_forward_hits_at_0 1
  FIGURE rmw_forward_hits_at_1 2
  FIGURE rmw_forward_hits_at_2 1
  FIGURE registers_over_150_um 0
  FIGURE spare_distance_max_um 139.3

In shift the clk_core figures are the same but S1, +0.235 ns at ss and
+0.086 ns at ff, over 10,579 registers. The global route's overflow lies
at x 821 to 841 um in the datapath band beside B0's port-0 face and at
x 634 to 648 um in the south strip (``build/groute/congestion.rpt``).

3 After the run
===============

On the same build, at the release commit: ``make views-handoff`` wrote
every hand-off view and passed all hand-off checks (the register map:
10,603 registers, 24 removed by synthesis, 10,579 by name, none renamed);
``make own-checks-fails check-handoff-fails holes-fails outline-fails
check-floorplan-fails`` exited 0, every bad input failing as
``doc/checks.rst``, section 9, gives; ``make picture-routed`` drew
``doc/images/routed.png`` and ``doc/images/spares.png``.

4 Floorplan check
=================

The floorplan check of ``make ci`` (``scripts/check_floorplan.py`` on the
placed DEF) is not part of ``make signoff``. Run by CI on a clean clone of
97b7d57, whose flow files are those of the release commit, it failed::

  FAIL  channel use            1.02% of cell area inside channels (limit 1%)

since it counted the twelve spare groups that the floorplan stands in the
channels of rows A and B and in the east strip (1,622 um2) as cells that
placement put there. The next commit counts those groups apart; the
placed cells in the channels are 0.79% of the cell area. No flow file
changed, so r49's layout and sign-off stand.
