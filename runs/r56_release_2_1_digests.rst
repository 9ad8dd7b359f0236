.. ------------------------------------------------------------------
.. r56_release_2_1_digests.rst
.. Release 2.1's digests and the held layout
.. ------------------------------------------------------------------

==================================================
r56: release 2.1's digests and the held layout
==================================================

1 Digests of release 2.1
========================

Release 2.1 was not built again. Its digests were taken from the build
folder of run r55 (commit 9b30563), which was only read. The SHA-256 of
its final DEF, ``8af75def...afb38``, was checked first and equals the one
recorded at the end of r55, as do those of its GDS, netlist and route
choice.

``scripts/base_digest.py write --layers all`` was run with that folder as
``build``, so that the header names ``build/pampero_sic/final.def`` and
``final.gds`` as r55 did. It wrote ``runs/r55_release_2_1_digests.txt``
in 32 s with 4 workers: the SHA-256 of the DEF and the geometry digest of
each of the 52 GDS layers. The check against the same build then passed::

  CHECK PASS 53 digests match runs/r55_release_2_1_digests.txt

``make release-build RELEASE=2.1`` now exports 9b30563, runs its own
``make signoff`` and checks these digests. ``make
release-2.1-digest-fails`` copies a 2.1 layout with one scan flop moved a
site (0.46 um) east, spare_g000_flop0 in the DEF
(``tests/cases/release/moved_flop_def.py``) and the first sdfrtp instance
of the GDS (``tests/cases/eco/moved_cell_gds.py``), and must see the
check fail. On a copy of r55's final DEF and GDS it failed as it must::

  FAIL def      final.def    differs
  CHECK FAIL 18 of 53 digests differ

The DEF and 17 layers differ: the wells, diffusion, poly, licon1, li1,
mcon, met1, the implants, npc, the cell area layer and two
unnamed layers of the cell views (122/16 and 236/0).

2 The dropped ECO branch run again
==================================

In r55 a second ``make`` for the hand-off views ran ``flow/eco.tcl`` and
the three antenna rounds of the ECO branch again, which the judgement had
dropped. Its log opens with the ECO stage, and the stage's input stamp
was rewritten at 03:05 UTC, after the final database (03:02). The stamp
lists the same files with the same contents as 9b30563 today, so which
line differed then cannot be told from the build.

That the branch was reached at all follows from the Makefile of 9b30563.
The hand-off views depend on ``final.gds``, ``final.def``, the final
SPEFs and ``final.odb``, and the final database depends, through its
stamp, on ``route_choice``, which depends on the judgement of both routed
candidates, so on ``10_eco`` to ``10_antenna`` and their parasitics. The
empty ``.SECONDARY:`` makes every target intermediate in GNU make 4.4.1,
so each make that must write a view brings that whole chain up to date
on the way, and every content stamp on it runs, since each depends on
``FORCE``. A changed stamp or a script newer than a file of the branch
(``flow/antenna_fix.tcl``, ``flow/judge.tcl``, ``flow/extract.tcl`` and
the other scripts compared by time) then runs the branch again, although
its result is not used. The own checks reach the same chain through
``final.odb``, ``final.v`` and ``final.def``.

The hand-off views, the own checks, the pictures of the routed block,
the pin table, the spare list and the layout digests now hold the
layout. For these goals the Makefile defines no layout stage. The final
database, DEF, netlist, GDS, the SPEFs at ss, tt and ff and the
synthesized netlist are taken as they stand, and a missing one stops
make with its name. The flow makes the tt SPEF too, so a finished ``make
signoff`` leaves every file that the views read.

3 Evidence on r55's build
=========================

``make -n views-handoff`` and ``make -n own-checks`` were run on a clone
of 9b30563, once with its own Makefile and once with the new one (and the
edge maps that it needs), each with ``BUILD`` set to r55's build folder,
which was mounted read-only for the runs. Under ``-n`` a stamp on
``FORCE`` counts as rewritten, so the old listing shows every stage, not
only the ECO branch that r55 ran. The next table counts the commands
printed.

==================================  ====================  ====================
Commands printed                    9b30563               held layout
==================================  ====================  ====================
views-handoff, lines in all         176                   45
views-handoff, stage scripts        floorplan to finish,  none
                                    eco, 6 antenna
                                    rounds, 2 judges,
                                    7 extractions, GDS
                                    merge
views-handoff, view writers         6                     6
own-checks, lines in all            749                   77
own-checks, stage scripts           every stage, six      none
                                    times over
own-checks, check scripts           3                     3
==================================  ====================  ====================

From the old listing of ``views-handoff``, shortened::

  { sha256sum .../pampero_sic/9_antenna.odb ... } > .../eco/inputs.sha256.new
  ... ECO_SPEF_SS=.../9_antenna.ss.spef ... $(LAYOUT) -exit flow/eco.tcl > .../eco/log
  ... ANTENNA_IN=10_eco ANTENNA_OUT=10_antenna_1 $(LAYOUT) -exit flow/antenna_fix.tcl
  ... JUDGE_STAGE=10_antenna ... $(LAYOUT) -exit flow/judge.tcl
  python3 flow/eco_choice.py --base .../judge/9_antenna.figures --eco .../judge/10_antenna.figures
  ... FINAL_SOURCE=$(cat .../route_choice) $(LAYOUT) -exit flow/finish.tcl

The new listing of ``views-handoff`` opens with the views' stamp and
copies, and no stage::

  { sha256sum .../pampero_sic/final.odb; echo 'final'; } > .../views_handoff/stage.sha256.new
  cp .../pampero_sic/final.gds .../handoff/pampero_sic.gds
  cp .../pampero_sic/final.v .../handoff/pampero_sic.v
  ... VIEW_STAGE=final VIEW_OUT=.../handoff/pampero_sic.lef $(LAYOUT) -exit flow/abstract.tcl

The new listing of ``own-checks`` runs each of the ten checks in turn
and only their own scripts (``scripts/clock_report.tcl``,
``scripts/hold_buffers.tcl``, ``scripts/utilization.tcl``), on
``final.odb``, ``final.v`` and ``final.def``.

4 Not run
=========

``make release-build RELEASE=2.1`` was not run, since it builds release
2.1 again (about 100 minutes), and its digest check has only been run on
r55's own build. ``make release-2.1-digest-fails`` ran on a copy of
r55's final DEF and GDS, not on an export. Neither make of section 3 was
run without ``-n``, and no view or own check was written into r55's
build.
