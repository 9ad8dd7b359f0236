.. ------------------------------------------------------------------
.. r12_routed_checks.rst
.. Routed block with the r11 fixes and a partial sign-off
.. ------------------------------------------------------------------

======================================================
r12: routed block with the r11 fixes, partial sign-off
======================================================

1 Run
=====

A clean clone of commit af18321 was built with ``make final gds`` into an
empty build folder, and ``signoff run`` was run with ``--only
electrical,antenna,parasitics,clocks,slack``. SRAM figures rest on
typical-only views and are estimates.

2 Results
=========

The routed and extracted figures are given below.

=================================  ======================================
Figure                             r12
=================================  ======================================
setup, func / shift, ss            +0.419 / +5.186 ns
hold, func / shift, ff             +0.104 / +0.104 ns
path classes, ss                   write-back +0.849, macro inputs +0.849,
                                   reads +3.219, subtract +1.017, forward
                                   +3.181, correlators +1.172, smoother
                                   +0.974 ns; macro input hold ff +0.129 ns
clk_core insertion, late, ss       4.116 ns at B2 clk0 (own check)
clk_core skew, ss / ff             0.507 / 0.155 ns
S1, ss / ff                        +0.255 / +0.088 ns against +0.3
hold buffers                       0.12% of cell area
ECO judge                          ECO kept (antenna 1 to 0)
=================================  ======================================

::

  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  OPEN  electrical   fail port_buffers: 5 ports meet logic with no buffer
  FAIL  clocks       fail slew/func/tt_025C_1v80: 192.86 ps (at most 150)

The antenna and parasitics fixes hold. The port buffers and the clock slew
at tt are fixed in commits b5ae7e0 and 1050206, which the release run
builds.

The latest clock path at ss, stage by stage:

::

  clk_root_0       buf_16       1192.7 um  cell 0.447 ns  wire 0.041 ns  at 0.555 ns
  clk_level_0_16   buf_16       2052.9 um  cell 0.602 ns  wire 0.006 ns  at 1.162 ns
  clk_level_1_17   buf_16        948.1 um  cell 0.481 ns  wire 0.003 ns  at 1.647 ns
  clk_level_2_18   buf_16       1267.5 um  cell 0.482 ns  wire 0.031 ns  at 2.160 ns
  clk_level_3_19   buf_16       1076.8 um  cell 0.526 ns  wire 0.009 ns  at 2.695 ns
  clk_tap_12       buf_16       1138.4 um  cell 0.608 ns  wire 0.019 ns  at 3.323 ns
  u_eq_demap.u_eq_gate.u_cell_r175  sdlclkp_4  159.9 um  cell 0.581 ns  wire 0.002 ns  at 3.905 ns
