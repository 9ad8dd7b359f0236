.. ------------------------------------------------------------------
.. r68_release_candidate.rst
.. Release candidate of the payload mend and the mux trees
.. ------------------------------------------------------------------

============================================================
r68: release candidate, north spare check failed in a strip
============================================================

1 Run
=====

``make signoff`` on a clean clone of commit f806609 with an empty build
folder, from 14:00:52 UTC, exit 2. Its inputs against release 2.3 are
the locked bench's power-up wait (46d1d17), the payload record mend with
the turnaround bench's run reset_flight_fe (4745787), the trees behind
the clock muxes and the ingress region (03afaad, trials in r67) and
documents. CI passed on f806609 from a clean clone with an empty HOME
(14:01:01 to 14:09:25 UTC). SRAM figures are estimates.

2 Verdicts
==========

::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks failed: spares
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  all hand-off checks passed

The north make stopped at its spare check, so its digests and hand-off
views were not made::

  FIGURE spare_distance_max_um 259.7
  FAIL u_chest.u_rotate_even.p_im[10]$_DFF_P_ is 259.7 um from the nearest spare group (g012), over 150 um
  FAIL u_chest.u_rotate_even.p_im[12]$_DFF_P_ is 235.2 um from the nearest spare group (g000), over 150 um
  FAIL u_chest.u_rotate_even.p_im[11]$_DFF_P_ is 181.6 um from the nearest spare group (g012), over 150 um
  FAIL u_chest.u_rotate_even.p_im[14]$_DFF_P_ is 168.4 um from the nearest spare group (g000), over 150 um

3 Cause
=======

Global placement put these registers over H0 (x 92 to 96 um, y 1,423 to
1,653 um), and detailed placement legalized them into the 30 um strip
between the core edge and H0 (x 21 to 23 um), where no spare group
stands. The strips beside A2 and B2 hold two groups each. The clock
targets were met in both floorplans and modes (section 4).

4 Figures
=========

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.198 / +1.928 / +2.576    +0.141 / +2.164 / +2.768
setup, shift, ss                           +6.923                      +7.084
hold, func, ff / ss / tt                   +0.137 / +0.534 / +0.256    +0.136 / +0.436 / +0.239
clk_core insertion, ss late / ff           3.742 / 1.359 ns            3.567 / 1.304 ns
clk_core skew, func ss / ff                0.546 / 0.191 ns            0.542 / 0.179 ns
clk_core skew, shift ss / ff               0.546 / 0.191 ns            0.634 / 0.188 ns
clk_fe insertion, ss / ff                  1.782 / 0.651 ns            2.281 / 0.836 ns
clk_fe skew, ss / ff                       0.105 / 0.048 ns            0.354 / 0.150 ns
spare reach, worst                         149.3 um                    259.7 um (fail)
global-route overflow                      83 tracks on 73 edges       68 tracks on 61 edges
=========================================  ==========================  ==========================

5 Fix
=====

Commit b7d0468 cut the rows of the core-edge strips that hold no spare
group before the taps, and closed two holes that placement trials of
that change showed in the spare grid (an east register 151.1 um from a
group at the update band's edge, a north one 148.4 um away in the face
between the store row and the block): 94 groups. Its run r69 failed in
the north antenna repair (``runs/r69_release_candidate.rst``), and the
strips took two spare groups each instead of the cut: 96 groups. The
release run is r70.
