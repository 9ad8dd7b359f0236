.. ------------------------------------------------------------------
.. r16_tree_roots.rst
.. Tree with a root per rib stretch, routed
.. ------------------------------------------------------------------

=======================================
r16: a root for every rib stretch
=======================================

1 Run
=====

The tree of r15 with a root at the pin for every rib driver (nine roots)
was run on the placed block of release 1.0 through routing, extraction,
ECO judgement and the final reports. Figures are at ss with the late
derate for insertion, and as the mean of early and late for skew and
the S1 offset.

2 Result
========

The results at the balance stage and on the routed, extracted block are
given below.

=============================  ===============  ===============
Figure                         Balance          Routed
=============================  ===============  ===============
insertion, func, late derate   3.247 ns         3.245 ns
insertion, shift, late derate  3.346 ns         3.339 ns
skew, func / shift, ss         0.447 / 0.542    0.431 / 0.520
skew, func / shift, ff         0.199 / 0.239    0.166 / 0.228
S1 offset, ss / ff             +0.082 / +0.037  +0.125 / +0.047
setup func ss, hold ff         n/a              +0.287 / +0.103
=============================  ===============  ===============

::

  func   clk_root_5               buf_16     1280.2 um  cell  0.471 ns  at  0.792 ns
  func   clk_rib_update_band_0    buf_16     1019.5 um  cell  0.478 ns  at  1.291 ns
  func   clk_hub_12               buf_16      616.6 um  cell  0.400 ns  at  1.696 ns
  func   tap_step_41              clkdlybuf4s15_1        cell  0.512 ns  at  2.208 ns
  func   clk_tap_65               buf_16      367.1 um  cell  0.430 ns  at  2.643 ns
  func   u_recon.u_pair_gate...   sdlclkp_2    39.8 um  cell  0.447 ns  at  3.091 ns

The nine roots load the port with 120 fF, and the clock reached the roots
0.29 ns after the port against 0.07 ns for the single root of release
1.0. The route had no DRC marker and no antenna violation. The ECO was not
kept. Setup at ss fell from +0.472 ns (r14) to +0.287 ns, because the
timing repair stops at its margin of 0.3 ns and the smaller S1 offset
gives the macro inputs less time.

3 Next
======

The port load is cut by sharing a root among the loads near the pin
(r17, r18).
