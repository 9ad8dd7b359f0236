.. ------------------------------------------------------------------
.. r51_power_split.rst
.. Where release 2.0's workload power goes
.. ------------------------------------------------------------------

===================================================
r51: where release 2.0's workload power goes
===================================================

1 Run
=====

``make power-split`` (``scripts/power_split.py``) was run on the sign-off
folder of run r50's rebuild of release 2.0, whose figures equal run
r49's, with its final netlist. ``make power-probe`` ran the bench's
workload run on the RTL of release 2.0 and on the gated RTL of commit
cc5c34a, each with a probe bound into the controller that counts every
unit's idle cycles by the controller's phase and the rising edges of
each macro clock pin. Every figure through the SRAMs rests on their
typical-only views and is an estimate.

2 Split at tt
=============

Sign-off gives 126.465 mW on the workload of 539,774 ns (48,576 clk_core
cycles). The split adds up to that figure and is given below.

=================================  ========  ==============================
Part                               mW        Comes from
=================================  ========  ==============================
SRAM adder of the specification    45.000    5 mW for each of 9 macros
SRAM Liberty power                 43.380    43.217 internal (clock pins)
Clock network                      19.992    clock_power.py classes
Unit registers                     14.106    flip-flops and latches
Unit logic                          3.987    other cells
=================================  ========  ==============================

Each 512-word macro draws 2.485 mW on port 0, 2.486 to 2.489 mW on port
1 and 0.018 mW of leakage, and P 1.726, 1.726 and 0.010 mW. The
macro's Liberty charges 13.808 pJ (P 9.589 pJ) at every transition of
clk0 and clk1, whether the port is selected or not, and the clock pins'
energy times their transitions gives 43.217 mW, all of the macros'
internal power. So the SRAM power follows the clock edges alone.

The clock network's 19.992 mW are 8.574 mW in the distribution from the
root to the taps, 5.762 mW in the leaf buffers, 3.558 mW in the 1,225
register gates and their clones, 1.394 mW in the balance delay cells,
0.614 mW in the clk_fe and clk_mac trees and 0.090 mW in the 18 macro
leaves.

The units' registers and logic are given in the next table, in mW.

============  =========  =====  =====
Unit          Registers  Logic  Total
============  =========  =====  =====
u_res_store       0.860  0.737  1.596
u_res_rmw         1.927  0.534  2.462
u_det_corr        0.359  0.101  0.460
u_chest           0.249  0.590  0.839
u_eq_demap        0.944  1.304  2.248
u_fec_link        1.156  0.092  1.248
u_recon           1.961  0.583  2.544
u_sic_ctrl        1.057  0.002  1.059
u_fe_ingress      1.282  0.043  1.325
u_rpt_egress      2.816  0.001  2.818
u_reg_port        1.475  0.000  1.476
top               0.019  0.000  0.020
============  =========  =====  =====

3 Clock edges and idle cycles
=============================

Every macro clock pin of release 2.0 sees all 48,576 rising edges of the
workload, 6,072 per user (8 users, four in each of two windows). The
controller spends those cycles as follows: 16,008 in the FEC turnaround
(its exchange state, 2,001 per user), 3,751 before the first window,
17,732 between the windows, 104 after the last one, and 10,980 in its
other states.

The next table gives each unit's cycles in which none of its registers
changes, in the turnaround and between the windows, from the probe on
release 2.0's RTL.

============  ==========  ===============
Unit          Turnaround  Between windows
============  ==========  ===============
u_res_store       15,419           16,460
u_res_rmw         16,008           17,731
u_det_corr        16,008           17,732
u_chest           16,000           17,732
u_eq_demap        16,008           17,732
u_fec_link             0           17,732
u_recon           16,008           17,732
u_sic_ctrl        15,976           17,727
u_fe_ingress      13,639           12,489
u_rpt_egress      16,008           17,716
u_reg_port        16,008           17,731
============  ==========  ===============

u_fec_link is never idle in the turnaround, since its time-out counter
runs through it, and u_fe_ingress takes window 1 during it.

4 What the RTL changes take from this
=====================================

The 43.2 mW of macro clock power is the one large part that the design
controls, so each SRAM port's clock is gated to the phases that use it
(commits ac66d82 to cc5c34a). With the unit registers' own clock pins
running at every edge, the largest idle units are gated too, where the
unit's registers idle through the turnaround and between windows and
the unit is not one of those that must keep running (the payload side
of the FEC link, the window manager and exchange state of the
controller, and the register port): the residual update datapath
(u_res_rmw, 1.93 mW of registers), the report FIFO's words
(u_rpt_egress, 2.82 mW, almost all of them in the 528 FIFO flops),
the residual capture registers (u_res_store) and the correlator
accumulators (u_det_corr, gated for timing as well). The figures after
the change are in run r53.
