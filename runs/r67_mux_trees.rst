.. ------------------------------------------------------------------
.. r67_mux_trees.rst
.. Trees behind the clock muxes, trials on release 2.3's netlist
.. ------------------------------------------------------------------

=====================================================
r67: trees behind the clock muxes and their test taps
=====================================================

1 Run
=====

Development trials in a copy of run r66's build folder (release 2.3,
commit e5ab47d, synthesized netlist unchanged), from global placement to
the balance stage of both floorplans, with the flow scripts of each trial
copied in. Figures are the balance stage's own reports on placement
estimates at ss (``6_cts_func.clocks``, ``6_cts_shift.clocks``) and its
log. No route, extraction or ``signoff run`` was made in these trials.

2 Cause
=======

In r66's north layout, timing-driven placement spread the 628 clk_fe
sinks over 1,200 by 1,190 um, the FIFO 1,100 um along the update band
from the front-end pins, and the stock tree builder hung five levels of
clkbuf_16 on the mux, 2.28 ns at ss, with 13.1 mm of wire. In shift the
only net that its test tap could take within 0.5 ns of the mean was the
nearest root, and the domain still came 0.98 ns after the clk_core mean.
The latest path read::

  clk_root_7                     buf_16      365.8 um  cell 0.341 ns  at 0.647 ns
  u_fe_clk_mux_tap               clkbuf_8      7.7 um  cell 0.240 ns  at 0.887 ns
  u_fe_clk_mux.u_cell            mux2_1       74.8 um  cell 0.395 ns  at 1.476 ns
  clkbuf_0__000600_              clkbuf_16  1154.5 um  cell 0.461 ns  at 1.962 ns
  clkbuf_1_0_0__000600_          clkbuf_16   719.2 um  cell 0.440 ns  at 2.408 ns
  clkbuf_2_0_0__000600_          clkbuf_16   417.4 um  cell 0.399 ns  at 2.811 ns
  clkbuf_3_1__f__000600_         clkbuf_16   333.3 um  cell 0.515 ns  at 3.331 ns
  clkbuf_leaf_28__000600_        clkbuf_8     70.3 um  cell 0.425 ns  at 3.757 ns

Release 2.3's placement region for fe_ingress (r65) had kept the sinks
within 600 by 263 um, but the region stayed in the database, and every
later legalization moved the clock buffers of that domain out of its box
to its edges (x 1,804.6 and 2,415.5 um), up to 600 um from their
registers.

3 Trials
========

North floorplan, in order. Domain offsets are from the clk_core mean in
shift; skews and insertions at ss.

=============================================  ==========  ==========  ===========  ============
Trial                                          fe domain   Shift skew  Insertion,   clk_fe skew
                                               (ns)        (ns)        derated (ns) in func (ns)
=============================================  ==========  ==========  ===========  ============
Stock tree, no region (r66's layout)           +0.983      1.224       3.945        --
Test tap also on the clk_core pin              +0.894      --          --           --
Own tree, no region                            +0.258      0.794       3.517        0.658
Own tree, region left in the database          --          --          --           0.734
Own tree, region removed after placement       -0.006      0.583       3.207        0.574
The same, with the leaf trim                   +0.013      0.454       3.208        0.412
=============================================  ==========  ==========  ===========  ============

The tap on the clk_core pin gained 0.09 ns only, since the tap then
drives the wire to the mux itself, and it was not taken in the last
trials. In the trial before the leaf trim, leaves of one to three
registers (buf_4) came 0.5 ns ahead of the loaded leaves: the two
u_fe_rst_sync registers beside the mux and single skid registers that the
span limit split off. The trim gave five clkbuf_2 cells to the early
leaves of the clk_fe tree and none to clk_mac's.

East floorplan, last trial: fe domain on clk_root_5_out with one delay
cell, shift skew 0.575 ns, insertion 3.550 ns derated, clk_fe skew in
func 0.115 ns (0.329 ns before the leaf trim).

4 Fix
=====

Global placement holds fe_ingress to the update band's last 600 um at
the column end, and the region is removed before the database is
written. The clock tree stage builds each mux domain's tree with the
clk_core tree's stages instead of the stock tree builder, the balance
stage trims its leaves to within 0.2 ns of the latest, and the test tap
may also take the clk_core pin (plan, section 7.2). The layout of these
changes, with the RTL of release 2.4, is run r68.

5 Not run
=========

Route, extraction, the own checks and sign-off on these trials.
