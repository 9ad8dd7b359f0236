.. ------------------------------------------------------------------
.. r41_revision1_trials.rst
.. Development runs of metal revision 1 on the release 1.3 layout
.. ------------------------------------------------------------------

=====================================================
r41: metal revision 1, development runs
=====================================================

1 Run
=====

Metal revision 1 (plan, section 15) was developed on a copy of the build
of release run r39, made at commit dd6abe7, with the change file
``eco/fec_timeout.tcl`` and the patches ``eco/rtl.patch`` and
``eco/tb.patch``, on working copies that became commits 9e4dcd6 to
241582d. The stage, the XOR, the revision's sign-off (its own
``--out``), the revision's own checks and the bad inputs of the bench ran
on that build. The build folder was later lost with the machine's cache,
so this record keeps the figures that were read from its reports and no
log excerpts; the release run r42 repeats every step from a clean
checkout. SRAM figures rest on typical-only views and are estimates.

2 Stage
=======

The metal-only stage took the seven spare cells of group 058 that plan
section 15.2 lists, made 7 nets and moved 3 pins of design cells, and
routed 21 nets again in about two minutes, with no marker, antenna
violation or hole. The XOR of the 28 layers below mcon against the base
GDS found no difference.

3 Sign-off of the revision
==========================

``signoff run signoff/pampero_sic_eco.toml`` with its own ``--out``
(22 min 32 s) passed all 29 checks of the block, [frozen] included
(base_layers 0 changes against the base DEF), and gave SIGNOFF OPEN on
its two goals, cells_added 1 and cells_removed 1, and an error of
``--record`` only because ``runs/signoff.csv`` held no row of the
revision yet. Its figures:

=======================  ===================================================
Figure                   Value
=======================  ===================================================
Setup, func              ss +0.554 ns, tt +1.623, ff +2.084
Setup, shift             ss +5.236 ns, tt +9.388, ff +10.906
Hold, both modes         ff +0.098 ns, ss +0.417, tt +0.186
Equivalence              10,579 of 10,579 registers against the patched
                         synthesis netlist
RTL against netlist      9,445 of 10,585 next states proved, the rest by
                         random simulation with 0 differences
Power at tt              112.918 mW
Static IR drop           0.27%
Coverage                 97.74% lines, 95.75% branches
Mutants                  90% (27 of 30) all, 85% (17 of 20) control
=======================  ===================================================

4 Cell counts by instance name
==============================

Sign-off counts cells added and removed by instance name. The spare flop
``spare_g058_flop0`` takes the name of the RTL register
``u_reg_port.sticky[3]``, so it counts as one cell added and one removed,
while [frozen] base_layers, which compares master and place, finds no
change. Two trials tried the spare's own name:

- zz2, ``--only equiv,goals``: equivalence 10,579 of 10,579 and both
  counts 0;
- zz3, ``--only rtl``: 9,443 of 10,585 next states proved, two fewer,
  since the proof then cannot match the new register by name.

The rename stays, as the integration notes and the change need the
register's name in the netlist. The two goals are listed as pending rows
whose reason starts with 'tool:', and ``make eco-cells``, which compares
cells by master, place and orientation, stands in for them: 0 cells
added, 0 removed, 0 moved.

5 Own checks of the revision
============================

``make eco-own-checks`` passed:

- scan shift on the revision's netlist: chain 1 has 1,323 cells (1,322
  in release 1.3), the new cell at place 980 from scan_in[1], between
  ``sticky[2]`` and ``count_win_ok[0]``; the other chains unchanged;
- four-state simulation after reset on the patched RTL and the netlist;
- clock report: clk_core insertion ss 3.321 ns, ff 1.199 ns, skew 0.483 /
  0.162 ns;
- hold buffers: 199 cells, 0.13%;
- spare cells: every listed cell in place, the seven of revision 1 held
  to their use;
- clock network power at tt: 16.673 mW against 16.668 mW for the base
  (+0.005 mW, on clk_leaf_57, 32.72 to 37.15 uW, the new flop's load).

Slack of the new nets (``make revision-paths``):

====================  ==============  ==============
Net                   Setup, ss       Hold, ff
====================  ==============  ==============
eco1_read_3           +5.843 ns       +0.459 ns
eco1_read_4(_n)       +6.039 ns       +0.637 ns
eco1_fec_timeout      +10.366 ns      +0.361 ns
eco1_clear_n          +7.116 ns       +1.117 ns
eco1_next(_n)         +7.116 ns       +0.377 ns
====================  ==============  ==============

eco1_fec_timeout reaches count_win_ok[0]/SCD in shift with +47.033 ns of
setup slack.

6 Bad inputs
============

``make eco-bench-fails`` passed. The patched bench on the RTL of release
1.3 failed with ``STATUS.FEC_TIMEOUT after a time-out`` and ``CONFIG.REVISION
reads 0, expected 1``; on the copy in which the clear wins it failed with
``STATUS.FEC_TIMEOUT after W1C at the time-out edge ... reads 0x00000000,
expected 0x00000008``. Equivalence on a change file with the mux's select
on ``_007631_`` failed with ``fail registers: 1 of 10579 ...
u_reg_port.reg_rdata[3]``.
