.. ------------------------------------------------------------------
.. r71_release.rst
.. Release 2.4, both floorplans from a clean clone
.. ------------------------------------------------------------------

==================================================
r71: release 2.4, both floorplans signed off
==================================================

1 Run
=====

``make signoff`` on a clean clone of commit 5a73e7c with an empty build
folder ran from 17:06:04 to 17:55:48 UTC (50 min) and exited 0. It
synthesized once and then built, signed off and checked the east and the
north floorplan side by side, each with its own build folder,
configuration, ``--record``, own checks, digests and hand-off views. The
thread count is 8 in every layout tool and in each sign-off. SRAM figures
rest on typical-only views and are estimates. CI (``.ci/run``) passed on
5a73e7c from a clean clone with an empty HOME in 7 min 40 s (17:06:07 to
17:13:47 UTC).

The inputs that changed against release 2.3 (e5ab47d) are the locked
bench's power-up wait (46d1d17), the payload record of ``fec_link`` with
the turnaround bench's run reset_flight_fe and its bad input (4745787),
the trees behind the clock muxes, their leaf trim and test taps and the
ingress region (03afaad, 5a73e7c), the spare groups and lists (b7d0468,
33ca093) and the routed-block ECO's setup margin (5a73e7c). The
candidates r68, r69 and r70 are no releases.

2 Verdicts
==========

::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: north floorplan, layout held: yes
  all hand-off checks passed
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: east floorplan, layout held: yes
  all hand-off checks passed

``signoff/pending`` is empty. Both floorplans wrote their digests
(``runs/r71_east_digests.txt`` and ``runs/r71_north_digests.txt``), their
hand-off views with the skew schedule and manifest, and passed the
hand-off check in the run. The route judge kept the ECO in the north
floorplan (skew over 0.62 ns from 0.082 to 0.007 ns, no class worse) and
dropped it in the east one (no class improved).

3 Figures
=========

Sign-off's and the own checks' figures of both floorplans are given below.

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.405 / +1.918 / +2.525    +0.369 / +2.111 / +2.726
setup, shift, ss / tt / ff                 +7.031 / +10.174 / +11.376  +6.905 / +10.119 / +11.323
hold, func, ff / ss / tt                   +0.097 / +0.406 / +0.197    +0.140 / +0.556 / +0.263
hold, shift, ff / ss / tt                  +0.097 / +0.482 / +0.197    +0.120 / +0.556 / +0.233
clk_core insertion, func, ss late / ff     3.385 / 1.230 ns            3.433 / 1.238 ns
clk_core insertion, shift, ss late / ff    3.385 / 1.230 ns            3.433 / 1.238 ns
clk_core skew, func ss / ff                0.475 / 0.186 ns            0.627 / 0.235 ns
clk_core skew, shift ss / ff               0.475 / 0.186 ns            0.695 / 0.244 ns
S1 against +0.25, func ss / ff             +0.200 / +0.067 ns          +0.160 / +0.049 ns
S1 against +0.25, shift ss / ff            +0.198 / +0.065 ns          +0.170 / +0.050 ns
clk_fe insertion, ss / ff                  1.760 / 0.644 ns            2.241 / 0.822 ns
clk_fe skew, ss / ff                       0.111 / 0.052 ns            0.267 / 0.117 ns
clk_mac insertion, ss / ff                 1.181 / 0.435 ns            1.260 / 0.462 ns
clock slew at tt                           123.1 ps                    121.0 ps
hold buffers                               73 cells, 295.3 um2         767 cells, 3,248.1 um2
IR drop, worst rail                        0.20% (3.58 mV)             0.18% (3.33 mV)
power at tt (workload)                     82.51 mW                    82.43 mW
cells synthesized / placed                 51,815 / 64,014             51,815 / 64,182
utilization at the floorplan / routed      46.21% / 54.34%             46.20% / 53.54%
spare groups, reach worst / 99%            96, 140.2 / 118.8 um        96, 139.9 / 121.1 um
global-route overflow                      70 tracks on 67 edges       52 tracks on 46 edges
DRC, LVS, antenna                          clean                       clean
short-payload run / iteration / 4 users    1,215 / 1,314 / 13,509      the same
coverage lines / branches                  97.9% / 96.1%               the same
mutants all / control                      86.7% / 90%                 the same
RTL check, compare points left to random   1,157                       the same
=========================================  ==========================  ==========================

In shift the clk_fe registers now join the clk_core registers within
the limits in both floorplans; the north floorplan's latest register is
u_chest.u_rotate_odd.im_im[10] (3.270 ns nominal) on the longest root,
and its earliest in shift a clk_fe register (2.575 ns). The short-payload
figure moved from 1,216 to 1,215 cycles with the locked bench's power-up
wait.

4 Power
=======

``make power-split`` on the run's sign-off gives, in mW, east and north:
SRAM adder 45.000 and 45.000, SRAM Liberty power 4.249 and 4.246, clock
network 19.867 and 20.263 (182 balance delay cells east, 437 north), unit
registers 9.711 and 9.721, unit logic 3.679 and 3.200, totals 82.506 and
82.430.

5 Hand-off reference pins
=========================

The delivered SDC files of this run name one reference pin a clock and
mode, and sign-off takes another at most corners, so the port budgets of
the delivered files count from a pin other than the one that sign-off
timed. This misses the rule of integration notes 3.1 and stays open.

The tables below are copied from ``build/views_handoff/reference_func.txt``
and ``reference_shift.txt`` of each floorplan of this run, written by
``flow/views_sdc.tcl`` in the run after sign-off. Each gives the
delivered pin of each clock and the pin that sign-off took at each corner
(from its ``effective.sdc`` of that mode and corner), with each one's
offset in ps from the mean arrival of the clock's registers at that
corner on the flow's extraction, and how far apart the two lie. Sign-off
takes its pin with one corner loaded and its own extraction.

* East: the delivered pins lie within 2.8 ps of the mean, sign-off's
  within 38.0 ps; the two differ in all 12 rows, by up to 38.3 ps (shift,
  clk_core, ss).
* North: the delivered pins lie within 4.7 ps of the mean, sign-off's
  within 22.7 ps; the two are the same pin for clk_fe in func at ss and
  tt and differ in the other 10 rows, by up to 22.5 ps (shift, clk_core,
  tt).

East floorplan:

=====  ========  ======  ============================================================  ====  ===========================================================  =====  =====
Mode   Clock     Corner  Delivered pin                                                 ps    Sign-off's pin                                               ps     Apart
=====  ========  ======  ============================================================  ====  ===========================================================  =====  =====
func   clk_core  ss      ``u_recon.g_turn[0].u_corner_turn.bits[14][28]$_DFF_P_/CLK``  +2.8  ``u_res_store.det_raw_data[5]$_DFF_P_/CLK``                  -4.5   7.3
func   clk_core  tt      ``u_recon.g_turn[0].u_corner_turn.bits[14][28]$_DFF_P_/CLK``  +1.9  ``u_eq_demap.g_equalize[0].u_product.p_re[17]$_DFF_P_/CLK``  +21.8  19.9
func   clk_core  ff      ``u_recon.g_turn[0].u_corner_turn.bits[14][28]$_DFF_P_/CLK``  -0.8  ``u_eq_demap.u_scrambler.x1[30]$_DFFE_PP_/CLK``              +15.1  15.9
func   clk_fe    ss      ``u_fe_ingress.fifo_mem[13][10]$_DFFE_PP_/CLK``               -0.2  ``u_fe_ingress.fifo_mem[0][17]$_DFFE_PP_/CLK``               +8.6   8.8
func   clk_fe    tt      ``u_fe_ingress.fifo_mem[13][10]$_DFFE_PP_/CLK``               +0.3  ``u_fe_ingress.fifo_mem[0][15]$_DFFE_PP_/CLK``               +5.6   5.3
func   clk_fe    ff      ``u_fe_ingress.fifo_mem[13][10]$_DFFE_PP_/CLK``               +0.1  ``u_fe_ingress.fifo_mem[12][5]$_DFFE_PP_/CLK``               +3.0   2.9
func   clk_mac   ss      ``u_rpt_egress.u_mac_skid.out_data[26]$_DFFE_PP_/CLK``        -0.6  ``u_rpt_egress.u_mac_skid.out_data[12]$_DFFE_PP_/CLK``       -1.0   0.4
func   clk_mac   tt      ``u_rpt_egress.u_mac_skid.out_data[26]$_DFFE_PP_/CLK``        -0.8  ``u_rpt_egress.u_mac_skid.out_data[12]$_DFFE_PP_/CLK``       -0.7   0.1
func   clk_mac   ff      ``u_rpt_egress.u_mac_skid.out_data[26]$_DFFE_PP_/CLK``        -0.8  ``u_rpt_egress.u_mac_skid.out_data[12]$_DFFE_PP_/CLK``       -0.5   0.3
shift  clk_core  ss      ``u_eq_demap.beat[3][0]$_DFFE_PP_/CLK``                       -0.3  ``u_res_rmw.estimate1[0][30]$_DFF_P_/CLK``                   +38.0  38.3
shift  clk_core  tt      ``u_eq_demap.beat[3][0]$_DFFE_PP_/CLK``                       -0.7  ``u_recon.g_turn[2].u_corner_turn.bits[5][23]$_DFF_P_/CLK``  -6.7   6.0
shift  clk_core  ff      ``u_eq_demap.beat[3][0]$_DFFE_PP_/CLK``                       +1.5  ``u_fe_ingress.wr_bin[0]$_DFFE_PP_/CLK``                     -4.8   6.3
=====  ========  ======  ============================================================  ====  ===========================================================  =====  =====

North floorplan:

=====  ========  ======  ============================================================  ====  ==========================================================  =====  =====
Mode   Clock     Corner  Delivered pin                                                 ps    Sign-off's pin                                              ps     Apart
=====  ========  ======  ============================================================  ====  ==========================================================  =====  =====
func   clk_core  ss      ``u_eq_demap.g_equalize[0].u_product.im_im[14]$_DFF_P_/CLK``  -0.1  ``u_fec_link.p_rd_data0[12]$_DFF_P_/CLK``                   -10.9  10.8
func   clk_core  tt      ``u_eq_demap.g_equalize[0].u_product.im_im[14]$_DFF_P_/CLK``  +2.1  ``u_eq_demap.queue[3][38]$_DFFE_PP_/CLK``                   +1.3   0.8
func   clk_core  ff      ``u_eq_demap.g_equalize[0].u_product.im_im[14]$_DFF_P_/CLK``  -4.6  ``u_fec_link.u_pl_skid.skid_data[31]$_DFFE_PP_/CLK``        -0.2   4.4
func   clk_fe    ss      ``u_fe_ingress.fifo_mem[7][2]$_DFFE_PP_/CLK``                 +0.2  ``u_fe_ingress.fifo_mem[7][2]$_DFFE_PP_/CLK``               +0.2   0.0
func   clk_fe    tt      ``u_fe_ingress.fifo_mem[7][2]$_DFFE_PP_/CLK``                 +2.5  ``u_fe_ingress.fifo_mem[7][2]$_DFFE_PP_/CLK``               +2.5   0.0
func   clk_fe    ff      ``u_fe_ingress.fifo_mem[7][2]$_DFFE_PP_/CLK``                 +1.4  ``u_fe_ingress.u_rd_gray_sync.meta[0]$_DFF_PP0_/CLK``       +0.4   1.0
func   clk_mac   ss      ``u_rpt_egress.rd_gray[4]$_DFFE_PP0P_/CLK``                   +1.2  ``u_rpt_egress.delivered_gray[0]$_DFFE_PP_/CLK``            +2.9   1.7
func   clk_mac   tt      ``u_rpt_egress.rd_gray[4]$_DFFE_PP0P_/CLK``                   +1.2  ``u_rpt_egress.commit_gray_mac[1]$_DFF_PP0_/CLK``           +2.1   0.9
func   clk_mac   ff      ``u_rpt_egress.rd_gray[4]$_DFFE_PP0P_/CLK``                   +0.9  ``u_rpt_egress.commit_gray_mac[0]$_DFF_PP0_/CLK``           +1.5   0.6
shift  clk_core  ss      ``u_recon.u_bit_supply.slot_state[4][1]$_DFF_PP0_/CLK``       -1.6  ``u_rpt_egress.fifo_mem[1][2]$_DFFE_PP_/CLK``               +5.6   7.2
shift  clk_core  tt      ``u_recon.u_bit_supply.slot_state[4][1]$_DFF_PP0_/CLK``       +0.2  ``u_recon.g_turn[0].u_corner_turn.bits[4][3]$_DFF_P_/CLK``  +22.7  22.5
shift  clk_core  ff      ``u_recon.u_bit_supply.slot_state[4][1]$_DFF_PP0_/CLK``       -4.7  ``u_det_corr.g_lane[1].u_lane.acc_im[1]$_DFF_P_/CLK``       +17.6  22.3
=====  ========  ======  ============================================================  ====  ==========================================================  =====  =====

6 Not run
=========

No metal-only rehearsal ran on this release's bases. Releases 1.0 to
1.2, 2.1, 2.2.1 and 2.3 were not rebuilt. ``make turnaround-compare``
was not run (it serves only at 2be93ca).
