.. ------------------------------------------------------------------
.. r14_release.rst
.. Clean-checkout sign-off of release 1.0
.. ------------------------------------------------------------------

=========================================
r14: clean-checkout sign-off, release 1.0
=========================================

1 Run
=====

A clean clone of commit 06d0103 was built with ``make signoff`` into an
empty build folder: synthesis, floorplan, placement, the clock tree,
repair, routing, the antenna round, the routed-block ECO and its
judgement, the final database, the GDS merge, ``signoff run
signoff/pampero_sic.toml --record`` and the project's own checks. It took
37 minutes 41 seconds. The figures recorded in ``runs/signoff.csv`` come
from it. SRAM figures rest on typical-only views and are estimates.

::

  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  own checks failed: clock-report

The final DEF is byte-identical to that of run r13. The ECO judge kept the
routed block without the ECO (no class improved, every class at zero).

2 Sign-off figures
==================

The main figures of the sign-off report are given below.

====================================  =====================================
Figure                                r14
====================================  =====================================
setup, func, ss / tt / ff             +0.472 / +1.619 / +2.092 ns
setup, shift, ss / tt / ff            +5.296 / +9.417 / +10.928 ns
hold, func, ff / ss / tt              +0.101 / +0.451 / +0.212 ns
hold, shift, ff / ss / tt             +0.101 / +0.452 / +0.212 ns
clock slew at tt, worst               137.6 ps (limit 150)
static drop, VDD / VSS                0.284% (5.11 mV) / 0.263% (4.72 mV)
power at tt, workload                 116.6 mW (SRAMs 81.2, clock 20.3)
DRC / LVS / antenna                   0 / clean / 0
coverage, lines / branches            97.7% / 95.8%
mutants, all / control                90% / 85%
die                                   2,566.34 x 1,833.28 um, 4,704,820 um2
cells, synthesized / placed           48,432 / 58,452
====================================  =====================================

3 Own checks
============

::

  ss  clk_core insertion    4.021 ns  limit 3.8  at u_fec_link.u_payload_store.u_macro/clk0
  MISS  ss clk_core insertion delay 4.021 ns over 3.8 ns
  ss  clk_core skew         0.563 ns  limit 0.7
  ss  clk_core group S1     0.267 ns  written +0.30, tolerance 0.25
  ff  clk_core insertion    1.426 ns  limit 3.8
  ff  clk_core group S1     0.096 ns  written +0.30, tolerance 0.25
  hold buffers    156 cells, 690.7 um2, 0.10%  limit 8%
  utilization     48.62 %, start utilization 42.42 %
  rmw latency     3 cycles, 1 forward hit
  scan shift      8 chains of 1,322 or 1,323 cells, 96 of 96 bits each
  four-state      no unknown output after reset, RTL and netlist

The insertion delay of clk_core is the one open item, in
``signoff/pending`` with its cause (plan, section 7).

4 Hand-off views
================

``make views-handoff`` was run on the r14 build, and the hand-off check
passed. The views and their sizes are given below; the manifest names the
rule and command of each.

==============================  ============  ==========================================
View                            Bytes         Written by
==============================  ============  ==========================================
pampero_sic.gds                 128,550,580   flow/gds_merge.py (final.def)
pampero_sic.v                     9,188,757   flow/finish.tcl (write_verilog)
pampero_sic.lef                     154,315   flow/abstract.tcl (write_abstract_lef)
pampero_sic.ss_100C_1v60.lib        609,997   flow/views.tcl, ss, with the ss SPEF
pampero_sic.tt_025C_1v80.lib        661,272   flow/views.tcl, tt, with the tt SPEF
pampero_sic.ff_n40C_1v95.lib        674,146   flow/views.tcl, ff, with the ff SPEF
pampero_sic.ss.spef             120,410,159   flow/extract.tcl (max calibre rules)
pampero_sic.tt.spef             117,211,832   flow/extract.tcl (nom calibre rules)
pampero_sic.ff.spef             112,714,741   flow/extract.tcl (min calibre rules)
func.sdc                            111,698   flow/views_sdc.tcl (write_sdc)
shift.sdc                           116,797   flow/views_sdc.tcl (write_sdc)
==============================  ============  ==========================================

The Liberty models and the SPEF through the SRAMs are estimates, since the
SRAMs have a typical view only; each Liberty file says so in its first
line.
