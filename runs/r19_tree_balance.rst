.. ------------------------------------------------------------------
.. r19_tree_balance.rst
.. Coarse balance at the tree stage
.. ------------------------------------------------------------------

======================================
r19: coarse balance at the tree stage
======================================

1 Run
=====

The tree of r18 with the tree stage balancing to 0.45 ns under the latest
tap and the sdlclkp_2 limited to 75 um was run through the balance stage.
The fix of the test taps came after this run.

2 Result
========

In func the latest register arrived at 3.269 ns, 3.433 ns with the late
derate, skew was 0.424 ns at ss and 0.215 ns at ff, and the S1 offset was
+0.049 ns at ss (aim +0.08). In shift the clk_mac domain still arrived
late, as in r18.

::

  func   ss  clk_core  flops   9843  insertion  2.845 to  3.269 ns  skew  0.424 ns
  shift  ss  clk_core  flops  10580  insertion  2.845 to  3.573 ns  skew  0.728 ns
  shift  ss  latest clk_core register u_rpt_egress.delivered[0]$_DFFE_PP0P_/CLK at 3.573 ns

The tap delay cell that made r18's latest path is gone. The latest func
path now holds a tap delay cell and a leaf cell, added to lift an early
domain, whose register lies at the late edge of that domain.
