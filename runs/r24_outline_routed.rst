.. ------------------------------------------------------------------
.. r24_outline_routed.rst
.. Routed sign-off on the outline at 46%
.. ------------------------------------------------------------------

=========================================
r24: routed sign-off on the outline at 46%
=========================================

1 Run
=====

A clone of commit 495abc8 was built with ``make signoff``, after its
stages up to global route had been built in the same clone from files of
the same content. It has the outline of r23 with the update band one met5
pitch taller (209.06 um), the edge strips 30 um deep plus 8.32 um (south)
and 10.18 um (north) of cells, and the scan lockup latches counted in the
clock balance. SRAM figures rest on typical-only views and are estimates.

::

  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt,
  levels, faults, record
  own checks passed

2 Global route
==============

The regions at global route are given below against r22, with the
overflow after repair in tracks over the adjusted capacity and the gcells
in brackets.

=================  ==============  ==============  ==============  ==============
Region             r22 density     r24 density     r22 overflow    r24 overflow
=================  ==============  ==============  ==============  ==============
south strip        17.3%           37.9%           0               0
south-west block   52.1%           53.7%           0               0
datapath band      52.5%           53.2%           0               0
west column        45.5%           51.5%           0               0
update band        51.6%           54.1%           182 (128)       112 (91)
north strip        24.7%           3.9%            0               0
core               48.3%           52.3%           182             112
=================  ==============  ==============  ==============  ==============

The router reports free tracks on every overflowing edge, all on met1 at
the mouths of the channels B0-B1 and B1-B2 in the update band, and the
detailed route ended with no marker. Setup at global route was +0.255 ns
(r22 +0.326 ns on the same scripts), the latest register 3.143 ns and the
skew 0.487 ns in both modes.

3 Result
========

The sign-off and own-check figures are given below against r22.

===========================  =========================  =========================
Figure                       r22                        r24
===========================  =========================  =========================
setup, func, ss / tt / ff    +0.511 / +1.604 / +2.068   +0.399 / +1.628 / +2.095
setup, shift, ss / tt / ff   +5.031 / +9.272 / +10.844  +5.321 / +9.476 / +10.959
hold, func, ff / ss / tt     +0.109 / +0.441 / +0.214   +0.098 / +0.368 / +0.181
hold, shift, ff / ss / tt    +0.109 / +0.441 / +0.214   +0.098 / +0.444 / +0.195
insertion, ss, late derate   3.436 ns (P/clk0)          3.421 ns (H0/clk1)
skew, func, ss / ff          0.380 / 0.155 ns           0.426 / 0.150 ns
skew, shift, ss / ff         0.460 / 0.211 ns           0.426 / 0.164 ns
S1, func, ss / ff            +0.223 / +0.079 ns         +0.207 / +0.078 ns
hold buffers                 227 cells, 0.17%           140 cells, 0.11%
static drop, VDD / VSS       0.28% / 0.26%              0.28% / 0.27%
power at tt, workload        113.8 mW                   114.9 mW
clock network power at tt    17.451 mW                  18.588 mW
utilization, start / routed  42.42% / 48.31%            46.03% / 52.31%
DRC / LVS / antenna          0 / clean / 0              0 / clean / 0
===========================  =========================  =========================

The ECO was not kept, since the routed block had no violation in any
class. The final stage's hole fill found no hole on any layer.

The clock network drew 1.1 mW more than in r22, which the target of the
release does not allow. The split is given below.

==============================  ===========  ===========
Part (mW)                       r22          r24
==============================  ===========  ===========
balance delay cells             1.765 (470)  2.808 (770)
distribution, root to tap       7.036        7.028
leaf buffers                    5.032        5.065
clock gates                     2.985        3.030
clk_fe and clk_mac trees        0.633        0.657
clock network                   17.451       18.588
==============================  ===========  ===========

4 Cause and fix
===============

The leaf trims of the balance stage (clock_step) rose from 217 to 416
cells and those at global route (route_step) from 123 to 210. Both add a
clkbuf_2 of 0.25 ns ahead of each domain that lies more than half a step
before the latest domain less 0.25 ns. On this outline the latest domains
came 0.04 ns later, which put 324 domains past that line against 157, most
of them near the mean. With a tolerance of 0.35 ns the same domain means
would take 36 cells and spread over 0.474 ns, against 325 and 0.374 ns.
The tolerance of both trims is 0.35 ns in run r25.
