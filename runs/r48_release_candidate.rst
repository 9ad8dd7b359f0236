.. ------------------------------------------------------------------
.. r48_release_candidate.rst
.. First clean-checkout sign-off of release 2.0
.. ------------------------------------------------------------------

=======================================================
r48: first clean-checkout sign-off of release 2.0
=======================================================

1 Run
=====

A clean clone of commit e1e769d was built with ``make signoff`` into an
empty build folder, from 18:58:53 to 19:51:19 UTC (52 min 26 s). SRAM
figures rest on typical-only views and are estimates. Its final DEF is
the one of run r45's trial b, from which the spare list and pin table of
e1e769d were written.

The verdict, as printed::

  FAIL  electrical   17 of 19 items passed, 276 s
          fail slew/func/ss_100C_1v60: 1 pins over; worst clk_rib_north_strip_1/A 1.544 ns (at most 1.5)
          fail slew/shift/ss_100C_1v60: 1 pins over; worst clk_rib_north_strip_1/A 1.544 ns (at most 1.5)
  SIGNOFF FAIL pampero_sic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed, DRC (32 min) and LVS included, and ``make
signoff`` stopped before the own checks. The flow's own slew check had
found no pin over its limit: its estimate of the root wires' resistance
is lower than that of the sign-off extraction.

2 Cause and fix
===============

The pin is the input of the second rib driver of the north strip, at
(1,317, 1,773) um. Its root, ``clk_root_8``, stands at the clock pin in
the south-west corner and reaches 3.09 mm. On the routed DEF its net has
1,358 um of met3, 1,357 um of met4, 439 um of met2 and 46 um of met1:
the other roots took the west column's met4, so part of its climb went to
met2, and every root's run east lies on met3. With double spacing only,
the wire's resistance set the slew.

Commit 2153315 gives the roots that reach more than 2.5 mm (the north
strip's and the update band's second ribs, 3.09 and 2.55 mm) wires of
double width as well as double spacing. The release run r49 was made
from that commit.

3 Figures
=========

For the record, the figures of the failed candidate:

================================  ==========================================
Figure                            r48
================================  ==========================================
setup, func, ss / tt / ff         +0.600 / +2.167 / +2.747 ns
setup, shift, ss / tt / ff        +4.494 / +9.014 / +10.697 ns
hold, both modes, ff / ss / tt    +0.102 / +0.340 / +0.179 ns
cells, synthesized / placed       50,653 / 60,639
cell area                         703,518 um2
power at tt / clock network       126.17 / 19.67 mW (estimates)
static IR drop                    0.31% (5.54 mV)
coverage, lines / branches        97.74% / 95.75%
mutants, all / control            90% / 85%
================================  ==========================================
