.. ------------------------------------------------------------------
.. r62_release_2_2_rebuild.rst
.. Release 2.2 rebuilt from its commit by its rebuild route
.. ------------------------------------------------------------------

===================================================
r62: release 2.2 rebuilt from commit 12519e9
===================================================

1 Run
=====

``make release-build RELEASE=2.2`` at commit acfe70e, which adds the
route, exported commit 12519e9 into the build folder of a copy of run
r60's build and ran that commit's own ``make signoff`` there, both
floorplans side by side, from 18:52:49 UTC. It ran beside run r61's
sign-off and a CI run, at a lower priority, with the thread count of
the exported Makefile (8), and ended at 20:38:14 UTC (105 min).

2 Layout
========

Both final DEFs are byte-identical to those of run r58 (release 2.2).
Once both GDS files were written, the route's own digest commands were
run on them from the checkout, ahead of the route, which runs them after
the sign-off::

  python3 scripts/base_digest.py check --layers all --digests runs/r58_east_digests.txt ...
  CHECK PASS 53 digests match runs/r58_east_digests.txt
  python3 scripts/base_digest.py check --layers all --digests runs/r58_north_digests.txt ...
  CHECK PASS 53 digests match runs/r58_north_digests.txt

Release 2.2's layout is thus rebuilt from its own commit in both
floorplans, the DEF and all 52 GDS layers.

3 Sign-off
==========

The exported commit's ``make signoff`` signed off both floorplans, with
its own checks, and the route then checked the digests, and exited 0::

  SIGNOFF PASS pampero_sic_north: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks passed
  SIGNOFF PASS pampero_sic: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  own checks passed
  CHECK PASS 53 digests match runs/r58_east_digests.txt
  CHECK PASS 53 digests match runs/r58_north_digests.txt

Its figures equal r58's: setup +0.635 ns at ss and hold +0.102 ns at ff
east, +0.413 and +0.087 ns north, 84.056 and 82.498 mW at tt. The lock
check reads N/A, since no locked copy of the limits and
testbench stands beside an export (section 3.1 of the release history).
The export wrote no hand-off views, as release 2.2's ``make signoff``
made none; release 2.2.1's run r60 makes them.
