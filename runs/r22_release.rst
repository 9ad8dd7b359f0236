.. ------------------------------------------------------------------
.. r22_release.rst
.. Clean-checkout sign-off of release 1.1
.. ------------------------------------------------------------------

=========================================
r22: clean-checkout sign-off, release 1.1
=========================================

1 Run
=====

A clean clone of commit a938fa2 was built with ``make signoff`` into an
empty build folder: synthesis, floorplan, placement, the clock tree of
plan section 7.2, repair, routing, the antenna round, the routed-block
ECO and its judgement, the final database, the GDS merge, ``signoff run
signoff/pampero_sic.toml --record`` and the project's own checks. It took
39 minutes 36 seconds. The figures recorded in ``runs/signoff.csv`` come
from it. SRAM figures rest on typical-only views and are estimates.

::

  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  own checks passed

The ECO judge kept the ECO (antenna count 1 to 0, no class worse).

2 Sign-off figures
==================

The main figures of the sign-off report are given below against r14.

===========================  =========================  =================================
Figure                       r14                        r22
===========================  =========================  =================================
setup, func, ss / tt / ff    +0.472 / +1.619 / +2.092   +0.511 / +1.604 / +2.068
setup, shift, ss / tt / ff   +5.296 / +9.417 / +10.928  +5.031 / +9.272 / +10.844
hold, func, ff / ss / tt     +0.101 / +0.451 / +0.212   +0.109 / +0.441 / +0.214
hold, shift, ff / ss / tt    +0.101 / +0.452 / +0.212   +0.109 / +0.441 / +0.214
clock slew at tt, worst      137.6 ps                   140.1 ps (limit 150)
static drop, VDD / VSS       0.284% / 0.263%            0.28% (4.99 mV) / 0.26% (4.61 mV)
power at tt, workload        116.6 mW                   113.8 mW
clock network power at tt    20.3 mW                    17.5 mW
DRC / LVS / antenna          0 / clean / 0              0 / clean / 0
coverage, lines / branches   97.7% / 95.8%              97.7% / 95.8%
mutants, all / control       90% / 85%                  90% / 85%
cells, synthesized / placed  48,432 / 58,452            48,432 / 57,918
cell area                    684,508 um2                680,031 um2
===========================  =========================  =================================

3 Own checks
============

The clock check, on the final database with extracted parasitics, gave
the lines below. The other own checks passed as listed.

::

  mode func, final.odb, extracted
  ss  clk_core insertion    3.436 ns  limit 3.8  at u_fec_link.u_payload_store.u_macro/clk0
  ss  clk_core skew         0.380 ns  limit 0.7  over 9842 registers, arrivals 2.708 to 3.088, mean 2.880
  ss  clk_core group S1     0.223 ns  written +0.25, tolerance 0.25, 18 pins, range +0.020 to +0.393
  ss  clk_fe   insertion    2.024 ns  limit 3.8
  ss  clk_mac  insertion    1.554 ns  limit 3.8
  ff  clk_core insertion    1.209 ns  limit 3.8  at u_chest.u_h0.u_macro/clk1
  ff  clk_core skew         0.155 ns  limit 0.7
  ff  clk_core group S1     0.079 ns  written +0.25, tolerance 0.25, 18 pins, range +0.018 to +0.119
  mode shift, final.odb, extracted
  ss  clk_core insertion    3.436 ns  limit 3.8  at u_fec_link.u_payload_store.u_macro/clk0
  ss  clk_core skew         0.460 ns  limit 0.7
  ss  clk_core group S1     0.206 ns  written +0.25, tolerance 0.25
  ff  clk_core insertion    1.235 ns  limit 3.8  at u_fe_ingress.u_fe_clearing_echo.q$_DFF_PP0_/CLK
  ff  clk_core skew         0.211 ns  limit 0.7
  ff  clk_core group S1     0.070 ns  written +0.25, tolerance 0.25
  hold buffers    227 cells, 1126.1 um2, 0.17%  limit 8%
  utilization     48.31 %, start utilization 42.42 %
  rmw latency     3 cycles, 1 forward hit
  scan shift      8 chains of 1,322 or 1,323 cells
  four-state      no unknown output after reset, RTL and netlist

The insertion delay of clk_core, open since r05, is met: 3.436 ns at ss
with the late derate against 3.8 ns, at the clk0 pin of P, which carries
the S1 offset. The latest register arrives at 3.243 ns with the late
derate. ``signoff/pending`` is empty.

4 Clock power
=============

``scripts/clock_power.py`` splits the clock network's power at tt on the
workload from the sign-off power run. The tree cells carry the switching
of the nets they drive, less the load of the register and macro clock
pins, which is given apart from the pin capacitances and the workload's
toggle rates. The registers' own internal clock power lies in the
sequential group (11.9 mW in both runs) and is not split out.

==============================  ===========  ===========  ===========
Part (mW)                       r14          r22          Change
==============================  ===========  ===========  ===========
balance delay cells             5.474        1.765        -3.709
distribution, root to tap       6.088        7.036        +0.948
leaf buffers                    5.056        5.032        -0.024
clock gates                     3.011        2.985        -0.026
clk_fe and clk_mac trees        0.633        0.633        0.000
tree cells with their nets      18.682       15.872       -2.810
register clock pins (load)      1.548        1.549        +0.001
macro clock pins (load)         0.030        0.030        0.000
clock network                   20.261       17.451       -2.810
==============================  ===========  ===========  ===========

The new tree saves 2.8 mW, 14% of the clock network. The balance cells
fall from 1,223 to 470, since only the early taps and leaves get them,
and the distribution costs 0.9 mW more for its roots of up to 3.1 mm.

5 Hand-off views and bad inputs
===============================

``make views-handoff`` was run on the r22 build, and the hand-off check
passed, with the new ``sdc-driver`` finding. The views and their sizes
are given below; the manifest names the rule and command of each. The
LEF has VDD and VSS on met5 at the west and east edges only, and so has
the final DEF: the met4 pins of release 1.0 are gone.

==============================  ============  ==========================================
View                            Bytes         Written by
==============================  ============  ==========================================
pampero_sic.gds                 128,496,150   flow/gds_merge.py (final.def)
pampero_sic.v                     9,117,053   flow/finish.tcl (write_verilog)
pampero_sic.lef                     127,688   flow/abstract.tcl (write_abstract_lef)
pampero_sic.ss_100C_1v60.lib        609,595   flow/views.tcl, ss, with the ss SPEF
pampero_sic.tt_025C_1v80.lib        664,469   flow/views.tcl, tt, with the tt SPEF
pampero_sic.ff_n40C_1v95.lib        680,031   flow/views.tcl, ff, with the ff SPEF
pampero_sic.ss.spef             120,768,668   flow/extract.tcl (max calibre rules)
pampero_sic.tt.spef             117,523,082   flow/extract.tcl (nom calibre rules)
pampero_sic.ff.spef             113,087,487   flow/extract.tcl (min calibre rules)
func.sdc                            111,023   flow/views_sdc.tcl (write_sdc)
shift.sdc                           104,534   flow/views_sdc.tcl (write_sdc)
==============================  ============  ==========================================

``make check-handoff-fails`` failed the check on all ten broken copies of
these views, each with the finding of its defect. ``make
own-checks-fails`` made each bad input of ``doc/checks.rst`` section 9
from the r22 build, and every check failed on it. Two faults of the
harness came out on the way and were mended in the next commit, which
changes no flow file:

* The bad-input scripts of the clock and hold checks stopped with
  ODB-0372, because the ECO holds the macro clock nets against changes.
  They now release the nets they edit.
* On the final database the copy of the clock check then stopped in
  extraction (RCX-0577), since its new cells have no wires. That counted
  as a failure of the check, which it was not. The copy is now made of
  ``7_post_cts`` and timed on placement estimates, and the target needs a
  MISS line. It gave S1 at +0.906 ns against +0.25 ns and an insertion
  delay of 3.980 ns.

6 Findings of the review of release 1.0
=======================================

* G2: a clean clone with no build folder, ``make -n synth``, names
  ``<clone>/build/synth`` for every synthesis file, and the build folder
  exists once make has read the Makefile.
* G4: ``make signoff`` ran ``make own-checks``, which passed.
* G1, G3, G5 and G6 are shown above. The review table (doc/design_review.rst,
  section 4) gives each row.

7 Not done or unchecked
=======================

* Run r21, from the commit before, failed sign-off on one m4.7 violation,
  a hole of 0.1 um2 enclosed by met4 in the channel between B0 and B1,
  against the deck's minimum hole area of 0.2 um2. The router does not
  check holes, since the technology LEF has no such rule. r22 has none,
  but nothing in the flow prevents one.
* The latest register carries a balance cell that the balance stage added
  on global-route estimates. The balance does not remove cells that the
  routes show to be too much.
