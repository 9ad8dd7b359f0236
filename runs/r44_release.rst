.. ------------------------------------------------------------------
.. r44_release.rst
.. Clean-checkout sign-off of release 1.4.1, metal revision 1
.. ------------------------------------------------------------------

====================================================
r44: clean-checkout sign-off, release 1.4.1
====================================================

1 Run
=====

A clean clone of commit 4fd7cc0 was built with ``make signoff`` into an
empty build folder, from 14:14:32 to 15:24:51 UTC on 2026-12-23, 70
minutes 19 seconds, exit status 0. In that order it:

- built release 1.3 from the frozen RTL and flow, synthesis to the merged
  GDS;
- checked the base against ``runs/r39_base_digests.txt`` (``make
  base-check``);
- ran ``signoff run signoff/pampero_sic.toml --record`` and the own
  checks on the base;
- applied the change file ``eco/fec_timeout.tcl`` in the metal-only
  stage, checked the revision against ``runs/r43_revision1_digests.txt``
  (``make revision-check``) and took the XOR of the layers below mcon
  against the base GDS;
- applied ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, synthesized
  the patched RTL with the block's script, and ran ``signoff run
  signoff/pampero_sic_eco.toml --record`` with its own ``--out`` and an
  empty ``signoff/pending``;
- ran the own checks on the revision (``make eco-own-checks``).

The bad inputs of development run r43 ran alongside part of it, so its time
is longer than that of r42. The rows of both configurations in
``runs/signoff.csv`` are those that this run recorded, equal to the
committed ones. After it, at the same commit and on the same build, the
bad inputs (section 7), the hand-off views of the revision (section 8)
and the pictures were made. SRAM figures rest on typical-only views and
are estimates.

2 Base layer
============

The rebuilt base matched every digest of release 1.3::

  PASS def      final.def
  (28 further items, each PASS)
  CHECK PASS 29 digests match runs/r39_base_digests.txt

Its sign-off, as printed (groups shortened)::

  PASS  rtl          7 of 7 items passed, 934 s
  PASS  drc          3 of 3 items passed, 1600 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures and own checks are those of runs r39 and r42: setup func ss
+0.554 ns, hold ff +0.098 ns, 112.910 mW, clk_core insertion 3.321 ns at
ss, 8 chains of 1,322 and 1,323 cells, 199 hold buffers (0.13%), 910
spare cells with 0 problems, clock network power 16.668 mW.

3 Revision
==========

The stage made the change of r42 with the spare flop under its own
name (``build/eco_metal/log``, shortened)::

  eco_metal: spare_g058_flop0 (sky130_fd_sc_hd__sdfrtp_1) at 420900 348160 used as spare_g058_flop0
  eco_metal: spare_g058_flop0 holds the RTL register u_reg_port.sticky[3]
  eco_metal: 21 nets routed again: _002834_ _007634_ _007635_ _007770_ _018010_ ...

The rebuilt revision matched the digests of r43, so its final DEF is
byte-identical to that of r43 and every GDS layer, metal and vias
included, has the same geometry::

  PASS def      eco_metal.def
  PASS 68/44    via
  PASS 69/20    met2
  (50 further items, each PASS)
  CHECK PASS 53 digests match runs/r43_revision1_digests.txt

The XOR below mcon against the base GDS::

  PASS 66/20 poly                  0 differences        0.0000 um2
  PASS 67/20 li1                   0 differences        0.0000 um2
  (26 further layers, each with 0 differences)
  CHECK PASS no difference on 28 base layers

4 Sign-off of the revision
==========================

As printed (shortened)::

  PASS  bench        16 of 16 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 258 s
  PASS  mutants      2 of 2 items passed, 316 s
  PASS  frozen       5 of 5 items passed, 360 s
  PASS  coverage     3 of 3 items passed, 362 s
  PASS  gatesim      22 of 22 items passed, 575 s
  PASS  lvs          11 of 11 items passed, 984 s
  PASS  rtl          7 of 7 items passed, 1096 s
  PASS  drc          3 of 3 items passed, 1534 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS pampero_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The pending list was empty. The goals read ``cells_added 0 (at most
0)`` and ``cells_removed 0 (at most 0)``, and [frozen] ``0 changes`` on
base_layers, ports, pins, pin_order and outline.

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Setup, func              ss +0.554 ns, tt +1.623, ff +2.084
Setup, shift             ss +5.236 ns, tt +9.388, ff +10.906
Hold, func and shift     ff +0.098 ns, ss +0.417, tt +0.186
Equivalence              10,579 of 10,579 registers' next states against
                         the patched synthesis netlist
RTL against netlist      9,443 of 10,585 next states proved; 0
                         differences in 64 random runs of 20,000 cycles
Frozen                   0 changes: base layers, ports, pins, pin order,
                         outline
Cells added / removed    0 / 0
Coverage                 97.744% lines (1,560 of 1,596), 95.754%
                         branches (654 of 683), on the patched copies
Mutants                  90% all, 85% control, on the patched copies
Power at tt              112.918 mW (estimate)
Static IR drop           VDD 0.275% (4.94 mV), VSS 0.253% (4.55 mV)
DRC, LVS, antenna        clean
Cell area                684,971 um2
=======================  ===================================================

The RTL check's ``points.txt`` lists 1,142 next states that rest on the
random runs, the same list as in r43 and 1,140 in r42. The change
between r42 and r44 is 13 points added and 11 gone, which
``runs/r43_revision1_name.rst`` names. None is in the register port, and
``u_reg_port.sticky[3]`` and ``u_reg_port.reg_rdata[3:4]`` are proved.

Gate simulation ran the patched bench on the netlist that sign-off
exports from the revision's database
(``build/signoff/eco/layout/final.v``, which holds
``spare_g058_flop0``). Each run passed from seeds 1 to 3 and from all
ones. ``fec_timeout`` checks FEC_TIMEOUT set by a time-out, W1C one edge
before, at and one edge after the time-out edge, and the reset of the
bit. ``regport`` and ``workload`` check CONFIG.REVISION. From
``gatesim/final/run.test=fec_timeout.seed1.log``::

  last LLR beat at edge 3989 (53185.759 ns), time-out due at edge 11991
  last LLR beat at edge 15932 (212433.721 ns), time-out due at edge 23934
  last LLR beat at edge 27833 (371121.655 ns), time-out due at edge 35835
  last LLR beat at edge 39763 (530196.275 ns), time-out due at edge 47765
  last LLR beat at edge 51679 (689084.219 ns), time-out due at edge 59681
  BENCH PASS

and from the report::

  gatesim final/test=fec_timeout pass passes from seed1, seed2, seed3, ones
  gatesim final/test=regport pass passes from seed1, seed2, seed3, ones
  gatesim final/test=workload pass passes from seed1, seed2, seed3, ones

5 Own checks of the revision
============================

``make eco-own-checks``, as printed (shortened)::

  chain 1   1323 cells  0 lockup latches  non-inverting
  10579 scan cells, 0 on no chain, 139 spare flops, 0 of them on a chain
  chain 1: 1323 cells, 96 of 96 pattern bits out after the chain length
  (7 further chains of 1,322 or 1,323 cells, each 96 of 96)
  ss  clk_core insertion    3.321 ns  limit 3.8
  ss  clk_core skew         0.483 ns  limit 0.7  over 9843 registers
  ss  clk_core group S1     0.246 ns  written +0.25, tolerance 0.25
  ff  clk_core insertion    1.199 ns  limit 3.8
  ff  clk_core skew         0.162 ns  limit 0.7  over 9843 registers
  ff  clk_core group S1     0.091 ns  written +0.25, tolerance 0.25
  (shift: ss 3.321 / 0.483 / 0.240 ns, ff 1.199 / 0.162 / 0.087 ns)
  0 limits missed
  hold buffers    199 cells, 893.4 um2
  share           0.13%  limit 8%
  spare cells: 910 listed in 70 groups, 910 in the layout, 7 used up to revision 1, 1942 inputs, 0 problems
  own checks passed

clk_fe and clk_mac read 1.767 / 0.644 ns and 1.480 / 0.540 ns of
insertion at ss / ff. The four-state run found no control output unknown
after reset, on the patched RTL and on the revision's netlist. The spare
check now finds all 910 spare names in the layout, since the used flop
keeps its name.

``make revision-paths`` gave the figures of r42: worst setup at ss
+5.843 ns (eco1_read_3), worst hold at ff +0.361 ns (eco1_fec_timeout at
count_win_ok[0]/SCD), the other new nets +6.039 to +10.366 ns and +0.377
to +1.117 ns, the same in both modes but for the shift setup of
eco1_fec_timeout (+47.033 ns). The hold paths into the new flop now end
at ``spare_g058_flop0/D``.

Clock network power at tt on the workload: base layer 16.668 mW, metal
revision 1 16.673 mW, the +0.005 mW on clk_leaf_57, which drives the new
flop.

6 Scan chain
============

Chain 1 grows from 1,322 to 1,323 cells. The new cell is
``spare_g058_flop0``, holding ``u_reg_port.sticky[3]``, cell 980 counted
from scan_in[1], between ``u_reg_port.sticky[2]`` (979) and
``u_reg_port.count_win_ok[0]`` (981). The other seven chains are
unchanged.

7 Bad inputs
============

Made at commit 4fd7cc0 on this run's build, each failing once.

``make eco-fails``::

  moved_cell_gds: sky130_fd_sc_hd__sdfrtp_1 at (1265.460, 1224.000) moved by 0.46 um
  FAIL 66/20 poly                 24 differences        9.9772 um2
  CHECK FAIL 14 of 28 base layers differ
  ERROR: cannot read build/eco_fails/missing.gds: ...
  fail base_layers: 5 changes: FILLER_0_0 (sky130_fd_sc_hd__decap_12 gone from 4.6 5.44 R0), ...
  renamed_register: \u_reg_port.sticky[2]$_DFF_PP0_ renamed u_reg_port_sticky_2
  FAIL u_reg_port.sticky[2]: instance u_reg_port.sticky[2]$_DFF_PP0_ is not in the netlist
  wrong_connection: spare_g058_mux2/S on _007631_ (CTRL) in build/eco_fails/wrong_connection.tcl
  fail registers: 1 of 10579 registers' next states differ from the synthesised netlist: u_reg_port.reg_rdata[3]

``make base-check-fails``::

  shifted_base: sky130_fd_sc_hd__sdfrtp_1 at (83.720, 348.160) moved by 0.46 um
  FAIL def      shifted_base.def differs
  FAIL 66/20    poly         differs
  CHECK FAIL 15 of 29 digests differ
  ERROR: cannot read build/base_digest/missing.def

``make revision-check-fails``, the revision with one wire changed::

  moved_wire: met2 of eco1_read_3 at x 415.150, y 315.010 to 335.750 moved by 0.46 um
  FAIL def      moved_wire.def differs
  FAIL 69/20    met2         differs
  CHECK FAIL 2 of 53 digests differ

``make eco-bench-fails`` (the patched bench on the RTL of release 1.3,
then on the copy in which the clear wins)::

  BENCH FAIL: STATUS.FEC_TIMEOUT after a time-out (0x0008) reads 0x00000000, expected
    0x00000008 under mask 0x0000000f (at 160272.9 ns, clk_core cycle 12020)
  BENCH FAIL: CONFIG.REVISION reads 0, expected 1 (at 1931.4 ns, clk_core cycle 145)
  BENCH FAIL: STATUS.FEC_TIMEOUT after W1C at the time-out edge (0x0008) reads 0x00000000,
    expected 0x00000008 under mask 0x0000000f (at 796077.9 ns, clk_core cycle 59703)

``make revision-paths-fails``, with a tie net of a spare group::

  func   spare_g000_lo0            setup ss     none  hold ff     none
  CHECK FAIL 2 net and check pairs with no timed path

8 Hand-off views
================

``make views-handoff HANDOFF_STAGE=eco_metal`` wrote the views from the
revision's database and passed the hand-off check (``all hand-off checks
passed``). They are the GDS, LEF, Liberty at ss, tt and ff (each written
in a session with one corner loaded), SPEF at ss, tt and ff, the netlist,
SDC of both modes, the spare list (its rows identical to
``doc/spare_cells.csv``), the register map and the scan chain order::

  renamed  u_reg_port.sticky[3]  spare_g058_flop0
  registers: 10603, renamed 1, removed 24, by name 10578
  CHECK PASS every register of the RTL has its instance or is removed

  u_reg_port.sticky[2]$_DFF_PP0_
  spare_g058_flop0  (u_reg_port.sticky[3])

``make picture-routed PICTURE_RUN=r44`` drew ``doc/images/revision1.png``
(``picture: 16 nets, 7 spares, 4 sticky flops, 1,891 cells dimmed``),
the committed one. ``doc/images/routed.png`` and ``doc/images/spares.png``
came out byte-identical to the committed ones.

9 Open
======

- The global route of the base overflows by 14 tracks in 14 gcells at
  the corners of B0, as in r39. The base is unchanged.
- 9 of 10,578 base registers lie more than 150 um from a spare group. No
  cell may move in a metal-only release.
- The RTL check leaves 1,142 next states to its random runs, two more
  than in r42 (section 4).
