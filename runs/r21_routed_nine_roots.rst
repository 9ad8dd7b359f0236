.. ------------------------------------------------------------------
.. r21_routed_nine_roots.rst
.. Clean-checkout run of the nine-root tree
.. ------------------------------------------------------------------

==============================================
r21: clean-checkout run of the nine-root tree
==============================================

1 Run
=====

A clean clone of commit a55cc3a was built with ``make signoff`` into an
empty build folder. The tree has a root for every rib driver and one for
the west column's taps, and S1 is written at +0.15 ns. Figures are from
the final reports on the extracted block and from the sign-off run,
insertion at ss with the late derate, skew and offsets as the mean of
early and late. SRAM figures are estimates.

2 Result
========

The figures of the routed block are given below.

==================================  ================  ================
Figure                              func              shift
==================================  ================  ================
insertion, ss, late derate          3.244 ns          3.317 ns
skew, ss / ff                       0.421 / 0.166 ns  0.491 / 0.224 ns
S1 offset, ss / ff                  +0.120 / +0.044   +0.103 / +0.035
setup, ss                           +0.025 ns         +4.818 ns
hold, ff                            +0.094 ns         +0.094 ns
==================================  ================  ================

The sign-off groups that ran passed, slack included. The clock network
took 17.1 mW at tt on the workload against 20.3 mW in r14
(``scripts/clock_power.py``), with 354 balance cells against 1,223.

The setup slack is the least of the write-backs and macro inputs, which
the path classes give as below.

::

  func   write-back to residual port 0    max ss    0.025 ns
  func   macro inputs, all                max ss    0.025 ns
  func   macro reads to capture flops     max ss    3.051 ns
  func   macro inputs, hold               min ff    0.212 ns

The registers of res_rmw that launch the write-backs lie at the far end
of the update band, the latest stretch of the tree, while the macro pins
of row A sit at +0.12 ns over the mean.

3 Fix
=====

S1 is written at +0.25 ns (plan section 7.4), which moves 0.13 ns more
from the reads to the macro inputs. The next clean-checkout run is r22.
