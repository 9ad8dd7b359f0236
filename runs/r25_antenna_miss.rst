.. ------------------------------------------------------------------
.. r25_antenna_miss.rst
.. Routed sign-off with the 0.35 ns leaf trims, one antenna violation
.. ------------------------------------------------------------------

==================================================
r25: routed sign-off with the 0.35 ns leaf trims
==================================================

1 Run
=====

The clone of r24 was brought to the content of commit 7bbc6a4 (leaf trims
of the balance stage and of global route at 0.35 ns from the latest
domain) and built again with ``make signoff`` from the stages that the
change touches.
SRAM figures rest on typical-only views and are estimates. The build
folder of this run was lost with the machine's cache before the record
was written, so the figures below are those read from its reports during
the run; no report excerpt is kept.

::

  SIGNOFF FAIL pampero_sic: antenna (1 net); every other check passed

2 Result
========

===========================  =========================  =========================
Figure                       r24                        r25
===========================  =========================  =========================
setup, func, ss / tt / ff    +0.399 / +1.628 / +2.095   +0.421 / +1.556 / +2.039
setup, shift, ss / tt / ff   +5.321 / +9.476 / +10.959  +4.933 / +9.281 / +10.846
hold, func and shift, ff     +0.098                     +0.094
balance cells                770                        304
clock network power at tt    18.588 mW                  17.224 mW
DRC / LVS / antenna          0 / clean / 0              0 / clean / 1 net
===========================  =========================  =========================

The clock network is back under r22's 17.451 mW: the balance cells draw
1.210 mW against 2.808 mW. The flow's clock report gave a skew of 0.524
ns in the functional mode and 0.643 ns in the shift mode at ss, where the
clk_mac test-tap domain arrives late (0.347 ns after the mean), and an
insertion delay of 3.445 ns at ss with the late derate. The ECO was kept,
since it took the antenna count from 2 to 1 and made no class worse.

3 Antenna violation
===================

One pin failed: net668 at _066557_/B1 (an a22o_2 input), on met4, with a
side-area ratio of 3,802 against 3,478. The net runs 585 um on met4 from
its repair buffer to the one input it drives, and already carried diodes
from global route and from the antenna rounds, each of which raises the
allowed ratio by under 200.

The round had a second fault on the way: its buf_8 for the SRAM pin
B2/addr0[7] was legalized 276 um from the pin, since only spacers within
10 um of the pin made way in a channel full of repair buffers and taps,
and the buffer's new wire broke the ratio again.

The flow had one antenna round per stage, on the finding of an earlier
run that a second round cured nothing more. Run r26 tries three rounds,
a 25 um clearing for buffered pins, and a buffer where a diode did not
cure a pin.
