.. ------------------------------------------------------------------
.. r61_north_rehearsal.rst
.. Metal-only rehearsal on release 2.2.1's north base, signed off
.. ------------------------------------------------------------------

==============================================================
r61: the north metal-only rehearsal signed off with [frozen]
==============================================================

1 Run
=====

The build folder of run r60 was copied after the run ended, and in the
copy, at commit 297ff33 (the release commit)::

  make eco-metal eco-xor eco-signoff FLOORPLAN=north ECO_CHANGE=tests/cases/eco/rehearsal_north.tcl

ran from 17:44 to 18:50 UTC and exited 0. The base is release 2.2.1's
north final database, GDS and DEF as r60 wrote them; r60's own build
folder was not touched. The change file moves two design cells onto the
nearest spares of their kind and keeps the function, so the revision's
RTL equals the release's and its equivalence reference is the same
netlist synthesized again from the copied sources.

2 Metal-only stage
==================

The stage put the two cells' functions on the spares, tied the freed
cells' inputs to their groups' tie cells and routed 14 nets again::

  eco_metal: _049142_ (sky130_fd_sc_hd__a21oi_1) onto spare_g014_aoi (sky130_fd_sc_hd__a21oi_2)
  eco_metal: u_reg_port.count_win_ok\[16\]$_DFF_PP0_ (sky130_fd_sc_hd__sdfrtp_1) onto spare_g058_flop0 (sky130_fd_sc_hd__sdfrtp_1)
  eco_metal: spare_g058_flop0/CLK on leaf net clk_leaf_93_out, sink 9.1 um away
  eco_metal: 14 nets routed again
  Completing 100% with 0 violations.
  Found 0 net violations. / Found 0 pin violations.   (antenna check)

The detailed route ended with no marker and the antenna check found no
violation. The stage's own timing on its extraction equals the base's:
func setup +0.372 ns at ss and hold +0.144 ns at ff, shift +6.365 and
+0.141 ns (the flow's measure).

3 XOR of the base layers
========================

``make eco-xor`` compared every layer below mcon of the revision's GDS
with the release's::

  28 layers compared in 112.8 s by 4 workers
  CHECK PASS no difference on 28 base layers

4 Sign-off with [frozen]
========================

``make eco-signoff`` ran sign-off's revision configuration with the
release's DEF as the frozen start::

  PASS  frozen       5 of 5 items passed
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS pampero_sic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off counts 0 cells added, 0 removed, 4 moved and 2 resized (the two
cells and the two spares exchange names, which base_layers compares by
master and place, not by name). Setup at ss is +0.628 ns and hold at ff
+0.134 ns in both modes, power at tt 82.68 mW, equal to release 2.2.1's
figures. DRC, LVS and antenna are clean. The figures were written to
``runs/signoff.csv`` under ``pampero_sic_eco``.

5 Before it
===========

The same three targets ran first on the north floorplan of a
development copy of r58's build, in which the routed-block ECO trials of
run r59 had been run; it also ended SIGNOFF PASS (30 passed), with hold
+0.034 ns at ff on two u_recon corner-turn registers that the rehearsal
does not touch. That copy's base is not a release's, so its figures are
not used, and the hold figure was not traced further.

6 Not run
=========

No metal-only rehearsal ran on release 2.2.1's east base, whose layout
equals release 2.2's; run r40 signed off the rehearsal on release 1.3's.
