.. ------------------------------------------------------------------
.. r53_release_candidate.rst
.. First release candidate of release 2.1
.. ------------------------------------------------------------------

=================================================
r53: first release candidate of release 2.1
=================================================

1 Run
=====

``make signoff`` on a clean clone of commit fc3560d (the RTL freeze
cc5c34a with the power split and the CI changes merged) with an empty
build folder, from 00:27:42 UTC. The thread count is 8 in every tool.
SRAM figures rest on typical-only views and are estimates.

2 Verdict
=========

As printed::

  FAIL  clocks       14 of 16 items passed, 642 s
          fail slew/func/tt_025C_1v80: 164.25 ps (at most 150), u_eq_demap.g_equalize[1].u_product.p_re[18]$_DFF_P_/CLK; 8 of 10614 pins over
          fail slew/shift/tt_025C_1v80: 164.25 ps (at most 150), u_eq_demap.g_equalize[1].u_product.p_re[18]$_DFF_P_/CLK; 8 of 10614 pins over
  SIGNOFF FAIL pampero_sic (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, the power goal among them, and the own checks
did not run. The eight pins are the flops of one eq_demap gate clone,
u_eq_demap.u_eq_gate.u_cell_r245, an sdlclkp_4 whose GCLK reached
164 ps at tt. Its input came at 187 ps from clk_tap_30, a buf_8 tap of 8
loads over 302 um. Timed with sign-off's typical parasitics, the buf_8
taps over 200 um drove their loads at 0.14 to 0.26 ns, against 0.05 to
0.14 ns below 200 um.

3 Fix
=====

Commit 73db119 gives a buf_16 to every tap of 8 leaves or fewer that
spans over 200 um, as the taps of more than 8 leaves already had. The
release run r54 is its first run.

4 Figures
=========

The figures below are the sign-off command's, for comparison with the
release run.

=============================  ==========
Figure                         r53
=============================  ==========
setup at ss, func              +0.114 ns
hold at ff                     +0.077 ns
clock slew at tt               164.3 ps
power at tt                    83.70 mW
clock network power            20.01 mW
cells, synthesized / placed    51,108 / 62,945
IR drop                        0.19%
global route overflow          10 tracks on 10 edges
coverage, lines / branches     97.86% / 96.03%
mutants, all / control         86.7% / 90.0%
=============================  ==========
