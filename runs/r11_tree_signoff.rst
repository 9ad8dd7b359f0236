.. ------------------------------------------------------------------
.. r11_tree_signoff.rst
.. Refined clock tree and a full sign-off run
.. ------------------------------------------------------------------

=============================================
r11: refined clock tree and full sign-off
=============================================

1 Run
=====

The flow of commit 02f8e58 was run from the clock tree to GDS, and
``signoff run signoff/pampero_sic.toml`` on the result (55 minutes). SRAM
figures rest on typical-only views and are estimates.

::

  SIGNOFF FAIL pampero_sic (not signed off): 17 passed; failed: gatesim,
  equiv, rtl, structure, crossings, antenna, power, ir, parasitics, slack,
  clocks; open: electrical

2 Changes against r10
=====================

The tap drivers stand at the centroid of their taps, the stages use buf_16
and buf_8, and a clock-gate clone drives at most 8 registers. At the
balance stage the latest register moved from 4.15 to 3.74 ns and skew
from 0.68 to 0.54 ns. A form with groups of nine taps, which saves a
level, came out 0.16 ns later and was not kept.

3 Findings
==========

* gatesim, equiv, rtl, structure, crossings, power, ir: the reader of the
  final netlist stopped on ``test_enable_tree_1``, a buffer and its output
  net of one name. Nets of the test enable tree are now named apart.
* parasitics: the same 68 nets had no parasitics, for the same cause.
* antenna: two nets to SRAM inputs broke the rule, one on met5 at a ratio
  of 19,562 against 3,478. The run-time SRAM views give each input 0.06
  um2 of gate area, which no diode can make up. The antenna round now puts
  a buf_8 in front of such a pin.
* slack: nothing failed under the pending setup row, which must go.
* clocks: 67 clock pins had over 150 ps of slew at tt, worst 193 ps under
  buf_8 leaves of 23 sinks spread over 200 um.
* electrical: five reg_wdata bits reached logic with no port buffer.
* drc 0, lvs clean, routing clean, mutants and coverage pass.

The ECO was kept in this run (antenna count 3 to 2, no class worse).
The routed clock path of the latest register (3.905 ns at ss, mean of
early and late) is the same as in r12, which gives it stage by stage.
