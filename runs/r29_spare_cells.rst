.. ------------------------------------------------------------------
.. r29_spare_cells.rst
.. Spare cells on the outline of release 1.2
.. ------------------------------------------------------------------

=================================================
r29: spare cells on the outline of release 1.2
=================================================

1 Run
=====

Commit fead5fe (spare cells) without the later antenna and band changes,
built from synthesis to GDS into an empty build folder and signed off
with ``signoff run signoff/pampero_sic.toml --out build/signoff/r29``.
SRAM figures rest on typical-only views and are estimates.

2 Spare cells
=============

``flow/floorplan.py`` placed 69 groups on the grid of plan section 7.5
and counted their 9,324 um2 in the starting utilization, which took the
core from 662 to 664 rows (2,543.34 x 1,816.96 um die, 45.79%).
``flow/spare_cells.tcl`` packed each group between the taps of the rows
nearest its point. The first build left the flops' clock pins open, since
their LEF pins are of use CLOCK, and ``scripts/check_spares.py`` failed
on all 138 of them before global placement; the fix connects every input
of use SIGNAL or CLOCK. The flow's own constraint check stopped global
placement on those 138 unclocked pins, and now allows exactly the spare
flops' clock pins. Sign-off's constrained check passed with them held low
(an early run on the floorplan DEF, and the whole run).

3 Result
========

Global route after repair overflowed 293 tracks in 215 gcells in the
update band and 17 in 13 gcells beside the macro rows, against 122 in 92
in r27: the spare groups sit in the middle of each band, two of them at
the mouth of the B0-B1 channel, and the outline moved by two rows. The
detailed route ended with no markers, and the first antenna round found
12 pins on 8 nets.

The sign-off run failed one check:

::

    FAIL  clocks       14 of 16 items passed, 397 s
            fail slew/func/tt_025C_1v80: 150.69 ps (at most 150),
              u_recon.g_turn[0].u_corner_turn.bits[0][31]$_DFF_P_/CLK; 8 of 10580 pins over
    SIGNOFF FAIL pampero_sic (not signed off): 29 passed; failed: clocks

The slow pins hang on one clone of the corner-turn clock gate (sdlclkp_4,
9 sinks over 90 um). Setup was +0.530 ns and hold +0.090 ns. The outline
was not kept: r30 moves one met5 pitch from the datapath band to the
update band.
