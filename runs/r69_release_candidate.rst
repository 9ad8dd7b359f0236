.. ------------------------------------------------------------------
.. r69_release_candidate.rst
.. Release candidate with the strips' rows cut
.. ------------------------------------------------------------------

=================================================================
r69: release candidate, north antenna repair failed beside a strip
=================================================================

1 Run
=====

``make signoff`` on a clean clone of commit b7d0468 with an empty build
folder, 15:15:32 to 16:01:51 UTC, exit 2. Its inputs against r68 are the
floorplan's cut rows in the core-edge strips without spare groups, the
update band's groups at 120 um, the groups in the face by the block and
the spare lists. CI passed on b7d0468 from a clean clone with an empty
HOME (15:15:37 to 15:24:17 UTC). SRAM figures are estimates.

2 Verdicts
==========

The east floorplan gave SIGNOFF PASS (29 passed), every own check passed
(spare reach 140.0 um) and its hand-off checks passed. The north make
stopped in the second round of the antenna repair::

  antenna: 4 pins to protect
  [INFO DPL-0034] Detailed placement failed on the following 4 instances:
  [INFO DPL-0035]  antenna_buffer_8
  [ERROR DPL-0036] Detailed placement failed.

In the first round one antenna buffer had moved 729.2 um ("since no place
was free nearer"), and the second round's four violations lay on the
first round's own buffer nets. The pins to protect stand where the cut
strip beside H0 had given the repair its free rows.

3 Fix
=====

The strips keep their rows and take two spare groups each, as the strips
beside A2 and B2 have, so that a register legalized into them stays
within reach: 96 groups. At detailed placement of the fix the farthest
register lies 139.9 um (north) and 140.2 um (east) from a group. The
release run is r70.
