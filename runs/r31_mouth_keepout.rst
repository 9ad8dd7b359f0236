.. ------------------------------------------------------------------
.. r31_mouth_keepout.rst
.. Taller update band and a keep-out at the B0-B1 mouth
.. ------------------------------------------------------------------

=========================================================
r31: taller update band and a keep-out at the B0-B1 mouth
=========================================================

The flow of r30 with one more soft blockage, over the update band from
105 um west of the B0-B1 channel to its east edge, between the keep-outs
of rows A and B, so that the wires out of the channel turn where no cells
stand (every overflowing gcell of r27 lay within 104 um west of it). The
outline came out at 2,551.16 x 1,822.40 um (45.93%, 68 spare groups),
built to global route. Density and overflow after repair (tracks, gcells
in brackets):

=================  ==================  ==================
Region             r30                 r31
=================  ==================  ==================
South strip        33.1%, 0            27.9%, 9 (9)
South-west block   53.7%, 0            53.7%, 0
Datapath band      54.4%, 3 (3)        53.7%, 18 (17)
West column        49.3%, 0            48.6%, 0
Update band        53.3%, 7 (7)        55.5%, 34 (34)
North strip        10.6%, 0            17.2%, 0
Macro rows         2 (1)               0
=================  ==================  ==================

Three more overflowing gcells lay outside every region. Setup at ss
before repair was +0.170 ns. The keep-out moved the cells that it cleared
to its east side and into the datapath band, and the turns with them, as
r34 and r35 showed on the release 1.2 outline. It was dropped.
