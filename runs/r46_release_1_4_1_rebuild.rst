.. ------------------------------------------------------------------
.. r46_release_1_4_1_rebuild.rst
.. The 75 MHz product rebuilt from its release commit
.. ------------------------------------------------------------------

=====================================================
r46: release 1.4.1 rebuilt from its release commit
=====================================================

1 Run
=====

``make release-1.4.1`` was run on a working copy whose content is that
of commit fb3c041, in an empty build folder. It exported commit 4fd7cc0
from the repository's history with ``git archive`` into
``build/release_1.4.1/source`` and ran that release's own ``make
signoff`` there, then checked both digest files again from the checkout.
It ran from 16:50:04 to 17:56:50 UTC (66 min 46 s) and exited 0. SRAM
figures rest on typical-only views and are estimates.

No locked copy of the limits and testbench stands beside the export, so
sign-off's lock check reads N/A there, with a note that nothing was
compared. The masks are held by the digests below, and the bench is the
commit's own (release 1.3's, with revision 1's patch applied to copies).

2 Verdicts
==========

As printed::

  CHECK PASS 29 digests match runs/r39_base_digests.txt
  SIGNOFF PASS pampero_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks passed
  CHECK PASS 53 digests match runs/r43_revision1_digests.txt
  CHECK PASS no difference on 28 base layers
  SIGNOFF PASS pampero_sic_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  own checks passed
  CHECK PASS 29 digests match runs/r39_base_digests.txt
  CHECK PASS 53 digests match runs/r43_revision1_digests.txt

The first five lines come from the release's own ``make signoff``, the
last two from the checks that the target adds. The base and revision are
byte-identical in their DEFs and in every recorded GDS layer to those of
runs r39 and r43, so every figure of release 1.4.1 (run r44) holds.
Against r44, each sign-off counts one check fewer as passed, since the
lock check reads N/A.

3 Earlier releases
==================

``make release-build RELEASE=1.0`` (or 1.1, 1.2, 1.3) exports and builds
the others the same way; it was not run for them in this release.
``make release-export`` stops with a plain message when the commit is
missing, as in a shallow clone.
