.. ------------------------------------------------------------------
.. r64_release_candidate.rst
.. Release candidate of the reset mends, own checks failed
.. ------------------------------------------------------------------

=================================================================
r64: release candidate of the reset mends, two own checks failed
=================================================================

1 Run
=====

``make signoff`` on a clean clone of commit 4e88edd with an empty build
folder ran from 09:39:10 to 10:36:59 UTC and exited 2. Both floorplans
ended SIGNOFF PASS with 29 checks passed, but the own checks failed, so
no digests or hand-off views were written and the commit is no release.
CI passed on 4e88edd from a clean clone with an empty HOME in 9 min 35 s
(09:39:15 to 09:48:50 UTC).

::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks failed: clock-report spares
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks failed: spares

2 Spare lists
=============

The mended netlist has 51,789 cells after synthesis, so the outline
derived from it grew (north die 2,551.16 x 1,822.40 um) and every spare
group and pin moved. The spare check compares the layout with the
committed lists of release 2.2.1 and failed in both floorplans::

  FAIL spare_g000_aoi is not at its listed place

The lists and the pin tables were written again from this run's final
DEFs with ``make spare-list`` and ``make pin-table`` (commit f0b92a0).
The floorplan stage precedes the change below, so the next run places
the spares and pins where this one did.

3 The north clk_fe domain in shift
==================================

The own clock check failed in the north floorplan in shift::

  ss  clk_core insertion    4.141 ns  limit 3.8  at u_fe_ingress.fifo_mem[10][13]$_DFFE_PP_/CLK
  MISS  ss clk_core insertion delay 4.141 ns over 3.8 ns
  ss  clk_core skew         1.318 ns  limit 0.7  over 10621 registers, arrivals 2.626 to 3.944, mean 2.954
  MISS  ss clk_core skew 1.318 ns over 0.7 ns

Sign-off's clock checks passed; the limit of 0.7 ns on every register of
a mode is the specification's and the own check's. In shift the clk_fe
registers take clk_core through their clock mux and then the clk_fe
tree, which ran through five levels of clkbuf_16::

  shift   clk_root_7               buf_16      376.8 um  at 0.646 ns
  shift   u_fe_clk_mux_tap         clkbuf_8      7.3 um  at 0.890 ns
  shift   u_fe_clk_mux.u_cell      mux2_1       75.0 um  at 1.480 ns
  shift   clkbuf_0__000600_        clkbuf_16  1191.4 um  at 2.001 ns
  shift   clkbuf_1_0_0__000600_    clkbuf_16   750.7 um  at 2.472 ns
  shift   clkbuf_2_0_0__000600_    clkbuf_16   448.6 um  at 2.907 ns
  shift   clkbuf_3_1__f__000600_   clkbuf_16   726.9 um  at 3.493 ns
  shift   clkbuf_leaf_27__000600_  clkbuf_8    107.8 um  at 3.944 ns

Global placement had put the ingress FIFO at x 840 to 1,320 um and its
skid buffer at x 1,489 to 1,992 um on the die's south edge, against the
front-end pins at x 2,415 to 2,503 um. The trial layout r63 of nearly the
same RTL had them at the column end (FIFO x 1,767 to 2,221 um). The edge
map places the unit at the column end of the update band but nothing held
it there. Commit 3d9f6f9 puts every u_fe_ingress register into a
placement group whose region is the band's last 600 um at the column
end; on its north floorplan the FIFO lies at x 1,815 to 2,338 um and the
skid buffer at x 2,258 to 2,404 um after global placement.

4 Figures
=========

The figures below are this run's and stand for no release.

===========================================  ========================  ========================
Figure                                       East                      North
===========================================  ========================  ========================
setup / hold, worst at sign-off              +0.467 / +0.139 ns        +0.216 / +0.076 ns
clk_core skew, func ss / ff                  0.564 / 0.204 ns          0.611 / 0.201 ns
clk_core skew, shift ss                      0.564 ns                  1.318 ns (miss)
clk_fe insertion, func ss                    1.616 ns                  3.054 ns
route judge                                  ECO kept (skew)           ECO dropped
power at tt                                  83.45 mW                  84.28 mW
short-payload run                            1,216 cycles              1,216 cycles
===========================================  ========================  ========================

The short-payload run reads 1,216 cycles against 1,215 in release
2.2.1's run r60; CI's sign-off bench on 4e88edd reads the same. The cause
of the extra cycle was not traced. The RTL and its synthesized netlist
(51,789 cells) are those of every later commit of this release; the
51,653 cells that the message of commit f0b92a0 gives are the trial r63's.
