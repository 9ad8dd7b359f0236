.. ------------------------------------------------------------------
.. r32_wider_mouth.rst
.. Taller update band and a wider B0-B1 channel
.. ------------------------------------------------------------------

=================================================
r32: taller update band and a wider B0-B1 channel
=================================================

The flow of r30 with the channels between banks 0 and 1 of rows A and B
20 um wider (170 um between the macros), since every overflowing gcell of
r30 lay within 30 um of the east edge of B0. The outline came out at
2,547.48 x 1,819.68 um (45.97%, 70 spare groups), built to global route.
Density and overflow after repair (tracks, gcells in brackets):

=================  ==================  ==================
Region             r30                 r32
=================  ==================  ==================
South strip        33.1%, 0            30.6%, 0
South-west block   53.7%, 0            54.2%, 0
Datapath band      54.4%, 3 (3)        55.0%, 0
West column        49.3%, 0            49.3%, 0
Update band        53.3%, 7 (7)        54.9%, 23 (20)
North strip        10.6%, 0            14.4%, 0
Macro rows         2 (1)               6 (4)
=================  ==================  ==================

The overflow followed the corner of B0 west (x = 807 to 835 um), and
setup at ss before repair fell to +0.013 ns (r30 +0.195), since the west
half of every band got longer. It was dropped.
