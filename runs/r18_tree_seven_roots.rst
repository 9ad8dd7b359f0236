.. ------------------------------------------------------------------
.. r18_tree_seven_roots.rst
.. Seven roots, balance on placement estimates
.. ------------------------------------------------------------------

======================================
r18: seven roots
======================================

1 Run
=====

The tree of r17 with one root for the west column and the south strip
and one for every other rib driver (seven roots) was run through the
balance stage.

2 Result
========

The latest register arrived at 3.277 ns, 3.441 ns with the late derate.
Two faults showed in its path and in shift.

::

  func   clk_hub_14                 buf_16           510.1 um  cell  0.369 ns  at  1.604 ns
  func   clk_tap_72_delay_0         clkdlybuf4s15_1   12.7 um  cell  0.521 ns  at  2.126 ns
  func   clk_tap_72                 buf_16           396.6 um  cell  0.536 ns  at  2.669 ns
  func   u_recon.u_pass_gate.u_cell sdlclkp_2        143.8 um  cell  0.606 ns  at  3.277 ns
  shift  ss  clk_core  flops  10580  insertion  2.875 to  3.577 ns  skew  0.702 ns

* The tree stage balanced the taps to 0.2 ns under the latest on
  placement estimates, which missed the global routes by up to 0.3 ns.
  Tap 72, estimated early, got a delay cell and became the latest.
* An sdlclkp_2 clone drove four registers over 144 um in 0.606 ns.
* In shift the clk_mac test tap found no tree net early enough within
  0.3 mm, and its domain came 0.5 ns after the mean.

3 Fix
=====

The tree stage balances only to 0.45 ns under the latest and leaves the
rest to the balance stage on global routes. An sdlclkp_2 takes at most
four registers within 75 um. The test taps may also take a root net.
