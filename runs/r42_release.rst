.. ------------------------------------------------------------------
.. r42_release.rst
.. Clean-checkout sign-off of release 1.4, metal revision 1
.. ------------------------------------------------------------------

====================================================
r42: clean-checkout sign-off, release 1.4
====================================================

1 Run
=====

A clean clone of commit eacc1c4 was built with ``make signoff`` into an
empty build folder, from 11:52:58 to 12:51:21 UTC on 2026-12-23, 58
minutes 23 seconds, exit status 0. In that order it:

- built release 1.3 from the frozen RTL and flow, synthesis to the merged
  GDS;
- checked the base against ``runs/r39_base_digests.txt`` (``make
  base-check``);
- ran ``signoff run signoff/pampero_sic.toml --record`` and the own
  checks on the base;
- applied the change file ``eco/fec_timeout.tcl`` in the metal-only
  stage and took the XOR of the layers below mcon against the base GDS;
- applied ``eco/rtl.patch`` and ``eco/tb.patch`` to copies, synthesized
  the patched RTL with the block's script, and ran ``signoff run
  signoff/pampero_sic_eco.toml --record`` with its own ``--out``;
- ran the own checks on the revision (``make eco-own-checks``).

The rows of both configurations in ``runs/signoff.csv`` come from this
run. After it, at the same commit and on the same build, the bad inputs
(section 8), the hand-off views of the revision (section 9) and the
pictures were made. SRAM figures rest on typical-only views and are
estimates.

2 Base layer
============

The rebuilt base matched every digest of release 1.3, so its final DEF is
byte-identical to that of run r39 and its layers below mcon have the same
geometry::

  PASS def      final.def
  PASS 67/20    li1
  (27 further items, each PASS)
  CHECK PASS 29 digests match runs/r39_base_digests.txt

Its sign-off, as printed (groups shortened)::

  PASS  slack        42 of 42 items passed, 117 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  lvs          11 of 11 items passed, 714 s
  PASS  rtl          7 of 7 items passed, 865 s
  PASS  drc          3 of 3 items passed, 1221 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures and own checks are those of run r39, figure for figure:
setup func ss +0.554 ns, hold ff +0.098 ns, 112.918 mW, clk_core
insertion 3.321 ns at ss, 8 chains of 1,322 and 1,323 cells, 199 hold
buffers (0.13%), 910 spare cells with 0 problems.

3 Change
========

The stage took seven spares of group 058 into the design, made 7 nets
and moved 3 pins of design cells (``build/eco_metal/log``, shortened)::

  eco_metal: u_reg_port.sticky\[3\]$_DFF_PP0_/D from spare_g058_lo1 to eco1_next
  eco_metal: spare_g058_mux2/S from spare_g058_lo0 to _007635_
  eco_metal: _047985_/B1 from net6742 to eco1_read_3
  eco_metal: _058001_/A2 from _018010_ to eco1_read_4
  eco_metal: 21 nets routed again: _002834_ _007634_ _007635_ _007770_ _018010_
    {u_reg_port.sticky\[2\]} u_sic_ctrl.cnt_timeout spare_g058_lo0 spare_g058_lo1
    net600 net4981 net6045 net6742 clk_leaf_57_out eco1_fec_timeout eco1_clear_n
    eco1_next_n eco1_next eco1_read_3 eco1_read_4_n eco1_read_4
  check: 0 routing markers

=====================  =========  ======================================  ========
Spare                  Cell       Use                                     Distance
=====================  =========  ======================================  ========
``spare_g058_flop0``   sdfrtp_1   ``u_reg_port.sticky[3]``, FEC_TIMEOUT   58.8 um
``spare_g058_nand2``   nand2_2    clear of bit 3, inverted                65.1 um
``spare_g058_aoi``     a21oi_2    next state, inverted                    23.5 um
``spare_g058_inv0``    inv_2      next state                              17.5 um
``spare_g058_mux2``    mux2_2     read data bit 3                         51.7 um
``spare_g058_inv1``    inv_2      bit 4 of the other registers, inverted  53.6 um
``spare_g058_oai``     o21ai_2    read data bit 4, REVISION               67.9 um
=====================  =========  ======================================  ========

Distances are from plan section 15.2, between cell origins. The global
router found one antenna violation on the rerouted nets and mended it
with one jumper, a change of layer; the antenna check of the stage then
found 0 net and 0 pin violations. No cell was added, removed or moved.
The stage's own timing at the end, before sign-off: func ss setup
+0.313 ns (its estimate), ff hold +0.103 ns; shift +5.031 / +0.103 ns.

The XOR of the revision's GDS against the base GDS
(``build/eco_metal/xor.rpt``)::

  PASS 65/20 diff                  0 differences        0.0000 um2
  PASS 66/20 poly                  0 differences        0.0000 um2
  PASS 66/44 licon1                0 differences        0.0000 um2
  PASS 67/20 li1                   0 differences        0.0000 um2
  (24 further layers, each with 0 differences)
  28 layers compared in 30.0 s by 4 workers
  CHECK PASS no difference on 28 base layers

4 Sign-off of the revision
==========================

``signoff/pampero_sic_eco.toml`` includes the block's configuration,
takes the patched RTL, bench and synthesis netlist, freezes base layers,
ports, pins, pin order and outline against the base DEF, and adds the
goals cells_added and cells_removed at most 0. As printed (shortened)::

  PASS  bench        16 of 16 items passed, 41 s
  PASS  slack        42 of 42 items passed
  PASS  equiv        6 of 6 items passed
  PASS  mutants      2 of 2 items passed
  PASS  frozen       5 of 5 items passed, 254 s
  PASS  coverage     3 of 3 items passed, 296 s
  PASS  lvs          11 of 11 items passed, 781 s
  PASS  rtl          7 of 7 items passed, 922 s
  PASS  drc          3 of 3 items passed, 1318 s
  OPEN  goals        4 of 6 items passed, 0 s
        fail cells_added: 1 (at most 0) [open: tool: the count goes by instance name, ...]
        fail cells_removed: 1 (at most 0) [open: tool: the count goes by instance name, ...]
  SIGNOFF OPEN pampero_sic_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN, not SIGNOFF PASS. Every check of the block
passed, [frozen] included with 0 changes to base layers, ports, pins, pin
order and outline. The two cell-count goals fail on the renamed spare
flop (run r41, section 4) and stand on pending rows whose reason starts
with 'tool:'. They were run again with this version of the sign-off
command (1.6d), which still counts by instance name. The own check
``make eco-cells`` stands in (section 6).

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Setup, func              ss +0.554 ns, tt +1.623, ff +2.084
Setup, shift             ss +5.236 ns, tt +9.388, ff +10.906
Hold, func and shift     ff +0.098 ns, ss +0.417, tt +0.186
Equivalence              10,579 of 10,579 registers' next states, clocks
                         and resets, 119 of 119 outputs, 529 of 529 macro
                         inputs against the patched synthesis netlist
RTL against netlist      9,445 of 10,585 next states proved; 0
                         differences in 64 random runs of 20,000 cycles
Frozen                   0 changes: base layers, ports, pins, pin order,
                         outline
Coverage                 97.744% lines (1,560 of 1,596), 95.754%
                         branches (654 of 683), on the patched copies
Mutants                  90% all (27 of 30), 85% control (17 of 20), on
                         the patched copies
Power at tt              112.918 mW (estimate)
Static IR drop           VDD 0.275%, VSS 0.253%
DRC, LVS, antenna        clean
Cell area                684,971 um2
=======================  ===================================================

5 Own checks of the revision
============================

``make eco-own-checks``, as printed (shortened)::

  == scan-sim
  netlist build/pampero_sic/eco_metal.v
  chain 1   1323 cells  0 lockup latches  non-inverting
  10579 scan cells, 0 on no chain, 139 spare flops, 0 of them on a chain
  chain 1: 1323 cells, 96 of 96 pattern bits out after the chain length
  (7 further chains of 1,322 or 1,323 cells, each 96 of 96)
  CHECK PASS
  == xcheck
  (RTL, patched copy, and netlist eco_metal.v: no control output unknown
  in 12,256 samples)
  CHECK PASS
  == clock-report
  mode func, eco_metal.odb, extracted
  ss  clk_core insertion    3.321 ns  limit 3.8
  ss  clk_core skew         0.483 ns  limit 0.7  over 9843 registers
  ss  clk_core group S1     0.246 ns  written +0.25, tolerance 0.25
  ff  clk_core insertion    1.199 ns  limit 3.8
  ff  clk_core skew         0.162 ns  limit 0.7  over 9843 registers
  ff  clk_core group S1     0.091 ns  written +0.25, tolerance 0.25
  0 limits missed
  mode shift, eco_metal.odb, extracted
  ss  clk_core insertion    3.321 ns / skew 0.483 ns over 10579 registers / S1 0.240 ns
  ff  clk_core insertion    1.199 ns / skew 0.162 ns over 10579 registers / S1 0.087 ns
  0 limits missed
  == hold-buffers
  hold buffers    199 cells, 893.4 um2
  share           0.13%  limit 8%
  == spares
  spare cells: 910 listed in 70 groups, 909 in the layout, 7 used up to revision 1, 1942 inputs, 0 problems
  CHECK PASS
  own checks passed

clk_fe and clk_mac read 1.767 / 0.644 ns and 1.480 / 0.540 ns of
insertion at ss / ff, as in r39. The residual
read-modify-write bench gave 3 cycles, as on the base. The spare list
counts 909 spare names in the layout, since the used flop carries its
register's name.

6 Cells, new paths and clock power
==================================

``make eco-cells``::

  FIGURE cells_added_by_place 0
  FIGURE cells_removed_by_place 0
  FIGURE cells_renamed 1
  cells: 225655 in the base, 225655 in the revision, 1 renamed spares, 0 problems
  CHECK PASS

``make revision-paths``, worst setup at ss and hold at ff through each new
net, on the stage's extracted parasitics:

====================  =========================  ==============  ============================
Net                   Setup, ss (func / shift)   Hold, ff        Endpoint of the hold path
====================  =========================  ==============  ============================
eco1_fec_timeout      +10.366 / +47.033 ns       +0.361 ns       count_win_ok[0]/SCD
eco1_clear_n          +7.116 / +7.116 ns         +1.117 ns       sticky[3]/D
eco1_next_n           +7.116 / +7.116 ns         +0.377 ns       sticky[3]/D
eco1_next             +7.116 / +7.116 ns         +0.377 ns       sticky[3]/D
eco1_read_3           +5.843 / +5.843 ns         +0.459 ns       reg_rdata[3]/D
eco1_read_4_n         +6.039 / +6.039 ns         +0.637 ns       reg_rdata[4]/D
eco1_read_4           +6.039 / +6.039 ns         +0.637 ns       reg_rdata[4]/D
====================  =========================  ==============  ============================

Hold is the same in both modes. No new path needed a hold buffer, so no
spare buffer or inverter pair was taken for hold.

Clock network power at tt on the workload (``scripts/clock_power.py``):
base layer 16.668 mW, metal revision 1 16.673 mW. The rise of 0.005 mW
is in the leaf buffers (4.900 to 4.905 mW), on clk_leaf_57, which now
drives the new flop's clock pin; every other part is unchanged.

7 Scan chain
============

Chain 1 grows from 1,322 to 1,323 cells. The new cell
``u_reg_port.sticky[3]`` is cell 980 counted from scan_in[1], between
``u_reg_port.sticky[2]`` (979) and ``u_reg_port.count_win_ok[0]`` (981).
The other seven chains are unchanged (integration notes, section 7).

8 Bad inputs
============

Made at commit eacc1c4 on this run's build, each failing once:

``make eco-fails``::

  moved_cell_gds: sky130_fd_sc_hd__sdfrtp_1 at (1265.460, 1224.000) moved by 0.46 um
  FAIL 66/20 poly                 24 differences        9.9772 um2
  CHECK FAIL 14 of 28 base layers differ
  ERROR: cannot read build/eco_fails/missing.gds: ...
  fail base_layers: 5 changes: FILLER_0_0 (sky130_fd_sc_hd__decap_12 gone from 4.6 5.44 R0), ...
  FAIL 1 sky130_fd_sc_hd__conb_1 added at (2271.940, 495.040) FN
  cells: 225655 in the base, 225654 in the revision, 1 renamed spares, 6 problems
  CHECK FAIL
  wrong_connection: spare_g058_mux2/S on _007631_ (CTRL) in build/eco_fails/wrong_connection.tcl
  fail registers: 1 of 10579 registers' next states differ from the synthesised netlist: u_reg_port.reg_rdata[3]

``make base-check-fails``::

  shifted_base: sky130_fd_sc_hd__sdfrtp_1 at (83.720, 348.160) moved by 0.46 um
  FAIL def      shifted_base.def differs
  FAIL 66/20    poly         differs
  CHECK FAIL 15 of 29 digests differ
  ERROR: cannot read build/base_digest/missing.def

``make eco-bench-fails``::

  BENCH FAIL: STATUS.FEC_TIMEOUT after a time-out (0x0008) reads 0x00000000, expected
    0x00000008 under mask 0x0000000f (at 160272.9 ns, clk_core cycle 12020)
  BENCH FAIL: CONFIG.REVISION reads 0, expected 1 (at 1931.4 ns, clk_core cycle 145)
  BENCH FAIL: STATUS.FEC_TIMEOUT after W1C at the time-out edge (0x0008) reads 0x00000000,
    expected 0x00000008 under mask 0x0000000f (at 796077.9 ns, clk_core cycle 59703)

The first two are the patched bench on the RTL of release 1.3, the last
on the copy in which the clear wins (``tests/cases/eco/clear_wins.patch``).
At the release commit, ``make eco-bench-fails`` stopped at once on a
fresh build, since its log folder is made by ``make eco-fails``; it was
run after that target. Commit bf700cb makes the folder in the target
itself; at that commit the target passed on a fresh, empty build folder
with the same three messages.

``make revision-paths-fails``, with a tie net of a spare group::

  func   spare_g000_lo0            setup ss     none  hold ff     none
  CHECK FAIL 2 net and check pairs with no timed path

9 Hand-off views
================

``make views-handoff HANDOFF_STAGE=eco_metal`` wrote the views from the
revision's database and passed the hand-off check (``all hand-off checks
passed``, 14 of 14 views): GDS, LEF, Liberty at ss, tt and ff (each
written in a session with one corner loaded), SPEF at ss, tt and ff, the
netlist, SDC of both modes, the spare list with the seven spares of
revision 1 marked (identical to ``doc/spare_cells.csv``) and the scan
chain order. The pictures ``doc/images/routed.png``,
``doc/images/spares.png`` and ``doc/images/revision1.png`` made from this
build are byte-identical to the committed ones.

10 Open
=======

- The revision's verdict is SIGNOFF OPEN on the two cell-count goals,
  which the sign-off command counts by instance name (section 4).
- The global route of the base overflows by 14 tracks in 14 gcells at
  the corners of B0, as in r39; the base is unchanged.
- 9 of 10,578 base registers lie more than 150 um from a spare group; no
  cell may move in a metal-only release.
