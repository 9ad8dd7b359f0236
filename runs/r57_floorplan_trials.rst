.. ------------------------------------------------------------------
.. r57_floorplan_trials.rst
.. Development runs of the east and north floorplans
.. ------------------------------------------------------------------

======================================================
r57: development runs of the east and north floorplans
======================================================

1 Run
=====

Development runs of release 2.2 at 11.111 ns, in a working copy whose
layout inputs equal those of commit 12519e9: the outline derivation from
each edge map, the placed trial of each floorplan, both floorplans
through the full flow to the final database, the own checks of the north
floorplan on that database, the metal-only rehearsal of the north
floorplan, and three global-route trials on the north floorplan in copies
of their own. No ``signoff run`` was made on these builds. The thread
count is 8 in every tool of the flow runs and 4 in the trials. SRAM
figures rest on typical-only views and are estimates.

2 Outlines
==========

``flow/floorplan.py`` derives both outlines from the same netlist
(51,108 cells) at 46% start utilization. Both come to 666 rows, a die of
2,547.48 x 1,819.68 um (1.4000:1) and 86 spare groups. The east outline
and macro places equal release 2.1's, and its four new groups stand in
the two channels of the store row. The north rows, from south to north,
are A (N), the update band, B (FS), the datapath band and the store row
(FS), with the residual rows flush with the west strip and the cell
column at the east edge.

The regions of the north floorplan are given below with the units that
its edge map places in them, at the placement density of 0.60, and the
share of each unit's cell area that the placement put there.

=================  ===============  ========  =========  ===============================
Region             Size (um)        Free um2  At 0.60    Units (placed share)
=================  ===============  ========  =========  ===============================
column             127.8 x 1,808.8  231,128   138,677    rpt_egress 54%, reg_port 73%
store_gap          384.0 x 458.5    176,079   105,648    FEC port registers
south_strip        2,410.5 x 44.7    35,338    21,203
update_band        2,410.5 x 263.5  490,440   294,264    fe_ingress 77%
datapath_band      2,410.5 x 209.1  370,845   222,507
north_strip        2,026.5 x 42.0    34,611    20,767
=================  ===============  ========  =========  ===============================

The placement puts most of fe_ingress into the update band at the column
end in both floorplans (71% east, 77% north), beside its pins, so the
edge maps give it that region. The FEC port registers (the LLR skid
outputs and the payload skid and capture flops) stand at the north edge
between x 1,773 and 2,262 um, y 1,773 to 1,812 um, under and just west
of their pins (x 2,031 to 2,415 um).

3 Path classes at placement
===========================

The classes at ss in func after repair and detailed placement
(``build/dplace/5_dplace_func.classes``) are given below in ns.

=============================  ======  ======
Class                          East    North
=============================  ======  ======
write-back to residual port 0  +1.483  +2.231
macro inputs, all              +0.660  +0.716
macro reads to capture flops   +1.061  +0.916
subtract, saturate, forward    +1.060  +1.325
detection forward loop         +3.702  +3.512
correlator accumulators        +1.167  +1.315
smoother accumulator           +0.666  +1.004
fill to residual port 0        +1.062  +1.512
FEC inputs                     +0.755  +1.034
FEC outputs                    +2.155  +3.435
crossings into clk_core        +3.331  +3.201
crossings out of clk_core      +6.555  +6.558
scan outputs                   +0.953  +1.865
macro clock gate enables       +9.055  +8.530
unit clock gate enables        +6.595  +6.152
all endpoints                  +0.340  +0.469
macro inputs, hold at ff       +0.348  +0.224
=============================  ======  ======

Every class keeps at least 0.56 ns in both floorplans, so no floorplan
change was needed. The east figures moved from r52's by up to 0.12 ns,
since the four new spare groups changed the placement.

4 Full flow
===========

Both floorplans ran to the final database. The figures below come from
the flow's own reports on extracted parasitics (``build/final``) and the
own check ``clock-report`` of the north floorplan.

=====================================  ==================  ==================
Figure                                 East                North
=====================================  ==================  ==================
setup at ss, func / shift              +0.681 / +6.407 ns  +0.645 / +6.363 ns
hold at ff, func / shift               +0.105 / +0.092 ns  +0.098 / +0.098 ns
clk_core insertion, ss, late derate    3.637 ns            3.451 ns
clk_core skew, ss / ff                 0.603 / 0.198 ns    0.684 / 0.207 ns
S1 offset, ss / ff                     +0.203 / +0.078 ns  +0.234 / +0.070 ns
hold buffers                           986 um2, 0.14%      912 um2, 0.13%
cells routed                           61,591              62,215
utilization routed                     53.83%              53.67%
global-route overflow                  3 tracks            6 tracks
spare reach, worst                     143.6 um            138.9 um
routed-block ECO                       kept the route      kept the route
=====================================  ==================  ==================

The north tree's earliest registers arrive at 2.603 ns and its latest at
3.287 ns, which leaves 16 ps under the skew limit. Its own checks all
passed. The metal-only rehearsal of ``tests/cases/eco/rehearsal_north.tcl``
moved an a21oi and a scan flop with reset onto spares of group 014 and
058, routed 14 nets with no marker, and the XOR of the 28 base layers
against the base GDS found no difference. Its sign-off with [frozen] was
not run.

5 Global-route overflow of the north floorplan
==============================================

Each overflowing gcell holds one track too many on met1, and the detailed
route ends with no marker. The base overflows at two places, the mouths
of the channel between B1 and B0 into the update band (x 1,546 to
1,552 um, y 711 to 731 um) and into the datapath band (x 1,697 to
1,821 um, y 1,145 to 1,159 um). Three trials were made, each for a cause
that the base's report suggested, and judged at global route.

==================================================  ==========  =====================================
Trial                                               Overflow    Where
==================================================  ==========  =====================================
base                                                6 tracks    both mouths of the B1-B0 channel
rows A and B also turned about the vertical axis    14 tracks   the same mouths, and beside B1's
(FN and S), so that their address pins face the                 west end
column as in the east floorplan
met1 given its full capacity (no 0.25 held back     4 tracks    the same mouths, with 4 edges short
for pin access), first route only, against 10                   of tracks
tracks for the base in the same first route
the channel nearest the column widened from 150     9 tracks    under the addr1 pins of B1 and over
to 180 um, the far one narrowed to 120 um                       the addr0 pins of B0
==================================================  ==========  =====================================

The overflow follows the address pins of the residual macros, B1's
port-1 addresses next to the channel in the base and wherever the
channel moves them, rather than the channel's width. None of the trials
removed it, so the base stands, with 6 tracks of at most 1 a gcell.
