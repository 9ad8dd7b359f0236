.. ------------------------------------------------------------------
.. r43_revision1_name.rst
.. Metal revision 1 with the spare flop's own name
.. ------------------------------------------------------------------

====================================================
r43: metal revision 1, spare flop under its own name
====================================================

1 Run
=====

Run r42 left metal revision 1 at SIGNOFF OPEN on the two cell-count
goals, because the spare flop of group 058 took the name of its RTL
register and sign-off counts cells by instance name. This development run
keeps the spare's name. It ran on a copy of the build of r42, from a
working copy whose content is that of commit 5543590, and remade only the
metal-only stage and what follows it. The sign-off ran without
``--record``, with its own ``--out``. SRAM figures rest on typical-only
views and are estimates.

2 Change
========

The change file keeps every edit of r42. Only the flop's line changed::

  eco_use spare_g058_flop0
  eco_register spare_g058_flop0 {u_reg_port.sticky[3]}

The stage logged::

  eco_metal: spare_g058_flop0 (sky130_fd_sc_hd__sdfrtp_1) at 420900 348160 used as spare_g058_flop0
  eco_metal: spare_g058_flop0 holds the RTL register u_reg_port.sticky[3]
  eco_metal: 21 nets routed again: _002834_ _007634_ _007635_ _007770_ _018010_ ...

The revision's DEF differs from that of r42 only in the flop's name, in
its component line (which moves to its place in name order) and in the
four nets on its pins (clk_leaf_57_out, eco1_fec_timeout, eco1_next and
net4981). Every wire and
via is the same, and the 52 GDS layer digests of the two equal each
other. The XOR below mcon against the base found 0 differences on 28
layers.

3 Sign-off
==========

``signoff run signoff/pampero_sic_eco.toml`` with an empty
``signoff/pending``, as printed (shortened)::

  PASS  equiv        6 of 6 items passed, 198 s
  PASS  frozen       5 of 5 items passed, 292 s
  PASS  gatesim      22 of 22 items passed, 491 s
  PASS  rtl          7 of 7 items passed, 965 s
  PASS  drc          3 of 3 items passed, 1348 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pampero_sic_eco: 31 passed; not applicable: rebuilt, levels, faults

The goals read cells_added 0 and cells_removed 0, and [frozen] 0 changes
on base layers, ports, pins, pin order and outline. Every timing, power
and IR figure equals that of r42 (setup func ss +0.554 ns, hold ff
+0.098 ns, 112.918 mW, IR 0.275%).

The RTL check proved 9,443 of 10,585 next states, against 9,445 in r42,
and found 0 differences in 64 random runs of 20,000 cycles. Its
``points.txt`` lists 1,142 next states that rest on the random runs,
against 1,140. The two lists are not the r42 list plus two. 13 points
are new and 11 have left, so the two fewer proofs are a net count. The
proof works under a conflict limit, and the new netlist names change the
order in which it meets the points. No point lies in the register port.
``u_reg_port.sticky[3]`` and ``u_reg_port.reg_rdata[3:4]`` are proved.

======================================  ======================================
New in ``points.txt``                   Gone from ``points.txt``
======================================  ======================================
u_det_corr.prod_sin_im[8]               u_det_corr.low_im[7]
u_eq_demap.threshold[1][1]              u_det_corr.low_re[13]
u_eq_demap.threshold[1][9]              u_eq_demap.g_equalize[0].h_re_square[7]
u_eq_demap.threshold[1][30]             u_eq_demap.g_equalize[1].h_im_square[7]
u_recon.u_modulator.queue[2][12]        u_eq_demap.threshold[1][11]
u_recon.u_modulator.queue[2][32]        u_recon.u_modulator.queue[1][44]
u_recon.u_modulator.queue[3][28]        u_recon.u_modulator.queue[2][44]
u_recon.u_modulator.queue[3][32]        u_recon.u_modulator.stage1_im1[19]
u_recon.u_modulator.queue[3][44]        u_recon.u_modulator.stage1_re1[3]
u_recon.u_modulator.queue[3][48]        u_recon.u_turbo_prepass.previous2[24]
u_recon.u_modulator.stage1_im0[5]       u_recon.u_turbo_prepass.previous2[29]
u_recon.u_modulator.stage1_im0[19]
u_recon.u_modulator.stage1_im1[6]
======================================  ======================================

Gate simulation ran the patched bench on the revision's netlist, which
sign-off exports from the revision's database and which holds
``spare_g058_flop0``. Every run passed from three random starts and from
all ones, ``fec_timeout`` and ``regport`` included::

  gatesim final/test=fec_timeout pass passes from seed1, seed2, seed3, ones
  gatesim final/test=regport pass passes from seed1, seed2, seed3, ones
  gatesim final/test=workload pass passes from seed1, seed2, seed3, ones

4 Own checks and hand-off
=========================

``make eco-own-checks`` passed. The scan tracer takes the spares of the
change file into the design, so the used flop is no spare on a chain::

  chain 1   1323 cells  0 lockup latches  non-inverting
  10579 scan cells, 0 on no chain, 139 spare flops, 0 of them on a chain

``make views-handoff HANDOFF_STAGE=eco_metal`` passed every hand-off
check. The register map and the chain order read::

  renamed  u_reg_port.sticky[3]  spare_g058_flop0
  registers: 10603, renamed 1, removed 24, by name 10578
  CHECK PASS every register of the RTL has its instance or is removed

  u_reg_port.sticky[2]$_DFF_PP0_
  spare_g058_flop0  (u_reg_port.sticky[3])

``make revision-digests`` wrote ``runs/r43_revision1_digests.txt`` from
this build: the DEF and 52 GDS layers, 53 digests. ``make
revision-check`` then passed, and failed on the copy with one met2 wire
of eco1_read_3 moved by a track (2 of 53 differ: the DEF and met2).
