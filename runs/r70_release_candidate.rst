.. ------------------------------------------------------------------
.. r70_release_candidate.rst
.. Release candidate with 96 spare groups
.. ------------------------------------------------------------------

=====================================================
r70: release candidate, north clk_core skew over 0.7
=====================================================

1 Run
=====

``make signoff`` on a clean clone of commit 33ca093 with an empty build
folder, 16:14:19 to 17:03:27 UTC, exit 2. Its inputs against r69 are the
spare groups in the far strip beside the store row, which keeps its rows
(96 groups), and the spare lists. CI passed on 33ca093 from a clean clone
with an empty HOME (16:14:24 to 16:23:20 UTC). SRAM figures are estimates.

2 Verdicts
==========

::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  MISS  ss clk_core skew 0.716 ns over 0.7 ns
  MISS  ss clk_core skew 0.793 ns over 0.7 ns
  own checks failed: clock-report
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  all hand-off checks passed

The east floorplan passed everything, with spare reach 140.2 um. The north
floorplan passed every own check but the clock check, whose misses are
the clk_core skew at ss in func (0.716 ns) and in shift (0.793 ns).

3 Cause
=======

The latest register in both modes is u_chest.u_rotate_odd.im_im[10] at
3.318 ns, on the longest root (clk_root_2, 2,693 um, wire 0.199 ns) and
the datapath band's second stretch, as in release 2.2 (run r59). The
routed-block ECO trimmed the rest to a skew 0.013 ns over its 0.62 ns
aim, but the route judge kept the routed block::

  class             9_antenna 10_antenna
  setup_func_wns       -0.0000     0.1051
  skew_excess           0.0960     0.0134
  choice: 9_antenna (worse in setup_func_tns, setup_func_wns)

The ECO's setup miss is the path from u_sic_ctrl.cur_k[9], behind a
trimmed clk_tap_15 (+0.303 ns; 0.545 ns of setup before the trim), to
u_recon.dense_word[17], at -0.105 ns. In shift the earliest registers
are clk_fe's, at 2.525 ns against 2.602 ns for clk_core: the routed
clk_fe domain spread 0.348 ns with its leaves trimmed to within 0.2 ns of
the latest.

4 Figures
=========

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.405 / +1.918 / +2.525    +0.262 / +2.030 / +2.706
hold, func, ff / ss / tt                   +0.097 / +0.406 / +0.197    +0.096 / +0.321 / +0.146
clk_core insertion, ss late / ff           3.385 / 1.230 ns            3.483 / 1.222 ns
clk_core skew, func ss / ff                0.475 / 0.186 ns            0.716 / 0.241 ns (miss)
clk_core skew, shift ss / ff               0.475 / 0.186 ns            0.793 / 0.248 ns (miss)
clk_fe skew, ss / ff                       0.111 / 0.052 ns            0.348 / 0.146 ns
spare reach, worst                         140.2 um                    139.9 um
global-route overflow                      70 tracks on 67 edges       48 tracks on 45 edges
=========================================  ==========================  ==========================

5 Fix
=====

Commit 5a73e7c trims a node in the ECO only where 0.45 ns of setup stay
after its step, and trims the leaves of the mux trees to within 0.1 ns of
their domain's latest. The release run is r71.
