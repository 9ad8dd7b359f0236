.. ------------------------------------------------------------------
.. r15_tree_chained_ribs.rst
.. First tree along the bands, ribs chained
.. ------------------------------------------------------------------

==============================================
r15: tree along the bands, chained rib drivers
==============================================

1 Run
=====

The tree stage and the balance stage were run on the placed block of
release 1.0 (5_dplace of r14), with the first form of the tree of plan
section 7.2. Two roots at the pin fed the rib heads, and each rib driver
fed the next one along its band. Figures are from the balance stage on
global routes, at ss unless stated, as the mean of early and late.

2 Result
========

The latest register arrived at 3.320 ns, 3.486 ns with the late derate,
against 3.898 ns for the tree of release 1.0 at the same stage.

::

  func   ss  clk_core  flops   9843  insertion  2.680 to  3.320 ns  skew  0.640 ns
  func   clk_root_0                 buf_16  1232.8 um  cell  0.431 ns  at  0.564 ns
  func   clk_rib_datapath_band_0    buf_16  1367.7 um  cell  0.612 ns  at  1.236 ns
  func   clk_rib_datapath_band_1    buf_16  1097.5 um  cell  0.603 ns  at  1.873 ns
  func   clk_hub_5                  buf_16   368.3 um  cell  0.483 ns  at  2.361 ns
  func   clk_tap_26                 buf_16   359.7 um  cell  0.460 ns  at  2.824 ns
  func   u_eq_demap.u_eq_gate...    sdlclkp_4 81.0 um  cell  0.495 ns  at  3.320 ns

The far stretch of each band came through two rib stages. Skew was 0.640
ns, close to the limit, because the leaf domains were trimmed only to
0.35 ns under the latest.

3 Fix
=====

Each rib stretch gets a root of its own at the pin (r16), and the leaf
trim works to 0.25 ns with clkbuf_2 cells of 0.25 ns.
