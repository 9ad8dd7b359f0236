.. ------------------------------------------------------------------
.. r28_routability_trial.rst
.. Routability-driven global placement against the update band overflow
.. ------------------------------------------------------------------

==========================================================
r28: routability-driven global placement, to global route
==========================================================

1 Run
=====

A clone of commit c9e834a was built to global route into an empty build
folder, with one change to ``flow/global_place.tcl``: the routing layer
adjustments of ``flow/pre_global_route.tcl`` are set before placement,
and ``global_placement`` runs with ``-routability_driven`` as well as
``-timing_driven`` at the same density of 0.60. SRAM figures rest on
typical-only views and are estimates.

2 Cause looked at
=================

In r27 the overflow after repair is 122 tracks in 92 gcells, every one a
horizontal edge in the update band between x = 750 and 860 um, from the
top of B0 to the bottom of A0: the west side of the mouth of the B0-B1
channel. The cells of the update band fill 30% of the area between x =
800 and 850 um at detailed placement, against 54% over the band, and of
the 646 nets through the overflowing gcells 302 have pins both west of
800 um and east of 850 um. The overflow is through traffic from the
channel into the west half of the band, not local pin density.

3 Result
========

=====================================  ==============  ==============
Figure                                 r27             r28
=====================================  ==============  ==============
placement estimate, top 5% horizontal  1.130           1.120
overflow, tracks (gcells)              122 (92)        158 (124)
update band density at global route    54.5%           54.6%
=====================================  ==============  ==============

The routability-driven placement spread the cells a little (core density
52.0% against 52.9% at global route) but left the through traffic, and
the overflow rose to 158 tracks: 156 in the update band and one each in the
south strip and the datapath band. The change was dropped, and the
timing of r28 was not looked at.
