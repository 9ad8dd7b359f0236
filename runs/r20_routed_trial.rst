.. ------------------------------------------------------------------
.. r20_routed_trial.rst
.. Routed trial of the seven-root tree
.. ------------------------------------------------------------------

=========================================
r20: routed trial of the seven-root tree
=========================================

1 Run
=====

Commit af6a4b2 (the tree of r19 with the test taps free to take a root
net) was built from a clean checkout with an empty build folder through
``make signoff``. Its floorplan ended the met4 straps at the core, which
a later commit undid. Figures are from the final reports on the
extracted block, insertion at ss with the late derate, skew and offsets
as the mean of early and late. SRAM figures are estimates.

2 Result
========

The figures of the routed block are given below.

==================================  ================  ================
Figure                              func              shift
==================================  ================  ================
insertion, ss, late derate          3.688 ns          3.688 ns
skew, ss / ff                       0.492 / 0.135 ns  0.492 / 0.171 ns
S1 offset, ss / ff                  +0.147 / +0.051   +0.138 / +0.044
setup, ss                           +0.291 ns         +5.071 ns
hold, ff                            +0.112 ns         +0.106 ns
==================================  ================  ================

The test taps now hold the clk_mac and clk_fe domains within 0.15 ns of
the mean in shift. The latest register lies behind the root that the
west column's taps shared with the two rib drivers of the south strip.

::

  func   clk_root_0                 buf_16     3585.1 um  cell  0.906 ns  at  1.159 ns
  func   clk_rib_south_strip_0      buf_16     1230.4 um  cell  0.773 ns  at  1.944 ns
  func   clk_hub_9                  buf_16      517.5 um  cell  0.515 ns  at  2.463 ns
  func   clk_tap_47                 buf_16      611.7 um  cell  0.500 ns  at  2.976 ns
  func   u_chest.u_est_gate...      sdlclkp_4   158.9 um  cell  0.534 ns  at  3.512 ns

The shared root's net held 3.6 mm of routed wire, three times what the
balance stage had estimated, and its 3.69 ns misses the budget of 3.55
ns and the margin of 0.15 ns under the limit, though not the limit. The
floorplan check of CI, run on the same commit, found 1.03% of the cell
area in the channels, over its 1%, because the shorter met4 straps moved
the placement.

3 Fix
=====

Every rib driver takes a root of its own again, and only the west
column's taps share one. The met4 straps reach the die as before, and
their supply pins are removed after the grid is built.
