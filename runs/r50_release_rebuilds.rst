.. ------------------------------------------------------------------
.. r50_release_rebuilds.rst
.. Releases 2.0 and 1.3 rebuilt from their release commits
.. ------------------------------------------------------------------

===========================================================
r50: releases 2.0 and 1.3 rebuilt from their release commits
===========================================================

1 Run
=====

``make release-build RELEASE=2.0`` and ``make release-build
RELEASE=1.3`` were run side by side on a working copy whose content is
that of commit ac66d82 with release 2.0 added to the list of release
commits (committed as 61566c6), in one empty build folder. Each exported
its commit (2153315 and dd6abe7) with ``git archive`` into
``build/release_<release>/source`` and ran that release's own ``make
signoff`` there. Release 2.0 ran from 22:25:38 to 00:09:15 UTC and
release 1.3 from 22:27:39 to 23:59:48 UTC, both slower than alone
because they shared the machine with each other and with development
runs. The thread count is 8 in every tool. SRAM figures rest on
typical-only views and are estimates.

No locked copy of the limits and testbench stands beside an export, so
sign-off's lock check reads N/A there. The bench of each export is its
own commit's.

2 Verdicts
==========

As printed, release 2.0 first, then release 1.3::

  SIGNOFF PASS pampero_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks passed
  SIGNOFF PASS pampero_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks passed
  CHECK PASS 29 digests match runs/r39_base_digests.txt

Release 1.3 is byte-identical in its DEF and in its 28 base layers to
run r39, so every figure of release 1.3 holds.

3 Release 2.0 against run r49
=============================

Run r49 kept no digests, so the rebuild is compared with r49 by its
sign-off figures. The next table gives those of the record and of the
rebuild's ``report.json``.

=================================  ==================  ==================
Figure                             r49                 r50 rebuild
=================================  ==================  ==================
setup func, ss / tt / ff (ns)      +0.404 / +2.114 /   +0.404 / +2.114 /
                                   +2.723              +2.723
setup shift, ss / tt / ff (ns)     +5.655 / +9.580 /   +5.655 / +9.580 /
                                   +11.011             +11.011
hold, ff / ss / tt (ns)            +0.099 / +0.345 /   +0.099 / +0.345 /
                                   +0.179              +0.179
power at tt (mW)                   126.465             126.465
clock network power (mW)           19.99               19.992
cells, synthesized / placed        50,653 / 61,062     50,653 / 61,062
cell area (um2)                    701,001             701,001
wire length (um)                   4,049,640           4,049,642
IR drop                            0.31%               0.308%
=================================  ==================  ==================

Every figure is the same to the digits recorded, so the rebuild gives
the layout that r49 signed off. Its final DEF and all 52 GDS layers were
then hashed by ``scripts/base_digest.py write --layers all`` into
``runs/r50_release_2_0_digests.txt``: these are the digests of the
rebuild, taken because r49 kept none, and they stand for release 2.0
from here on. ``make release-build RELEASE=2.0`` checks them after the
release's own sign-off. Checked once on the rebuild: ``CHECK PASS 53
digests match``.

4 Digests on a changed base
===========================

``make release-digest-fails`` exported 2153315 again, changed the global
placement density from 0.60 to 0.61 in the export's
``flow/global_place.tcl`` and built it to GDS (00:36 to 01:17 UTC). The
digest check then failed, as it must::

  CHECK FAIL 28 of 53 digests differ

The DEF and 27 layers differ, the wells, diffusion, poly and every
metal and via among them. The 25 layers that match carry what placement
does not move, such as the text labels, the pin shapes of the ports and
the macros' own layers.

5 Not run
=========

``make release-build`` for releases 1.0, 1.1 and 1.2 was not run.
