.. ------------------------------------------------------------------
.. r54_release_candidate.rst
.. Second release candidate of release 2.1
.. ------------------------------------------------------------------

=================================================
r54: second release candidate of release 2.1
=================================================

1 Run
=====

``make signoff`` on a clean clone of commit 2be93ca (r53's commit with
the clock taps of 73db119 and the stage clock report's macro pins) with
an empty build folder, from 01:31:09 UTC. The thread count is 8 in every
tool. SRAM figures rest on typical-only views and are estimates.

2 Verdict
=========

The clocks check failed again, on more pins::

  FAIL  clocks       14 of 16 items passed, 616 s
          fail slew/func/tt_025C_1v80: 158.63 ps (at most 150), u_eq_demap.g_equalize[1].u_product.p_re[18]$_DFF_P_/CLK; 16 of 10614 pins over
          fail slew/shift/tt_025C_1v80: 158.63 ps (at most 150), u_eq_demap.g_equalize[1].u_product.p_re[18]$_DFF_P_/CLK; 16 of 10614 pins over

With the buf_16 tap, the input of the same gate clone,
u_eq_demap.u_eq_gate.u_cell_r245, came at 127 ps instead of 187 ps, but
its GCLK still reached 159 ps. Its net holds 8 flop pins (14 fF) and
36 fF of wire over 134 um of half perimeter, more than any other clone.
The second clone over the limit, u_recon.u_turn_gate.u_cell_r212, drove
8 flops over 121 um at 151 ps. Timed with sign-off's typical parasitics,
every clone under 110 um stayed at or under 130 ps.

=========================================  =====  ======  ==========  ==========
Gate clone                                 Flops  Span    Input slew  GCLK slew
=========================================  =====  ======  ==========  ==========
u_eq_demap.u_eq_gate.u_cell_r245           8      134 um  127 ps      159 ps
u_recon.u_turn_gate.u_cell_r212            8      121 um  145 ps      151 ps
u_eq_demap.u_eq_gate.u_cell_r212           8      131 um  238 ps      134 ps
u_recon.u_pair_gate.u_cell_r174            8      109 um  134 ps      130 ps
=========================================  =====  ======  ==========  ==========

3 Fix
=====

Commit 9b30563 splits gate clones at 100 um of half perimeter in place
of the leaves' 150 um. On the same placed database the tree then builds
1,547 gate clones against 1,489. The release run r55 is its first run.

4 Figures
=========

Every other check passed up to LVS: setup and hold, power (83.46 mW at
tt), IR drop, routing, gate simulation, the RTL check and LVS. The
global route overflowed by 6 tracks on 6 edges. Mutants: 86.7% over all
modules and 90.0% in control logic, with two mutants set aside by the
check's own rule as touching only a RAM's idle pins, unused reads or the
order of words.
