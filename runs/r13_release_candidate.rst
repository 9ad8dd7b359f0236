.. ------------------------------------------------------------------
.. r13_release_candidate.rst
.. First clean-checkout sign-off of the closure work
.. ------------------------------------------------------------------

=================================================
r13: first clean-checkout sign-off of the closure
=================================================

1 Run
=====

A clean clone of commit 3680437 was built with ``make signoff`` into an
empty build folder: the flow to GDS, the ECO and its judgement, then
``signoff run signoff/pampero_sic.toml --record`` (about 55 minutes). SRAM
figures rest on typical-only views and are estimates.

::

  SIGNOFF FAIL pampero_sic (not signed off): 28 passed; failed: crossings

2 Finding
=========

::

  fail unlisted/func: 1 crossings with no [[crossing]] entry:
  u_rpt_egress.u_commit_gray_sync.q[4] (clk_mac) to scan_out[7] (clk_core)

Chain 7 ends in the clk_mac domain, since clk_mac trails the chain order,
and its last cell drives scan_out[7], which func times against clk_core.
The configuration listed the register that ended the chain in r08
(delivered_gray), but which report register ends it follows the placement.
Commit 06d0103 lists the crossing from the report unit's registers to
scan_out, with its reason. ``signoff run --only crossings`` on the r13
build then passed (10 of 10 items).

Every other check passed, with the figures that run r14 repeats: the
layout of r14 is byte-identical to that of r13 (the same final DEF), since
the configuration is not an input of the flow.

The scan chain first failed the floorplan check in the CI run of commit
b3e2107 (chain 7 ended on a synchronizer's first stage, whose escaped name
the stitch script missed), which commit d6d4dae fixed; the run of commit
b3e2107 was stopped at the clock tree and its successor at post-CTS repair
(a bracket error in the new port-buffer code, fixed in 3680437).
