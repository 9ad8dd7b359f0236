.. ------------------------------------------------------------------
.. r40_eco_rehearsal.rst
.. Metal-only ECO rehearsal on the release 1.3 layout
.. ------------------------------------------------------------------

=================================================
r40: metal-only ECO rehearsal on release 1.3
=================================================

1 Run
=====

The change file ``tests/cases/eco/rehearsal.tcl`` moves one logic gate
and one scan flop with reset onto the spare cells of their kind nearest
them, with no change of function. It was run with ``make eco-metal
eco-xor``, ``make eco-signoff`` and ``make eco-fails`` on the build of
r38, whose final database is byte-identical to that of the release run
r39 (section 1 of its record), and the ECO stage and XOR again on the
build of r39 itself. This is a rehearsal, not a release. SRAM figures
rest on typical-only views and are estimates.

2 Change
========

==================================  ======================  ==================  ========
Design cell                         Spare                   Kind                Distance
==================================  ======================  ==================  ========
``_075734_``                        ``spare_g059_aoi``      a21oi_1 to a21oi_2  2.8 um
``u_reg_port.count_rpt_lost[8]``    ``spare_g058_flop0``    sdfrtp_1            3.3 um
==================================  ======================  ==================  ========

The stage moved each net of the gate (A1, A2, B1, Y) to the spare, and
each net of the flop: D, SCD from its chain predecessor
(u_sic_ctrl.cur_cinit[24]), SCE, RESET_B and Q, which still feeds the
next cell of the chain, so the flop keeps its place in chain order. The
spare flop's clock joined clk_leaf_44_out, the leaf net of the original,
whose nearest sink lies 5.7 um away. The originals keep their places with
their inputs on the groups' tie nets and their outputs open, and each
pair swapped names, so that the register keeps its name. Thirteen nets
were routed again with an incremental global route and a detailed route
of those nets, with no marker, no hole and no antenna violation; no cell
was added, removed or moved. The stage took 2 minutes 34 seconds with the
XOR.

3 Checks
========

The XOR of every layer below mcon against the release GDS, from
``build/eco_metal/xor.rpt``::

  PASS 64/20 nwell                 0 differences        0.0000 um2
  PASS 65/20 diff                  0 differences        0.0000 um2
  PASS 66/20 poly                  0 differences        0.0000 um2
  PASS 66/44 licon1                0 differences        0.0000 um2
  PASS 67/20 li1                   0 differences        0.0000 um2
  (23 further layers, each with 0 differences)
  28 layers compared in 37.7 s by 4 workers
  CHECK PASS no difference on 28 base layers

The sign-off of the ECO (``signoff/pampero_sic_eco.toml``, with
``--out build/signoff/eco``) took 22 minutes 52 seconds::

  PASS  frozen       5 of 5 items passed
          base_layers 0 changes; ports, pins, pin_order, outline 0 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  slack        42 of 42 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS pampero_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: cells_added 0, cells_removed 0, nets_rerouted 15, and
cells_moved 4 and cells_resized 2, which count the two name swaps (the
cell comparison goes by master and place). Setup at ss was +0.554 ns in
func and +5.240 ns in shift, hold at ff +0.098 ns, as in r39; power
112.910 mW against 112.910 mW.

4 Bad inputs
============

``make eco-fails`` on the ECO's result gave, as required:

- the XOR on a copy of the ECO's GDS with one flop moved by a site:
  ``CHECK FAIL 14 of 28 base layers differ`` (poly 24 differences, li1 16);
- the XOR on a missing GDS: ``ERROR: cannot read build/eco_fails/missing.gds``;
- the cell comparison on a copy of the ECO's database with a fill cell
  moved by a site, a decap removed and a tie cell flipped:
  ``fail base_layers: 5 changes`` and ``SIGNOFF FAIL``.

5 Not run
=========

The project's equivalence checker was not run on the ECO netlist; the
sign-off command's equiv and rtl checks stand for it. The hand-off views
were not written for the ECO.
