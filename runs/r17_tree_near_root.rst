.. ------------------------------------------------------------------
.. r17_tree_near_root.rst
.. Shared near root, rejected
.. ------------------------------------------------------------------

==================================
r17: one root for the near loads
==================================

1 Run
=====

The tree of r16 with every load within 1.4 mm of the pin on one root
(five roots) was run through the balance stage. This run and the later
ones start from a new floorplan, in which the met4 straps end at the
core.

2 Result
========

The latest register arrived at 3.522 ns, 3.698 ns with the late derate,
0.43 ns later than r16. It lies behind the shared root, which took the
first datapath rib driver with the west column and the south strip.

::

  func   clk_root_0                 buf_16  2672.4 um  cell  0.791 ns  at  1.036 ns
  func   clk_rib_datapath_band_0    buf_16  1396.9 um  cell  0.755 ns  at  1.819 ns
  func   clk_hub_0                  buf_16   571.0 um  cell  0.564 ns  at  2.389 ns
  func   clk_tap_2                  buf_16   317.5 um  cell  0.622 ns  at  3.019 ns
  func   u_eq_demap.u_eq_gate...    sdlclkp_2 24.1 um   cell  0.503 ns  at  3.522 ns

3 Fix
=====

Only the taps of the west column and the south strip's rib drivers,
which hold few sinks, share a root (r18).
