.. ------------------------------------------------------------------
.. r09_floorplan_tree.rst
.. Three-row floorplan and the designed clock tree
.. ------------------------------------------------------------------

=============================================
r09: three-row floorplan and designed tree
=============================================

1 Run
=====

The flow of commits 8997e6a and 7a69f7c was run on the frozen RTL through
placement, the clock tree, routing and extraction. The placement figures
use ideal clocks and placement estimates, the tree figures the global-route
estimates of the balance stage, and the routed figures extraction with the
kit's calibre rules. SRAM figures rest on typical-only views and are
estimates.

2 Floorplan (finding F1)
========================

The middle macro row was removed. H0, H1 and P now stand on the south
edge, the datapath band lies between them and row B, the update band
between rows B and A, and a strip of cells runs along the north and south
edges for the port faces that look outward. The outline is unchanged.
The path classes at placement are compared below with the first placement
(r02, with the two figures that the r06 record gives for it).

=================================  ===========  ===========
Class, ss, ideal clocks            r02          r09
=================================  ===========  ===========
write-back to residual port 0      +0.62 ns     +1.322 ns
macro inputs, all                  n/a          +0.700 ns
macro reads to capture flops       +2.46 ns     +3.279 ns
subtract, saturate, forward        n/a          +1.945 ns
detection forward loop             n/a          +4.911 ns
correlator accumulators            n/a          +1.455 ns
smoother accumulator               n/a          +0.611 ns
macro inputs, hold at ff           n/a          +0.269 ns
worst setup, func                  +0.583 ns    +0.611 ns
=================================  ===========  ===========

3 Clock tree (finding F2)
=========================

The tree is built from the pin: a root, halving levels, taps along each
band and leaves of at most 24 sinks, with every clock gate cloned for each
leaf group. Three forms were tried at the balance stage on the same
placement; the figures are the latest register at ss.

==============================================  ===========  ==========
Form                                            Latest, ss   Skew, ss
==============================================  ===========  ==========
root chain to a central hub, levels of four     5.47 ns      0.71 ns
central hub, halving levels at centroids        5.06 ns      0.47 ns
root at the pin, drivers at the near edge       3.92 ns      0.60 ns
==============================================  ===========  ==========

The hub forms ran every stage at 0.55 to 1.2 ns, because their nets
doubled back on the path from the pin (8.1 mm of wire to the latest
register for 4.3 mm of distance). With the drivers at the near edge of
their half, the wire runs away from the pin. Clocks were moved to met4
and met5 in the same step.

4 Routed block
==============

With the 60 um channels of the residual rows the routed block missed
setup by 1.470 ns (first route) and 1.815 ns (antenna repair moved ahead
of the timing repair), with 40 slew misses:

::

  func   ss  max  worst   -1.815 ns  total     -3.456 ns
  load_slew20997/X   1.50    3.18   -1.68 (VIOLATED)

The failing nets cross row B. The net driven by load_slew20997 runs 3.6
mm (1.8 mm on met5, 1.7 mm on met4) between two points 0.64 mm apart,
because the channel between B0 and B1 carried 143% of its tracks. This is
the cause that run r10 removes.
