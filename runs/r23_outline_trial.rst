.. ------------------------------------------------------------------
.. r23_outline_trial.rst
.. First layout on the outline derived at 46%
.. ------------------------------------------------------------------

=================================================
r23: first layout on the outline derived at 46%
=================================================

1 Run
=====

A clone of commit f27f12b was built to global route into an empty build
folder. The outline is derived again from the frozen netlist at 46% (plan
section 9): a die of 2,535.98 x 1,811.52 um against 2,566.34 x 1,833.28 um,
with the bands of release 1.1 and the edge strips and west column smaller.
Release 1.1 (r22) was reported at the same stages from its own databases
with the same scripts and estimate settings. Timing is at ss with OCV and
uncertainty, with propagated clocks on placement estimates for the tree.

2 Result
========

The regions at global route, with cell density over the area left for
cells and the global route's overflow after repair, are given below
(``scripts/region_report.py``).

=================  ==============  ==============  ==============  ==============
Region             r22 density     r23 density     r22 overflow    r23 overflow
=================  ==============  ==============  ==============  ==============
south strip        17.3%           22.8%           0               0
south-west block   52.1%           56.2%           0               0
datapath band      52.5%           56.3%           0               0
west column        45.5%           57.0%           0               0
update band        51.6%           51.8%           182 (128)       119 (107)
north strip        24.7%           35.3%           0               0
core               48.3%           53.6%           182             120
=================  ==============  ==============  ==============  ==============

Overflow is in tracks over the adjusted capacity, with the gcells in
brackets. Every overflowing edge is on met1 and in the update band, where
the channels of rows A and B open into it, and the router reports free
tracks on every edge, so the overflow lies within the 25% reserve that
the flow holds back on met1. r22 had the same spots.

The timing and clock figures against r22 are given below.

=======================================  ===========  ===========
Figure (func unless named)               r22          r23
=======================================  ===========  ===========
setup, placed, ideal clocks              +0.635 ns    +0.379 ns
setup, global route                      +0.326 ns    +0.153 ns
latest register, global route            3.104 ns     3.219 ns
skew ss, func / shift                    0.403 ns     0.636 / 0.684 ns
S1 offset ss                             +0.215 ns    +0.221 ns
=======================================  ===========  ===========

The placed worst path is the smoother accumulator, a ripple adder that is
all cell delay. At global route the worst paths end at scan_out ports,
whose chains end at recon registers far from the south edge.

The skew comes from one scan lockup latch (scan_lockup_7_1) alone on a
leaf of the north strip at 2.583 ns, 0.13 ns before every flop. The
balance procedures count flop clock pins only, so no trim ever reached
that leaf. Without it the registers spread from 2.715 to 3.219 ns.

3 Fix
=====

The balance procedures now count the lockup latches' clock pins. Run
with it, the skew at global route came down to 0.457 ns (func) and
0.485 ns (shift).

Two tries at the overflow were made on this placement and dropped. A
region cut that lowered the met1 reserve at the channel mouths raised the
overflow to 1,957 tracks, and a global reserve of 10% with region cuts
back to 25% away from the mouths raised it to 400. In the second, met1
came out with 413,053 tracks of resource against 442,220 with the 25%
reserve alone, so the region cuts took more than the share given, and
neither capacity model was kept.

The update band gets one met5 pitch more (209.06 um), which the edge
strips give, since they are the least dense regions, and utilization is
unchanged. That is run r24.
