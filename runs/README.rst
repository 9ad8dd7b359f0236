.. ------------------------------------------------------------------
.. README.rst
.. Table of flow and sign-off runs
.. ------------------------------------------------------------------

===================
Pampero-SIC runs
===================

1 Runs
======

Each run that decided something has a record in this folder. The table
gives the stage that each run reached and its main figures. Slack is in ns
at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, in the functional
mode unless stated, with ideal clocks before the tree. Figures that rest on
the SRAM macros' typical-only timing views are estimates. Overflow counts
the global router's congested edges; the detailed route of every routed
run ended with no markers.

======  ========  ===================  ==========  ========  ======  ========  =====  ==========  ==============================
Run     Commit    Stage reached        WNS         TNS       Hold    Overflow  DRC    Area (um2)  Record
======  ========  ===================  ==========  ========  ======  ========  =====  ==========  ==============================
r01     1cbfb84   synthesis, LANES 4   n/a          n/a       n/a     n/a       n/a    536,744     ``r01_first_synthesis.rst``
r02     62fee30   detailed placement   +0.583      0         +0.112  none      n/a    622,217     ``r02_first_placement.rst``
r03     1cbfb84   mutant check         n/a         n/a       n/a     n/a       n/a    n/a         ``r03_elaborated_mismatch.rst``
r04     db66f3b   mutant check         n/a         n/a       n/a     n/a       n/a    n/a         ``r04_mutants.rst``
r05     62fee30   full sign-off        -3.473      n/a       -0.806  none      65     644,373     ``r05_first_signoff.rst``
r06     24bf4d2   full sign-off        -0.716      -1.96     +0.082  2 edges   0      655,790     ``r06_back_end.rst``
r07     12f29fa   ECO, part sign-off   -0.333      -0.394    +0.086  n/a       0      656,117     ``r07_eco.rst``
r08     c6406a5   full sign-off        -0.716      -1.96     +0.082  2 edges   0      655,790     ``r08_final_signoff.rst``
r09     7a69f7c   routed, extracted    -1.815      -3.456    +0.089  28        n/a    661,509     ``r09_floorplan_tree.rst``
r10     02f8e58   routed, ECO judged   +0.227      0         +0.076  211       n/a    663,890     ``r10_channels_eco.rst``
r11     02f8e58   full sign-off        +0.419      0         +0.104  n/a       0      n/a         ``r11_tree_signoff.rst``
r12     af18321   partial sign-off     +0.419      0         +0.104  n/a       n/a    690,331     ``r12_routed_checks.rst``
r13     3680437   full sign-off        +0.472      0         +0.101  155       0      684,508     ``r13_release_candidate.rst``
r14     06d0103   release 1.0          +0.472      0         +0.101  155       0      684,508     ``r14_release.rst``
r15     wc        tree, balance        n/a         n/a       n/a     n/a       n/a    672,122     ``r15_tree_chained_ribs.rst``
r16     wc        routed, ECO judged   +0.287      0         +0.103  231       0      682,172     ``r16_tree_roots.rst``
r17     wc        tree, balance        n/a         n/a       n/a     n/a       n/a    673,750     ``r17_tree_near_root.rst``
r18     wc        tree, balance        n/a         n/a       n/a     n/a       n/a    673,094     ``r18_tree_seven_roots.rst``
r19     wc        tree, balance        n/a         n/a       n/a     n/a       n/a    n/a         ``r19_tree_balance.rst``
r20     af6a4b2   sign-off, stopped    +0.291      0         +0.112  n/a       n/a    691,413     ``r20_routed_trial.rst``
r21     a55cc3a   full sign-off        +0.191      0         +0.090  147       1      676,292     ``r21_routed_nine_roots.rst``
r22     a938fa2   release 1.1          +0.511      0         +0.109  118       0      680,031     ``r22_release.rst``
r23     f27f12b   global route         +0.153      n/a       n/a     119       n/a    n/a         ``r23_outline_trial.rst``
r24     495abc8   full sign-off        +0.399      0         +0.098  112       0      n/a         ``r24_outline_routed.rst``
r25     7bbc6a4   full sign-off        +0.421      0         +0.094  n/a       0      n/a         ``r25_antenna_miss.rst``
r26     cdf3444   antenna rounds       n/a         n/a       n/a     122       n/a    n/a         ``r26_antenna_rounds.rst``
r27     3cfd8c3   release 1.2          +0.421      0         +0.094  122       0      686,954     ``r27_release.rst``
r28     wc        global route         n/a         n/a       n/a     158       n/a    n/a         ``r28_routability_trial.rst``
r29     fead5fe   full sign-off        +0.530      0         +0.090  310       0      686,890     ``r29_spare_cells.rst``
r30     wc        full sign-off        +0.622      0         +0.099  12        0      690,969     ``r30_update_band.rst``
r31     wc        global route         +0.170      n/a       n/a     64        n/a    n/a         ``r31_mouth_keepout.rst``
r32     wc        global route         +0.013      n/a       n/a     29        n/a    n/a         ``r32_wider_mouth.rst``
r33     wc        global route         +0.050      n/a       n/a     21        n/a    n/a         ``r33_r35_release_outline_trials.rst``
r34     wc        global route         +0.063      n/a       n/a     4         n/a    n/a         ``r33_r35_release_outline_trials.rst``
r35     wc        global route         +0.016      n/a       n/a     91        n/a    n/a         ``r33_r35_release_outline_trials.rst``
r36     f6c3386   full sign-off        +0.622      0         +0.099  12        0      690,969     ``r36_clean_candidate.rst``
r37     wc        clock report         n/a         n/a       n/a     n/a       n/a    n/a         ``r37_test_taps.rst``
r38     40e87fa   full sign-off        +0.554      0         +0.098  14        0      684,971     ``r39_release.rst``
r39     dd6abe7   release 1.3          +0.554      0         +0.098  14        0      684,971     ``r39_release.rst``
r40     dd6abe7   metal-only ECO       +0.554      0         +0.098  n/a       0      684,971     ``r40_eco_rehearsal.rst``
r41     wc        metal revision 1     +0.554      0         +0.098  n/a       0      684,971     ``r41_revision1_trials.rst``
r42     eacc1c4   release 1.4          +0.554      0         +0.098  n/a       0      684,971     ``r42_release.rst``
r43     5543590   metal revision 1     +0.554      0         +0.098  n/a       0      684,971     ``r43_revision1_name.rst``
r44     4fd7cc0   release 1.4.1        +0.554      0         +0.098  n/a       0      684,971     ``r44_release.rst``
r45     wc        90 MHz, full pass    +0.288      0         +0.109  163       0      707,657     ``r45_speed_grade_trials.rst``
r45b    wc        90 MHz, bands 23/25  +0.384      0         +0.103  38        0      703,518     ``r45_speed_grade_trials.rst``
r46     fb3c041   release 1.4.1 again  +0.554      0         +0.098  14        0      684,971     ``r46_release_1_4_1_rebuild.rst``
r47     fb3c041   synthesis by unit    n/a         n/a       n/a     n/a       n/a    n/a         ``r47_cell_counts.rst``
r48     e1e769d   full sign-off        +0.600      0         +0.102  38        0      703,518     ``r48_release_candidate.rst``
r49     2153315   release 2.0          +0.404      0         +0.099  27        0      701,001     ``r49_release.rst``
r50     61566c6   releases 2.0, 1.3    +0.404      0         +0.099  27        0      701,001     ``r50_release_rebuilds.rst``
r51     2153315   power split          n/a         n/a       n/a     n/a       n/a    n/a         ``r51_power_split.rst``
r52     wc        placed trials, pass  +0.186      0         +0.098  18        0      712,463     ``r52_gated_rtl_trials.rst``
r53     fc3560d   full sign-off        +0.114      0         +0.077  10        0      712,517     ``r53_release_candidate.rst``
r54     2be93ca   full sign-off        +0.391      0         +0.068  6         0      713,661     ``r54_release_candidate.rst``
r55     9b30563   release 2.1          +0.396      0         +0.093  5         0      715,364     ``r55_release.rst``
r56     9b30563   digests of r55       n/a         n/a       n/a     n/a       n/a    n/a         ``r56_release_2_1_digests.rst``
r57     wc        trials, both plans   +0.681      0         +0.092  3         0      720,521     ``r57_floorplan_trials.rst``
r57n    wc        north floorplan      +0.645      0         +0.098  6         0      718,440     ``r57_floorplan_trials.rst``
r58     12519e9   release 2.2, east    +0.635      0         +0.102  3         0      720,521     ``r58_release.rst``
r58n    12519e9   release 2.2, north   +0.413      0         +0.087  6         0      718,440     ``r58_release.rst``
r59     1eeb899   north ECO trial 1    n/a         0         n/a     n/a       0      n/a         ``r59_north_skew.rst``
r59b    85b00e4   north ECO trial 2    +0.393      0         +0.046  n/a       0      n/a         ``r59_north_skew.rst``
r59c    86c8ffe   north ECO trial 3    +0.372      0         +0.144  n/a       0      n/a         ``r59_north_skew.rst``
r60     297ff33   release 2.2.1 east   +0.635      0         +0.102  3         0      720,521     ``r60_release.rst``
r60n    297ff33   release 2.2.1 north  +0.628      0         +0.134  6         0      721,860     ``r60_release.rst``
r61     297ff33   north rehearsal      +0.628      0         +0.134  n/a       0      721,860     ``r61_north_rehearsal.rst``
r62     acfe70e   release 2.2 rebuilt  +0.635      0         +0.102  3         0      720,521     ``r62_release_2_2_rebuild.rst``
======  ========  ===================  ==========  ========  ======  ========  =====  ==========  ==============================

Runs r15 to r19 ran on the uncommitted working copy (wc) that became
commits 274c839 and c77406b, r15 and r16 from the placed database of r14
and r17 to r19 from a placement with the met4 straps ended at the core,
and their records give the changes that each tried. Slack at the balance
stage is not given, since the clock-gate enables are repaired only after
it. r20 was stopped in its DRC step once r21 had started. The slack of
r16 and r20 is the flow's on extracted parasitics, and that of r21 and
r22 the sign-off command's, as is that of r24, r25 and r27; r23's is the
flow's at global route. From r23 on, the overflow is the global router's
after repair, in tracks over the adjusted capacity, and the cell area was
not read before the build folders of r23 to r25 were lost with the
machine's cache (their records give the utilization instead), while r26
stopped at the antenna rounds. r28 ran on
commit c9e834a with the one change to the working copy (wc) that its
record gives, which was dropped. r30 to r32 ran on working copies of the
spare-cell flow with the floorplan change that each record gives (r30's
became commit 4add98c), r33 to r35 on working copies of commit 217ff35,
and r37 on a working copy with the change of commit 40e87fa; the slack of
the global-route trials is the flow's at ss before the repair on routes.
r41 ran on working copies of the metal revision (commits 9e4dcd6 to
241582d) on a copy of the build of r39, and its folder was lost with the
machine's cache. The figures of r41 and r42 are those of metal revision 1,
whose base layer r42 rebuilt identically to r39 (14 tracks of overflow).
r43 ran on a working copy with the content of commit 5543590 on a copy of
the build of r42, and remade only the metal-only stage and what follows
it. r43 and r44 are metal revision 1 with the spare flop under its own
name, on the same base.
r45 ran on working copies whose content is that of commits be0adbc to
e0cd513 (the record gives each part), in one build folder and three trial
folders that took its synthesized netlist; its first full pass was signed
off without ``--record`` (sign-off's slack and hold), and trial b (r45b)
was taken to GDS with the flow's own final timing. From r45 on the
period is 11.111 ns. r46 exported commit 4fd7cc0 and rebuilt release
1.4.1 with that commit's own flow; its figures equal those of r44, its
overflow that of r39.
r48 failed sign-off on one clock pin's slew and stopped before the own
checks; r49, with the clock roots' wider wires, is release 2.0.
r50 exported 2153315 and dd6abe7 and rebuilt releases 2.0 and 1.3 with
their own flows; its figures are release 2.0's, equal to r49's. r51 split
the power of r50's sign-off. r52 ran on working copies of commits a9f312b
to cc5c34a for the placed trials and of fd46198 with the partial blockage
for its global route and full pass (signed off without ``--record``); its
overflow is that of the blockage copy, against 4 tracks without it. r53
and r54 failed sign-off on the clock slew at tt of one and two gate
clones and stopped before the own checks; r55 is release 2.1.
r56 took release 2.1's digests from r55's own build. r57 ran in a
working copy whose layout inputs equal those of 12519e9, and its rows
give the flow's own reports (no sign-off was run); r57n is its north
floorplan. r58 is release 2.2, whose rows give each floorplan's
sign-off. r59 analysed the north tree on r58's database and ran the
routed-block ECO with the trunk trim on it; its rows give the flow's
figures on extraction (no sign-off was run), r59 with the trim's first
aim, r59b with the aim of 85b00e4 and r59c with the hold repair of
86c8ffe; each row's commit names its ECO script. r60 is release 2.2.1, whose rows give each
floorplan's sign-off; its east layout equals r58's digest for digest.
r61 signed off the north metal-only rehearsal with [frozen] on r60's
north base, in a copy of r60's build. r62 rebuilt release 2.2 from
12519e9 by ``make release-build RELEASE=2.2``; both floorplans' DEF and
52 GDS layers equal r58's digests, and the exported commit's sign-off
passed in both; its row gives the east floorplan's figures, r58's.

2 Power
=======

The workload power at tt of the runs that changed it is split below in
mW, as ``make power-split`` gives it from sign-off's tables: the SRAM
adder of the specification, the SRAMs' own Liberty power, the clock
network and the other cells.

======  ==========  =============  =======  ======  =======
Run     SRAM adder  SRAM Liberty   Clock    Other   Total
======  ==========  =============  =======  ======  =======
r51     45.000      43.380         19.992   18.093  126.465
r52     45.000       4.928         19.700   16.197   85.826
r53     45.000       4.930         20.006   13.768  83.704
r54     45.000       4.928         19.718   13.815  83.461
r55     45.000       4.928         19.720   13.817  83.466
r58     45.000       4.928         20.280   13.847  84.056
r58n    45.000       4.929         18.862   13.706  82.498
r60     45.000       4.928         20.280   13.847  84.056
r60n    45.000       4.929         19.029   13.720  82.679
======  ==========  =============  =======  ======  =======

