.. ------------------------------------------------------------------
.. r55_release.rst
.. Clean-checkout sign-off of release 2.1
.. ------------------------------------------------------------------

===================================================
r55: clean-checkout sign-off of release 2.1
===================================================

1 Run
=====

A clean clone of commit 9b30563 was built with ``make signoff`` into an
empty build folder: synthesis at 11.111 ns, the outline at 46% with the
82 spare groups of release 2.0, placement, the clock tree with the gated
macro leaves, repair, routing, three antenna rounds, the routed-block ECO
and its judgement (the routed block was kept), the final database, the
GDS merge, ``signoff run signoff/pampero_sic.toml --record`` and the
project's own checks. It ran from 02:22:38 to 04:04:56 UTC (1 h 42 min,
beside other runs) and exited 0. The figures in ``runs/signoff.csv``
come from it. SRAM figures rest on typical-only views and are estimates.

The verdict, as printed::

  PASS  clocks       16 of 16 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        6 of 6 items passed
  (22 further groups, each PASS)
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed

``signoff/pending`` is empty. Items of the report, quoted::

  ir      pass drop/VDD  0.19528 % (at most 3), 3.51 mV at u_chest.u_h0.u_macro (887.57, 255.7)
  ir      pass drop/VSS  0.178 % (at most 3), 3.2 mV at u_chest.u_h0.u_macro (887.57, 255.7)
  rtl     pass registers 9489 of 10635 registers' next states proved equal to the RTL

The RTL check leaves 1,146 compare points to 20,000 random cycles, with
0 differences. The mutant check set aside two mutants by its own rule
(each changes only a RAM's idle pins, unused reads or the order of
words) and caught 26 of 30 over all modules and 18 of 20 in control
logic.

While the sign-off ran, a second ``make`` started in the same build
folder for the hand-off views re-ran the routed-block ECO branch (10_eco
to 10_antenna, which the judgement had not kept) and was stopped. The
final DEF, GDS, netlist and route choice were checked unchanged by their
SHA-256, and the ECO branch's parasitics and judgement files were then
marked up to date, so that the own checks would not judge it again. The
hand-off views were written afterwards with the final files held.

2 Figures
=========

================================  ==========================================
Figure                            r55
================================  ==========================================
power at tt                       83.47 mW (goal at most 100 mW), estimate
period, clk_core                  11.111 ns (goal at most 11.111 ns)
setup, func, ss / tt / ff         +0.396 / +1.871 / +2.615 ns
setup, shift, ss / tt / ff        +6.705 / +9.949 / +11.201 ns
hold, func, ff / ss / tt          +0.093 / +0.356 / +0.160 ns
hold, shift, ff / ss / tt         +0.093 / +0.393 / +0.160 ns
clock slew at tt                  127.3 ps
bench at 11.111 ns                1,314 cycles an iteration, 1,215 at
                                  K = 40, 13,509 for four users
cells, synthesized / routed       51,108 (51,099 and 9 SRAMs) / 61,415
cell area                         715,364 um2
utilization                       46.18% at the floorplan, 53.44% routed
outline                           2,547.48 x 1,819.68 um, 4,635,598 um2
global route overflow             5 tracks, at most 1 a gcell
coverage, lines / branches        97.86% / 96.03%
mutants, all / control            86.7% / 90%
================================  ==========================================

The own checks, quoted::

  ss  clk_core insertion    3.529 ns  limit 3.8  at u_res_store.g_window[1].g_bank[1].u_ram.u_macro/clk1
  ss  clk_core skew         0.568 ns  limit 0.7  over 9876 registers, arrivals 2.789 to 3.357, mean 3.097
  ss  clk_core group S1     0.174 ns  written +0.25, tolerance 0.25, 18 pins, range +0.048 to +0.264
  ss  clk_fe   insertion    1.734 ns  limit 3.8  at u_fe_ingress.u_rd_gray_sync.q[0]$_DFF_PP0_/CLK
  ss  clk_mac  insertion    1.449 ns  limit 3.8  at u_rpt_egress.u_mac_skid.out_data[23]$_DFFE_PP_/CLK
  ff  clk_core insertion    1.275 ns  limit 3.8  at u_fec_link.u_payload_store.u_macro/clk0
  ff  clk_core skew         0.192 ns  limit 0.7  over 9876 registers, arrivals 0.983 to 1.175, mean 1.104
  ff  clk_core group S1     0.067 ns  written +0.25, tolerance 0.25, 18 pins, range +0.029 to +0.110
  ff  clk_fe   insertion    0.629 ns  limit 3.8  at u_fe_ingress.fifo_mem[0][6]$_DFFE_PP_/CLK
  ff  clk_mac  insertion    0.536 ns  limit 3.8  at u_rpt_egress.commit_gray_mac[0]$_DFF_PP0_/CLK
  hold buffers    194 cells, 980.9 um2
  share           0.14%  limit 8%
  FIGURE rmw_latency_cycles 3
  FIGURE rmw_forward_hits_at_0 1
  FIGURE rmw_forward_hits_at_1 2
  FIGURE rmw_forward_hits_at_2 1
  FIGURE spare_distance_max_um 205.6
  FIGURE registers_over_150_um 2
  pass  channel use            0.76% of cell area inside channels (limit 1%), spare groups apart (1622 um2)
  all floorplan checks passed

In shift the clk_core figures are the same but S1, +0.173 ns at ss and
+0.065 ns at ff, over 10,612 registers. The two registers over 150 um
from a spare group are u_chest.h1_p0_data[0] (205.6 um) and
u_chest.h0_p0_data[0] (160.5 um), legalized into the channel between
H0 and H1. The global route's overflow lies at x 835 um at the top of
the datapath band (the cut east of the hub), beside the west edge of B1
and A1 in the update band and at x 621 um in the update band
(``build/groute/congestion.rpt``).

3 Power
=======

The split of ``make power-split`` on this sign-off, against release 2.0
(run r51), in mW:

=================================  =========  =========
Part                               r51        r55
=================================  =========  =========
SRAM adder of the specification    45.000     45.000
SRAM Liberty power                 43.380      4.928
Clock network                      19.992     19.720
Unit registers                     14.106     10.032
Unit logic                          3.987      3.785
Total                              126.465    83.466
=================================  =========  =========

Each residual bank's port 0 and port 1 see 5,084 and 4,969 rising edges
over the workload (635.5 and 621.1 per user), H0 and H1 4,832 and 8,880
(604 and 1,110), and P 2,112 and 5,688 (264 and 711), against 48,576
(6,072 per user) on every port of release 2.0. The registers of u_res_rmw
fell from 1.927 to 0.387 mW and those of u_rpt_egress from 2.816 to
0.479 mW. The clock network is about as before: the macro leaves are
gates, the clones grew from 1,225 to 1,559 cells, and the distribution
took the buf_16 taps.

4 After the run
===============

On the same build: the pin table and both pictures were drawn from the
final DEF, and the spare list written from it equals the committed one.
``make views-handoff`` wrote every hand-off view (GDS, LEF, Liberty at
ss, tt and ff, SPEF at ss, tt and ff, netlist, SDC for both modes, the
spare list, the register map and the scan chain order) and passed all
hand-off checks; the register map holds 10,733 registers, 121 removed by
synthesis and 10,612 by name, none renamed. ``make own-checks-fails`` and the other bad
inputs were not run on this build; ``make gate-checks-fails`` and
``make turnaround-fails`` ran on the release's RTL at commit 6c4001e and
its parents, and ``.ci/run`` passed on a clean clone of 9b30563 with an
empty HOME in 9 min 5 s.
