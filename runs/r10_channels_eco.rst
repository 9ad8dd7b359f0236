.. ------------------------------------------------------------------
.. r10_channels_eco.rst
.. Wide channels in the residual rows and the judged ECO
.. ------------------------------------------------------------------

===================================================
r10: wide channels in the residual rows, ECO judged
===================================================

1 Run
=====

The flow of commits 752940e to 02f8e58 was run on the frozen RTL from the
floorplan to the final database, with extraction by the kit's calibre
rules. SRAM figures rest on typical-only views and are estimates.

2 Cause and fix
===============

Every wire between the update band and the datapath band or the north
strip crosses a residual row, through the channels between its macros,
round the west end or along the 30 um east strip. With 60 um channels the
global route put 143% of the tracks' capacity into the channel between B0
and B1, and detailed routing detoured long nets by up to 3 mm (r09). The
channels of rows A and B are now 150 um, covered whole by keep-outs so
that their tracks stay free for the crossing wires. The west column
narrows from 330 to 150 um.

The antenna repair on global routes now runs ahead of the timing repair,
which then sizes its repeaters, and every repair_design sees the scan_en
and test_mode trees with their case analysis lifted.

3 Results
=========

=================================  ===================  ===================
Figure                             r09, routed          r10, routed
=================================  ===================  ===================
setup, func, ss                    -1.815 ns (7 ends)   +0.227 ns
setup, shift, ss                   +5.497 ns            +5.113 ns
hold, func / shift, ff             +0.089 / n/a ns      +0.097 / +0.076 ns
slew misses                        40                   0
tightest global-route spot         143%                 121%
insertion delay, latest, ss        3.90 ns              4.12 ns
=================================  ===================  ===================

The path classes on the routed block (r10, extracted, propagated clocks)
are: write-back +0.803 ns, macro inputs +0.501 ns, macro reads +3.130 ns,
subtract, saturate and forward +0.921 ns, detection forward loop +3.065
ns, correlator accumulators +0.892 ns, smoother accumulator +0.975 ns,
macro input hold at ff +0.271 ns.

4 ECO (finding F5)
==================

The ECO stage ran on the routed block, was rerouted and extracted, and was
judged class by class against the block without it:

::

  class             9_antenna 10_antenna
  antenna_count        5.0000     5.0000
  setup_func_wns      -0.0000    -0.0000
  slew_count           0.0000     0.0000
  choice: 9_antenna (no class improved)

The final database of r10 is the routed block without the ECO.

5 Open
======

The latest register arrives at 4.12 ns at ss (mean of early and late):
its level-2 driver stood at the near edge of its group with 3.2 mm of
net. Its clock path, stage by stage:

::

  clk_root_0                      clkbuf_16   1040.8 um  cell 0.412 ns  wire 0.048 ns  at 0.513 ns
  clk_level_0_8                   clkbuf_16    972.5 um  cell 0.491 ns  wire 0.041 ns  at 1.045 ns
  clk_level_1_12                  clkbuf_16   1519.7 um  cell 0.588 ns  wire 0.017 ns  at 1.650 ns
  clk_level_2_14                  clkbuf_16   3174.0 um  cell 0.874 ns  wire 0.100 ns  at 2.623 ns
  clk_tap_27                      clkbuf_16    886.5 um  cell 0.770 ns  wire 0.011 ns  at 3.404 ns
  u_recon.u_turn_gate.u_cell_r39  sdlclkp_4    291.8 um  cell 0.715 ns  wire 0.004 ns  at 4.124 ns

Five nets still break the
antenna rule in the OpenROAD check, on met5 runs to SRAM inputs.
