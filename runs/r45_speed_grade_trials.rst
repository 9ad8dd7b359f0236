.. ------------------------------------------------------------------
.. r45_speed_grade_trials.rst
.. The 90 MHz grade: placed trial, first full pass and overflow trials
.. ------------------------------------------------------------------

======================================================================
r45: 90 MHz grade, placed trial, first full pass and overflow trials
======================================================================

1 Run
=====

Development runs of release 2.0, clk_core at 11.111 ns, on the RTL of
release 1.3 with revision 1 folded in (commit fb3c041), in one build
folder and in three trial folders that took the synthesized netlist of
the first. Each ran from a working copy whose content is given with it.
The thread count is 8 in every tool. SRAM figures rest on typical-only
views and are estimates.

================  ===================================  ==========================================
Part              Content                              Reached
================  ===================================  ==========================================
placed trial      commit be0adbc (90 MHz constraints   synthesis, outline, placement, path classes
                  and path classes)
first full pass   commit 05883dc (channel spares)      GDS, ``signoff run`` without ``--record``
trial b           commit e0cd513 (bands 23 and 25)     global route, then GDS
trial c           e0cd513 and routability-driven       global route
                  global placement
trial d           e0cd513 and a fence for res_rmw      global route, stopped
                  and res_store
================  ===================================  ==========================================

2 Placed trial
==============

Synthesis at 11.111 ns gave 50,662 cells (48,105 for the same RTL at
13.333 ns, run r44's patched copy) and 10,579 registers. The outline
derivation at 46% gave a core of 2,538.28 x 1,808.80 um and a die of
2,547.48 x 1,819.68 um (1.4000:1). After placement, func setup at ss was
+0.651 ns and hold at ff +0.108 ns, shift setup +5.318 ns. The path
classes at ss (``build/dplace/5_dplace_func.classes``)::

  func   write-back to residual port 0    max ss    0.700 ns
  func   macro inputs, all                max ss    0.685 ns
  func   macro reads to capture flops     max ss    2.297 ns
  func   subtract, saturate, forward      max ss    0.963 ns
  func   detection forward loop           max ss    2.733 ns
  func   correlator accumulators          max ss    0.906 ns
  func   smoother accumulator             max ss    1.140 ns
  func   fill to residual port 0          max ss    1.937 ns
  func   FEC inputs                       max ss    0.974 ns
  func   FEC outputs                      max ss    3.401 ns
  func   crossings into clk_core          max ss    3.995 ns
  func   crossings out of clk_core        max ss    6.413 ns
  func   scan outputs                     max ss    1.987 ns
  func   all endpoints                    max ss    0.651 ns
  func   macro inputs, hold               min ff    0.341 ns

No class is under 0.56 ns, so the RTL is not changed (design review,
section 10). 16 registers lay more than 150 um from a spare group, all in
the channels of rows A and B and in the east strip (corner-turn and
bit-supply flops), which commit 05883dc gives twelve more groups.

3 First full pass
=================

With 24 met5 pitches for each band, the flow routed with no marker and
sign-off passed every check but ``record``, whose figures are those of
release 1.3 (run without ``--record``). Setup at ss +0.288 ns func and
+5.726 ns shift; hold at ff +0.109 ns func and +0.085 ns shift; no
register more than 150 um from a group (at most 143.6 um). The global
route overflowed by 163 tracks, at most 4 a gcell, all in the update band
within 70 um west of the A0-A1 and B0-B1 channel. Counted on the routed
DEF, 786 wires of 749 nets crossed the band at x = 830 um, about 23 a
gcell over its whole height, against 486 at x = 1,200 um and 372 at
x = 500 um, and 489 crossed the datapath band at x = 830 um: the cut
between the res_rmw and res_store hub west of it and the eight macros
and the corner turn east of it.

4 Overflow trials
=================

=====  ==========================================  ==================================================
Trial  Change                                      Global route
=====  ==========================================  ==================================================
b      the update band one met5 pitch taller       38 tracks, at most 1 a gcell: the top of the
       (25), taken from the datapath band (23)     datapath band beside B0's port-0 face at x 821 to
                                                   841 um and the south strip beside H0 at x 552 to
                                                   662 um; setup +0.128 ns at ss
c      b with routability-driven global placement  the placer wrote the same placement, byte for
                                                   byte, and the same 38 tracks
d      b with the res_rmw and res_store cells      36,257 tracks after the first routes, 469 after
       fenced east of the cut (x 760 to 1,400 um)  20 of 50 extra iterations; stopped
=====  ==========================================  ==================================================

Trial b was kept (commit e0cd513) and taken to GDS: the flow's final
setup at ss +0.384 ns, hold at ff +0.103 ns; insertion at ss with the
late derate 3.338 ns, skew of the unscheduled registers 0.495 ns at ss
and 0.172 ns at ff, S1 +0.220 ns at ss and +0.083 ns at ff; hold buffers
0.08% of the cell area; every register within 139.3 um of a group. On the
routed DEF, 681 wires cross the update band at x = 830 um (263 um high)
and 589 the datapath band (209 um high). The own checks passed on it.
The spare list and pin table of commit e1e769d were written from its
final DEF; the pins keep their edges and layers, and their order along
each edge follows the new placement.

5 Rehearsal and bad inputs on the 2.0 base
==========================================

Trial b's build was taken through the tree, routing and GDS again with
the clock roots of commit 2153315, which gave the final database of the
release run r49 (the same DEF; sign-off's electrical, slack and clocks
passed on it, setup +0.404 ns). On it, with the rehearsal's change file
of commit cf89c11 (written by ``tests/cases/eco/make_rehearsal.py`` from
this final DEF):

- ``make eco-metal eco-xor``: _059228_ (a21oi_1) onto spare_g018_aoi
  (3.3 um) and u_reg_port.count_timeout[0] (sdfrtp_1) onto
  spare_g058_flop0 (3.9 um; its clock on clk_leaf_52_out, the nearest
  leaf, 5.9 um away), 14 nets routed again with no marker and no antenna
  violation; ``CHECK PASS no difference on 28 base layers``.
- ``make eco-signoff`` without ``--record``: 29 checks passed, [frozen],
  equivalence, DRC and LVS among them; ``record`` failed, since
  ``runs/signoff.csv`` holds release 1.4.1's revision under that name.
- ``make eco-fails``: every bad input failed as required (``doc/checks.rst``,
  section 9): the XOR with 14 of 28 layers differing and a missing file
  reported, [frozen] with 5 changes, the register map on the renamed
  instance, and equivalence with 7 of 10,579 next states differing once
  the moved gate's B1 is tied low.

An earlier pass of the rehearsal, on trial b before the clock roots'
change, had failed sign-off's electrical group on the same 1.544 ns
slew as run r48.
