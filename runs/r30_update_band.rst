.. ------------------------------------------------------------------
.. r30_update_band.rst
.. Update band one met5 pitch taller, with spare cells
.. ------------------------------------------------------------------

======================================================
r30: update band one met5 pitch taller, spare cells
======================================================

1 Run
=====

Commit 4add98c's flow (spare cells, the cell LEF without the diode's
gate area, both bands 24 met5 pitches) built from synthesis to GDS into
an empty build folder, then ``signoff run signoff/pampero_sic.toml --out
build/signoff/r30`` and ``make own-checks``. SRAM figures rest on
typical-only views and are estimates.

2 Cause and change
==================

In r27 646 nets pass through the 92 overflowing gcells at the west side
of the B0-B1 channel mouth, and 342 of them run from one side to the
other. Their west ends are the hub of the update band (res_store 159
cells, res_rmw 86, recon 69, fe_ingress 56), their east ends recon, the
bank 1 and 2 captures and the channel. Write data to din0 (126 nets) and
captured port-1 reads (96) are most of them; only 5 reach a macro pin in
the area. Only 36 of the 342 could go round the west end of row B or
through the B1-B2 channel for at most 25% more length, so the band needs
more horizontal tracks where the traffic turns. The datapath band had no
overflow at 25 pitches, so it gives one pitch: both bands are 236.26 um.

3 Global route, per region
==========================

Density and overflow after repair (tracks, gcells in brackets), from
``scripts/region_report.py``:

=================  ==================  ==================  ==================
Region             r27                 r29                 r30
=================  ==================  ==================  ==================
South strip        37.6%, 0            35.4%, 0            33.1%, 0
South-west block   54.4%, 0            53.7%, 0            53.7%, 0
Datapath band      54.1%, 0            52.7%, 0            54.4%, 3 (3)
West column        51.9%, 0            52.7%, 0            49.3%, 0
Update band        54.5%, 122 (92)     53.3%, 293 (215)    53.3%, 7 (7)
North strip        3.7%, 0             9.5%, 0             10.6%, 0
Macro rows         0                   17 (13)             2 (1)
Core               52.9%               51.8%               52.1%
=================  ==================  ==================  ==================

Every overflowing gcell of r30 lies within 30 um of the east edge of B0,
at its north and south corners, one track over on each. Setup at ss in
the global-route stage, functional, before repair, was +0.195 ns (r27
+0.010).

4 Antenna
=========

The check of the routed DEF before any repair round found 0 pins, against
7 in r27 and 12 in r29; every round of both stages found 0. In r27 the
pins that needed a buffer after diodes were these (measured on r27's
routed DEF; the counted wire is the wire on the layer that the check adds
up from the pin):

===========  ==================  =====  ===================  ==============  ==============
Net          Pin                 Layer  Ratio / limit        Router's ratio  Counted wire
===========  ==================  =====  ===================  ==============  ==============
scan_in[4]   buf_1 A             met4   2,787.30 / 2,773.88  867.72          338.9 um
_013439_     B1 din0[1]          met5   9,259.60 / 3,918.68  1,123.06        225.1 um
_014099_     two gate inputs     met5   3,163.05 / 3,130.28  1,461.77        485.9 um
_014975_     B2 addr0[7]         met3   5,460.13 / 2,773.88  665.55          203.0 um
net16936     B1 din0[6]          met5   6,283.00 / 2,952.08  762.04          150.7 um
net668       a22o_2 B1           met4   3,192.92 / 3,130.28  1,158.38        487.7 um
net4600      A2 din0[3]          met4   3,368.80 / 3,308.48  about 409       123.7 um
===========  ==================  =====  ===================  ==============  ==============

Every one had a diode within 5 um, placed by the detailed route's own
cure, and the router's ratio is OpenROAD's times g / (g + 0.4347), with g
the pin's gate area: the router took the diode's DIODE pin, which the
kit's cell LEF gives an antenna gate area of 0.4347 um2, for gate area of
the net. One cause covers all seven, and the layout now reads a copy of
the cell LEF without that line. On r27's own placement the same change
gave 0 pins before the first round and a clean detailed route.

5 Sign-off
==========

::

    PASS  slack        42 of 42 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 279 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS pampero_sic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.622 ns, hold +0.099 ns, power 113.01 mW. The own checks passed
but the scan flush, which counted the 140 spare flops as scan cells on no
chain; it now counts them apart (commit 2dbf954) and passed on r30. The
own clock report at ss: func clk_core insertion 3.325 ns, skew 0.503 ns,
S1 +0.245 ns; shift clk_core insertion 3.456 ns and skew 0.666 ns, set
by the clk_fe flops through their clock mux (latest 3.291 ns against the
earliest clk_core flop at 2.626 ns). The spare check gives 99% of the
registers within 125.1 um of a group; 9 lie further, 8 of them corner-turn
flops legalized into the A0-A1 channel.
