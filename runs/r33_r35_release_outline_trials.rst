.. ------------------------------------------------------------------
.. r33_r35_release_outline_trials.rst
.. Mouth trials on the netlist and outline of release 1.2
.. ------------------------------------------------------------------

=====================================================
r33 to r35: mouth trials on the outline of release 1.2
=====================================================

1 Runs
======

Three clones of commit 217ff35 (release 1.2's flow, no spare cells), each
with one floorplan change, built to global route at 4 threads. A control
build of 217ff35 at 4 threads gave a global-route DEF equal to r27's, so
the differences come from the floorplan. These runs separate the effect
of the floorplan from that of the spare groups.

- r33: row B one met5 pitch lower, both bands 236.26 um, same outline
  (the change kept in r30).
- r34: a soft blockage over the update band from 105 um west of the B0-B1
  channel to its east edge, outline derived again (664 rows, 46.10%).
- r35: r34's blockage and a second one, 60 x 40 um, under the south-east
  corner of B0, where r34's last overflow lay (665 rows, 45.81%).

2 Result
========

Density and overflow after repair (tracks, gcells in brackets), and
functional setup at ss in the global-route stage before repair:

=================  ==============  ==============  ==============  ==============
Region             r27             r33             r34             r35
=================  ==============  ==============  ==============  ==============
South strip        37.6%, 0        34.3%, 0        28.4%, 0        25.9%, 0
South-west block   54.4%, 0        55.0%, 0        54.1%, 0        54.6%, 0
Datapath band      54.1%, 0        55.7%, 1 (1)    53.7%, 3 (3)    53.5%, 3 (3)
West column        51.9%, 0        47.1%, 0        46.6%, 0        50.7%, 0
Update band        54.5%, 122 (92) 54.5%, 20 (19)  56.0%, 0        53.9%, 83 (82)
North strip        3.7%, 0         4.0%, 0         6.1%, 0         14.7%, 0
Macro rows         0               0               1 (1)           5 (4)
Core               122 (92)        21 (20)         4 (4)           91 (89)
Setup before       +0.010 ns       +0.050 ns       +0.063 ns       +0.016 ns
=================  ==============  ==============  ==============  ==============

r34 had the lowest total, but r35, which only added a small blockage to
it, brought 83 tracks back east of the cleared mouth (x = 950 to 1,150
um), where res_store and recon cells settled against the blockage. A
keep-out moves the turn of the traffic rather than giving it tracks, so
the height of r33 was kept. The floorplan check gave 1.01% of cell area
in the channels for r33 and 1.16% for r35, against 1%; r30, with the
spare cells, gave 0.91% (``make check-floorplan`` on its global placement).
