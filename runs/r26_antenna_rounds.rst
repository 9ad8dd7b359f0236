.. ------------------------------------------------------------------
.. r26_antenna_rounds.rst
.. Antenna rounds on the routed database of r25's content
.. ------------------------------------------------------------------

=====================================================
r26: antenna rounds on the routed database of r25
=====================================================

1 Run
=====

A clean clone of commit cdf3444, whose flow files have the content of
r25, was built into an empty build folder up to the detailed route
(``9_route``). The route ended with no marker, and OpenROAD's antenna
check on its DEF found 7 pins on 6 nets, among them net668 at
_066557_/B1 and the SRAM inputs B1/din0[1], B1/din0[6] and B2/addr0[7].
The second trial below left net668 at the same ratio as r25 did, so the
build repeats r25 up to its antenna round, and the rounds were tried on
it alone. SRAM figures rest on
typical-only views and are estimates.

2 Trials
========

The first row is r25's own round. Each trial ran the antenna rounds of
the Makefile on ``9_route``: each round is OpenROAD's check on the round's
DEF, then the fix and a route of the touched nets, which ended with no
marker every time.

==========================================  ===============  ======================================
Antenna fix                                 Failing pins     Left
==========================================  ===============  ======================================
r25's: one round, 10 um clearing (in r25)   n/a, then 1      net668, ratio 3,803 against 3,478
buffered pins clear 25 um; three rounds     7, 2, 1          net668 with three diodes, the same
and a buffer where the net has a diode      7, 1, 0          none
==========================================  ===============  ======================================

A diode on a net that already carries one lifts the allowed ratio by
about 170, while net668's 585 um of met4 to a single a22o_2 input is 325
over it. A buf_8 beside the pin takes the long wire on a larger gate. In
the last trial the first round put a buf_8 at all seven pins, since the
nets of the four logic pins already carried a diode from global route.
The buffers of the SRAM pins B1/din0[1], B1/din0[6], B2/addr0[7] and
A2/din0[3] lie within 12 um of their pins (Manhattan, cell origin to pin
centre). The one pin left after the first round was A2/din0[3] (net4600,
met4, 3,369 against 3,308), made by that round's routes and buffered in
the second. The last trial's flow is commit 3cfd8c3, which run r27
builds from a clean checkout.
