.. ------------------------------------------------------------------
.. r27_release.rst
.. Clean-checkout sign-off of release 1.2
.. ------------------------------------------------------------------

=========================================
r27: clean-checkout sign-off, release 1.2
=========================================

1 Run
=====

A clean clone of commit 3cfd8c3 was built with ``make signoff`` into an
empty build folder: synthesis, the outline derivation at 46%, floorplan,
placement, the clock tree of plan section 7.2, repair, routing, three
antenna rounds, the routed-block ECO and its judgement, the final
database with its hole fill, the GDS merge, ``signoff run
signoff/pampero_sic.toml --record`` and the project's own checks. It took
43 minutes 51 seconds. The figures recorded in ``runs/signoff.csv`` come
from it. SRAM figures rest on typical-only views and are estimates.

The verdict and the groups of the sign-off report, as printed::

  PASS  lock         3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  (18 further groups, each PASS)
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  own checks passed

Items of the report, quoted::

  antenna pass nets      0 nets break an antenna rule
  lvs     pass top       compared 221512 instances, 60959 nets and 266 ports
  drc     pass deck      ran 236 KLayout rules
  ir      pass drop/VDD  0.274 % (at most 3), 4.93 mV at u_chest.u_h0.u_macro
  ir      pass drop/VSS  0.26322 % (at most 3), 4.74 mV at u_chest.u_h0.u_macro
  clocks  pass slew/func/tt_025C_1v80  136.87 ps (at most 150)
  goals   pass die_area_um2  4.594e+06 (at most 4.74e+06)

2 Layout stages
===============

The outline derivation gave a core of 662 rows, 2,526.78 x 1,800.64 um,
and a die of 2,535.98 x 1,811.52 um (1.3999:1, 4.594 mm2), with
1,297,074 um2 left for cells and 597,015 um2 of cells after the scan swap:
46.03% at the start. The floorplan check gave 48.21% at global placement.

The regions at global route are given below against r22 (from r24's
record), with the overflow after repair in tracks over the adjusted
capacity and the gcells in brackets.

=================  ==============  ==============  ==============  ==============
Region             r22 density     r27 density     r22 overflow    r27 overflow
=================  ==============  ==============  ==============  ==============
south strip        17.3%           37.6%           0               0
south-west block   52.1%           54.4%           0               0
datapath band      52.5%           54.1%           0               0
west column        45.5%           51.9%           0               0
update band        51.6%           54.5%           182 (128)       122 (92)
north strip        24.7%           3.7%            0               0
core               48.3%           52.9%           182             122
=================  ==============  ==============  ==============  ==============

The router reports free tracks on every overflowing edge, all on met1 in
the update band, and the detailed route ended with no marker. The three
antenna rounds on the routed block found 7, 1 and 0 failing pins, and
those on the ECO 0, 0 and 0. The ECO judge kept the routed block without
the ECO (no class improved, none was failing). The hole fill of the final
stage found no hole on any layer, met1 to met5.

3 Sign-off figures
==================

The main figures of the sign-off report are given below against r22.

===========================  =========================  =================================
Figure                       r22                        r27
===========================  =========================  =================================
setup, func, ss / tt / ff    +0.511 / +1.604 / +2.068   +0.421 / +1.556 / +2.039
setup, shift, ss / tt / ff   +5.031 / +9.272 / +10.844  +4.933 / +9.281 / +10.846
hold, func, ff / ss / tt     +0.109 / +0.441 / +0.214   +0.094 / +0.379 / +0.183
hold, shift, ff / ss / tt    +0.109 / +0.441 / +0.214   +0.094 / +0.416 / +0.183
clock slew at tt, worst      140.1 ps                   136.9 ps (limit 150)
static drop, VDD / VSS       0.28% / 0.26%              0.27% (4.93 mV) / 0.26% (4.74 mV)
power at tt, workload        113.8 mW                   113.6 mW
clock network power at tt    17.451 mW                  17.224 mW
DRC / LVS / antenna          0 / clean / 0              0 / clean / 0
coverage, lines / branches   97.7% / 95.8%              97.7% / 95.8%
mutants, all / control       90% / 85%                  90% / 85%
cells, synthesized / placed  48,432 / 57,918            48,432 / 57,304
cell area                    680,031 um2                686,954 um2
die                          2,566.34 x 1,833.28 um     2,535.98 x 1,811.52 um
utilization, start / routed  42.42% / 48.31%            46.03% / 52.95%
wire length                  4.041 m                    3.956 m
===========================  =========================  =================================

4 Own checks
============

The clock check, on the final database with extracted parasitics, gave
the lines below. The other own checks passed as listed.

::

  mode func, final.odb, extracted
  ss  clk_core insertion    3.327 ns  limit 3.8  at u_res_store.g_window[0].g_bank[0].u_ram.u_macro/clk0
  ss  clk_core skew         0.524 ns  limit 0.7  over 9842 registers, arrivals 2.639 to 3.162, mean 2.868
  ss  clk_core group S1     0.198 ns  written +0.25, tolerance 0.25, 18 pins, range +0.095 to +0.301
  ss  clk_fe   insertion    1.744 ns  limit 3.8
  ss  clk_mac  insertion    1.565 ns  limit 3.8
  ff  clk_core insertion    1.214 ns  limit 3.8  at u_res_store.g_window[1].g_bank[0].u_ram.u_macro/clk0
  ff  clk_core skew         0.177 ns  limit 0.7
  ff  clk_core group S1     0.073 ns  written +0.25, tolerance 0.25, 18 pins, range +0.040 to +0.129
  ff  clk_fe   insertion    0.645 ns  limit 3.8
  ff  clk_mac  insertion    0.571 ns  limit 3.8
  mode shift, final.odb, extracted
  ss  clk_core insertion    3.445 ns  limit 3.8  at u_rpt_egress.delivered[0]$_DFFE_PP0P_/CLK
  ss  clk_core skew         0.643 ns  limit 0.7  over 10578 registers, arrivals 2.639 to 3.281
  ss  clk_core group S1     0.191 ns  written +0.25, tolerance 0.25
  ff  clk_core insertion    1.219 ns  limit 3.8  at u_rpt_egress.delivered[0]$_DFFE_PP0P_/CLK
  ff  clk_core skew         0.225 ns  limit 0.7
  ff  clk_core group S1     0.069 ns  written +0.25, tolerance 0.25
  hold buffers    190 cells, 919.6 um2, 0.13%  limit 8%
  utilization     52.95 %, start utilization 46.03 %
  rmw latency     3 cycles, 1 forward hit
  scan shift      8 chains of 1,322 or 1,323 cells, 96 of 96 pattern bits each
  four-state      no unknown output after reset, RTL and netlist

The latest register in func is u_recon.u_bit_supply.buffer[11] at 3.320
ns with the late derate, with no balance cell on its path (plan section
7.3). In shift the clk_mac registers take clk_core through their clock
mux, and the latest of them sets the shift-mode skew of 0.643 ns, 0.057
ns inside the limit.

5 Clock power
=============

``scripts/clock_power.py --signoff build/signoff/full --label r27`` split
the clock network's power at tt on the workload as below.

==============================  ===========  ===========  ===========
Part (mW)                       r22          r24          r27
==============================  ===========  ===========  ===========
balance delay cells             1.765 (470)  2.808 (770)  1.210 (304)
distribution, root to tap       7.036        7.028        7.298
leaf buffers                    5.032        5.065        5.036
clock gates                     2.985        3.030        3.022
clk_fe and clk_mac trees        0.633        0.657        0.657
register clock pins (load)      1.549        n/a          1.549
macro clock pins (load)         0.030        n/a          0.030
clock network                   17.451       18.588       17.224
==============================  ===========  ===========  ===========

The leaf trims at 0.35 ns from the latest domain (commit 7bbc6a4) took
the balance cells from 770 in r24 to 304, and the clock network is 0.227
mW under release 1.1.

6 Balance surplus
=================

``make balance-surplus`` on the r27 build timed every balance cell of
clk_core (257 by the script's count, which leaves out the leaf trims) on
the extracted arrivals, and found room to remove 3 clkbuf_2 and to swap 2
clkdlybuf4s25_1 for clkdlybuf4s15_1, which would save 0.0107 mW and about
0.0037 mW of 17.224. Its prediction before and after:

::

  mode       figure          before predicted
  func   ss  latest_flop      3.320     3.320
  func   ss  latest_pin       3.327     3.327
  func   ss  skew             0.524     0.524
  func   ss  s1               0.198     0.201
  func   ff  skew             0.177     0.177
  func   ff  s1               0.073     0.074
  shift  ss  latest_flop      3.445     3.445
  shift  ss  skew             0.643     0.643
  shift  ss  s1               0.191     0.193
  shift  ff  skew             0.225     0.225

No balance cell lies above the latest register. The change is 0.08% of
the clock network and moves no insertion delay or skew, so the routed
ECO does not remove balance cells; on r22 the same analysis found 2
removable and 1 to downsize, 0.006 mW.

7 Hand-off views and bad inputs
===============================

``make views-handoff check-handoff`` was run on the r27 build at commit
3cfd8c3, and all hand-off checks passed (56 pass lines). The views are
given below.

==============================  ============  ==========================================
View                            Bytes         Written by
==============================  ============  ==========================================
pampero_sic.gds                 124,601,590   flow/gds_merge.py (final.def)
pampero_sic.v                     9,062,106   flow/finish.tcl (write_verilog)
pampero_sic.lef                     125,295   flow/abstract.tcl (write_abstract_lef)
pampero_sic.ss_100C_1v60.lib        610,251   flow/views.tcl, ss, with the ss SPEF
pampero_sic.tt_025C_1v80.lib        668,081   flow/views.tcl, tt, with the tt SPEF
pampero_sic.ff_n40C_1v95.lib        682,872   flow/views.tcl, ff, with the ff SPEF
pampero_sic.ss.spef             118,825,605   flow/extract.tcl (max calibre rules)
pampero_sic.tt.spef             115,776,908   flow/extract.tcl (nom calibre rules)
pampero_sic.ff.spef             111,487,770   flow/extract.tcl (min calibre rules)
func.sdc                            109,845   flow/views_sdc.tcl (write_sdc)
shift.sdc                           111,454   flow/views_sdc.tcl (write_sdc)
==============================  ============  ==========================================

The bad-input runs were made in the release clone, at commit 3cfd8c3, on
its own build: ``make own-checks-fails check-handoff-fails holes-fails
outline-fails check-floorplan-fails``. Every check failed on its bad
input, and every target passed:

* rmw-latency: 5 cycles against 4, every write-back off the word of the
  cycle before; xcheck: fec_pl_ready unknown in 12,256 of 12,256
  samples; scan-sim: chain 6 gave 45 of 96 pattern bits, and bits before
  the pattern could arrive.
* clock-report (on a copy of ``7_post_cts`` with a clkdlybuf4s50_1 before
  each SRAM clock pin): S1 at +0.941 ns and insertion 3.897 ns, both
  MISS lines; hold-buffers: 13.47% against 8%; utilization: no soft
  blockages, free area 60.6% above the derivation's.
* check-handoff-fails: the check failed on all 10 broken copies, each
  with the finding of its defect (such as ``fe_valid on east, not west``
  and ``no pin VSS``).
* holes-fails: four holes planted in a copy of ``final.odb`` (met4 and
  met2 on _000037_, met4 and met3 on VDD) were found and filled, a second
  pass found none, and a hole holding another net's metal (VSS in a met4
  hole of _000037_) stopped the stage.
* outline-fails: a netlist with a cell of no area, and a target of 90%
  that no outline reaches, both stop the derivation.
* check-floorplan-fails: fe_valid moved to the east edge fails the check.

The floorplan check's start utilization got its own bad input after the
release commit (f4b96df, which changes no flow file): on the r27 build an
outline with release 1.1's free area gave ``FAIL start utilization
42.42% of 1407385 um2 free area (46.0% +- 0.5)``.

8 Not done or unchecked
=======================

* The global route still overflows the adjusted capacity by 122 tracks in
  92 gcells, all horizontal, at the west side of the mouth of the B0-B1
  channel in the update band (x 750 to 860 um), where the router has free
  tracks on every edge. The detailed route ends with no marker. Run r28
  tries routability-driven placement against it.
* The shift-mode skew at ss is 0.643 ns against 0.7 ns, set by the clk_mac
  registers on clk_core through their clock mux.
* The antenna rounds needed a buffer at seven pins, four of them logic
  inputs with a diode from global route; a new route of other nets can
  still break a ratio, which the sign-off antenna check would catch.
