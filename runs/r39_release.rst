.. ------------------------------------------------------------------
.. r39_release.rst
.. Clean-checkout sign-off of release 1.3
.. ------------------------------------------------------------------

=========================================
r39: clean-checkout sign-off, release 1.3
=========================================

1 Run
=====

A clean clone of commit dd6abe7 was built with ``make signoff`` into an
empty build folder: synthesis, the outline derivation at 46% with the
spare groups, floorplan with the spare cells, placement, the clock tree,
repair, routing, three antenna rounds, the routed-block ECO and its
judgement, the final database with its hole fill, the GDS merge,
``signoff run signoff/pampero_sic.toml --record`` and the project's own
checks. It took 35 minutes 24 seconds. The figures recorded in ``runs/signoff.csv`` come
from it. SRAM figures rest on typical-only views and are estimates.

Run r38 was the same flow from a clean clone of commit 40e87fa, whose
bad input for the hold buffer check stopped on the spare flops; dd6abe7
changes that script alone. The final database, DEF, netlist and
parasitics of r38 and r39 are byte-identical, their GDS files differ only
in the dates of their records, and every sign-off and own-check figure is
the same.

The verdict and the groups of the sign-off report, as printed::

  PASS  lock         3 of 3 items passed
  PASS  structure    7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  (18 further groups, each PASS)
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  own checks passed

Items of the report, quoted::

  antenna pass nets      0 nets break an antenna rule
  ir      pass drop/VDD  0.2745 % (at most 3), 4.94 mV at u_chest.u_h0.u_macro
  ir      pass drop/VSS  0.25244 % (at most 3), 4.54 mV at u_chest.u_h0.u_macro
  clocks  pass slew/func/tt_025C_1v80  129.03 ps (at most 150)

2 Layout stages
===============

The outline derivation counted 70 spare groups (9,459 um2) with the
597,015 um2 of cells after the scan swap, and gave a core of 664 rows,
2,534.14 x 1,806.08 um, and a die of 2,543.34 x 1,816.96 um (1.3998:1,
4.621 mm2), with 1,324,112 um2 left for cells: 45.80% at the start. The
floorplan placed the 910 spare cells, and the floorplan check passed at
global placement (0.91% of the cell area in the channels).

The regions at global route are given below against r27, with the
overflow after repair in tracks over the adjusted capacity and the gcells
in brackets. The router gave 14 tracks on 14 edges in all.

=================  ==================  ==================
Region             r27                 r39
=================  ==================  ==================
South strip        37.6%, 0            32.7%, 0
South-west block   54.4%, 0            53.4%, 0
Datapath band      54.1%, 0            53.7%, 4 (4)
West column        51.9%, 0            48.6%, 0
Update band        54.5%, 122 (92)     53.1%, 7 (7)
North strip        3.7%, 0             10.5%, 0
Macro rows         0                   2 (2)
Core               52.9%               51.7%
=================  ==================  ==================

Every overflowing gcell lies between x = 759 and 849 um, within 85 um of
the east edge of B0 and near its corners (y = 614 to 704 um and 1,111 to
1,214 um). The detailed route ended with no marker. The antenna check
found 0 pins before every round of both stages, and the routed-block ECO
was not kept (no class improved).

3 Timing and clocks
===================

Sign-off slack, worst over each mode and corner:

=============  ==========  ==========  ==========
Check, mode    ss (ns)     tt (ns)     ff (ns)
=============  ==========  ==========  ==========
Setup, func    +0.554      +1.622      +2.084
Setup, shift   +5.238      +9.389      +10.907
Hold, func     +0.417      +0.186      +0.098
Hold, shift    +0.417      +0.186      +0.098
=============  ==========  ==========  ==========

The own clock report gave, at ss with the late derate and at ff, the
figures of ``doc/checks.rst`` section 10: clk_core insertion 3.321 ns at
ss at the clk0 pin of A1 in both modes (1.199 ns at ff), skew 0.483 ns in
both modes (0.162 ns at ff), S1 +0.246 ns (func) and +0.240 ns (shift) at
ss, +0.091 and +0.087 ns at ff. The registers arrive between 2.645 and
3.127 ns at ss in both modes; the clk_fe and clk_mac domains lie inside
that range in shift. Clock network power at tt on the workload is 16.668
mW (``scripts/clock_power.py``), against 17.224 mW in r27 and 17.451 mW
in release 1.1. Hold buffers are 199 cells, 0.13% of the cell area.

4 Hand-off views and bad inputs
===============================

``make views-handoff`` on the build of r39 wrote the twelve views and the
spare cell list, whose rows equal ``doc/spare_cells.csv``, and the
hand-off check passed (``all hand-off checks passed``). The bad inputs of
``doc/checks.rst`` section 9 were run on the same build at the release
commit, with ``make own-checks-fails check-handoff-fails holes-fails
outline-fails check-floorplan-fails``, and each check failed on its bad
input:

::

  MISS  ss clk_core insertion delay 3.922 ns over 3.8 ns
  MISS  hold buffer share at or over the limit          (13.50%, limit 8%)
  MISS  no soft blockages, so the macro channels are unknown
  CHECK FAIL: read address to write-back takes 5 cycles, limit 4
  CHECK FAIL: fec_pl_ready is x at 320.016 ns (clk_core edge)
  CHECK FAIL: chain 5 bit 0 of the pattern: got x after 1322 shifts, expected 0
  FAIL spare_g000_flop0 is missing
  FAIL spare_g000_nand2/A is not held by a tie cell
  check-handoff failed on all 10 broken copies
  ERROR: 1 holes hold another net's metal: met4 hole of _000106_ holds VSS
  FAIL  pin sides              264 signal pins checked, wrong: fe_valid on east
  FAIL  start utilization      43.09% of 1407385 um2 free area (46.0% +- 0.5)

The planted holes were found and filled (4 of 4) and none was found on a
second pass. The scan flush's bad input with a spare flop on a chain was
written after the release commit and run on the same build (``1 of them
on a chain``, commit 38c564a). The metal-only ECO rehearsal on this
layout is run r40.

5 Base digests
===============

Release 1.3 is the base layer of later metal-only revisions, so the
record keeps digests of its layout: ``runs/r39_base_digests.txt``, written
by ``scripts/base_digest.py`` from the final DEF and GDS of this run's
build, after the release. It holds the SHA-256 of the final DEF (which
holds no date) and, for each of the 28 GDS layers below mcon, a hash of
the geometry that leaves out record dates and the order of records and
cells. A revision's build rebuilds the base from the frozen flow and
``make base-check`` stops it when any digest differs (plan, section
15.1). Writing the file twice gave the same file, and the check passed on
the files it was taken from::

  PASS def      final.def
  PASS 67/20    li1
  (27 further items, each PASS)
  CHECK PASS 29 digests match runs/r39_base_digests.txt

6 Open
======

The global route overflows by 14 tracks in 14 gcells at the corners of
B0 (section 2). 9 registers lie more than 150 um from a spare group, at
most 278.8 um, 8 of them corner-turn flops that legalization put in the
A0-A1 channel; 99% lie within 125.1 um. Nothing else failed or was left
unchecked in this run.

