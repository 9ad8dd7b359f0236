.. ------------------------------------------------------------------
.. r59_north_skew.rst
.. Cause of the north floorplan's clk_core skew, and the trunk trim
.. ------------------------------------------------------------------

=============================================================
r59: cause of the north floorplan's skew, and the trunk trim
=============================================================

1 Run
=====

Analysis of release 2.2's north database (run r58, commit 12519e9), in a
copy of r58's build folder, then a development run of the north
floorplan from the routed-block ECO onwards with the trunk trim of commit
5d65f34. The analysis reads ``final.odb`` with its extracted SPEF at ss
and ff (``make clock-spread FLOORPLAN=north``, ``scripts/clock_spread.tcl``)
and the databases of the balance stage (``6_cts.odb``) and the post-tree
repair (``7_post_cts.odb``) on a fresh global route with the flow's
estimate settings, the basis on which the balance stages decide. No
``signoff run`` was made. Figures at ss are nominal arrivals (mean of
early and late, no derate), as the own clock check takes them; they rest
on typical-only SRAM views where they reach the macro pins, and are
estimates there.

2 Where the registers lie
=========================

clk_core at ss in func on the routed block: 9,876 unscheduled registers
from 2.603 to 3.287 ns, mean 2.815 ns, skew 0.684 ns. By stretch of the
trunk (rib driver), from the same run:

==========================  =========  ===============  ===============  =============
Rib                         Registers  ss (ns)          ff (ns)          Rib input, ss
==========================  =========  ===============  ===============  =============
clk_rib_update_band_0       1,997      2.616 to 3.066   0.955 to 1.102   0.673
clk_rib_update_band_1       1,763      2.636 to 2.978   0.945 to 1.076   0.913
clk_rib_datapath_band_0     2,038      2.603 to 2.930   0.940 to 1.043   0.784
clk_rib_datapath_band_1     714        3.035 to 3.287   1.062 to 1.142   1.198
clk_rib_north_strip_0       1,094      2.694 to 3.055   0.972 to 1.107   0.897
clk_rib_north_strip_1       56         2.944 to 2.956   1.033 to 1.038   1.240
clk_rib_south_strip_0       1          2.844            1.023            0.605
==========================  =========  ===============  ===============  =============

Every register of the datapath band's second stretch (taps 44 to 52,
mostly leaves of the u_eq_demap clock gate clones) lies after every
register outside it but 31 (3.035 to 3.066 ns). 244 registers lie within
0.10 ns of the latest, 2,129 within 0.10 ns of the earliest.

3 Earliest and latest registers
===============================

Earliest, u_sic_ctrl.user_energy[21], at 2.603 ns (extracted)::

  clk_root_3               buf_16     1299.0 um  cell 0.463  wire 0.036  at 0.784
  clk_rib_datapath_band_0  buf_16     1636.5 um  cell 0.638  wire 0.037  at 1.460
  clk_hub_17               buf_16      331.3 um  cell 0.486  wire 0.003  at 1.949
  clk_tap_76               buf_16      316.0 um  cell 0.352  wire 0.005  at 2.306
  clk_leaf_67              buf_8       144.8 um  cell 0.295  wire 0.001  at 2.603

Every cell on it is the tree stage's; no balance cell. Its domain
(clk_leaf_67, 11 registers) stood at 2.647 ns in the balance stage's
estimate and at 2.598 ns (earliest register) on the post-tree database.

Latest, u_eq_demap.g_equalize[0].u_product.im_re[7], at 3.287 ns
(extracted), against the same path on the post-tree database's global
route (latest there u_eq_demap.g_equalize[0].u_product.im_im[14],
3.100 ns):

=========================  ==========  ============================  ============================
Stage                      Cell        Post-tree estimate            Routed, extracted
=========================  ==========  ============================  ============================
clk_root_4                 buf_16      2,555 um, 0.711 + 0.081 ns    2,667.5 um, 0.762 + 0.151 ns
clk_rib_datapath_band_1    buf_16      1,198 um, 0.632 + 0.029 ns    1,239.7 um, 0.674 + 0.032 ns
clk_hub_11                 buf_16      526 um, 0.464 + 0.004 ns      617.0 um, 0.476 + 0.004 ns
clk_tap_52                 buf_16      263 um, 0.421 + 0.010 ns      536.9 um, 0.423 + 0.015 ns
u_eq_gate clone r148       sdlclkp_4   82 um, 0.459 ns               103.0 um, 0.464 ns
Register                               3.100 ns                      3.287 ns
=========================  ==========  ============================  ============================

Of the 0.187 ns, 0.118 ns lies in clk_root_4's stage: its net drives
0.544 pF extracted against 0.450 pF on the global-route estimate
(+21%; clk_root_3 0.182 against 0.194, clk_root_5 0.277 against 0.271,
clk_root_6 0.557 against 0.502), and its wire delay doubles. Global
routing laid the root's westward leg in the die's lowest gcell row on
met3 (862 um of guide from x 2,498 to 1,635 um, and 221 um of met1
guides at its bends), although clocks are given met4 and met5; the
detailed route follows (1,200 um met3, 1,374 um met4, 87 um met1). The
root carries the trunk rule for roots over 2.5 mm (double width and
spacing), which the estimate does not see. No balance cell lies on the
path: the stretch is the latest, so no stage delays it, and the balance
stages pad every other domain up to it on their estimates.

4 Which stage set the spread
============================

On the balance stage's own estimates the domain means ran from 2.608
to 3.106 ns, and on a fresh global route of its database the registers
from 2.609 to 3.121 ns (skew 0.512 ns); after the post-tree repair,
2.598 to 3.100 ns (0.502 ns). The global-route stage's clock trim kept
its domains from 2.627 to 3.100 ns. The balance stages therefore leave
about 0.5 ns, as their tolerances give (taps within 0.20 ns of the
latest tap, domains within 0.35 ns and half a 0.25 ns step of the
latest domain), and routing and extraction add 0.18 ns to the one late
stretch, through its root. At placement the latest register stood behind
a clkdlybuf4s15_1 of the balance stage (plan, section 7.3.1); after
routing that register is not among the latest, and the latest path has
no balance cell.

5 Fix: trunk trim on extracted arrivals
=======================================

The balance has to be taken where the arrivals are extracted: the
routed-block ECO reads the antenna round's SPEF at ss and ff. It now puts
a delay cell ahead of each rib, then hub, then tap whose earliest
register lies more than 0.56 ns before the latest register, the largest
of clkdlybuf4s15_1 and clkbuf_2 that keeps the node's latest register
0.05 ns before the latest at ss and within 0.1 ns of the latest at ff,
where the paths launched from the node's registers keep the step and
0.15 ns of setup at ss and those it captures the fast step and 0.02 ns
of hold at ff in both modes. Hold under 0.05 ns at ff is then repaired
in both modes. The route judge gains a class for skew over 0.62 ns at ss
or ff, so that the ECO is kept where it closes the skew and breaks no
other class; the east floorplan, at 0.603 ns, keeps its routed block
unless its ECO improves another class.

On r58's north database, before the ECO's routing (estimates on the
touched nets), the first trim (aim 0.56 ns) put 35 cells: clkbuf_2 ahead of
clk_rib_datapath_band_0, of hubs 0, 2, 3, 8 and 24, and of 29 taps; four
ribs and four hubs were left to the level below for their span or hold.
The registers then read 2.735 to 3.287 ns at ss (0.552 ns), the latest
at ff 1.170 ns, worst setup at ss +0.615 ns and hold at ff +0.065 ns in
func.

7 East clock power, r55 against r58
===================================

Sign-off's tt power of release 2.1 (r55, east) and of release 2.2's east
floorplan (r58), compared by clock cell class and by net with
``make clock-power-compare COMPARE_BASE=<r55 sign-off folder>`` on r58's
sign-off folder (``scripts/clock_power_compare.py``, which reads
``power/instances.tsv``, the activity and the final DEF of each run;
r55's sign-off folder was kept). The clock network takes 19.720 mW in
r55 and 20.280 mW in r58 (+0.560 mW).

Nothing in the activity or the design moves it: both activity runs have
the same periods (11.111, 36.17 and 20.0 ns) and port rates, the same
10,612 toggling register clock pins with the same 1.313 mW of clock-pin
load, no hold buffer on a clock net, and the 8 added spare flops have
their clocks tied low (rate 0). The difference lies in the clock cells:

===================================================  ===============  =========
Class                                                Cells            mW
===================================================  ===============  =========
clock_step delay cells (clkbuf_2)                    90 -> 188        +0.367
tap_step and tap delay cells                         103 -> 114       +0.057
hubs                                                 30 -> 33         +0.086
ribs and roots (same cells, 2,765 um more wire)      17 -> 17         +0.089
taps                                                 119 -> 123       -0.019
macro offset and route-stage delay cells             45 -> 52         +0.017
clk_fe and clk_mac trees                             68 -> 53         +0.023
register clock gate clones                           1,559 -> 1,536   -0.059
Total                                                                 +0.560
===================================================  ===============  =========

Cause: the balance stage steps every domain more than 0.35 ns and half a
step before the latest domain. r58's latest domain at the balance (the
u_recon gate clones under clk_tap_81, on the update band's second
stretch, whose root clk_root_6 is 2,808 um against 2,554 um in r55 and
whose tap net is 637 um) stood at 3.327 ns against r55's 3.264 ns, and
the 63 ps raised the target: the first pass added 169 steps where r55's
target would have added 53 on the same means. The tree and balance
scripts are the same; the placement moved (54,795 of 83,859 common
instances, 66.5 um on average) with the added spare groups and the
edge-map floorplan, pin and grid scripts, whose shares were not
separated. It is the same mechanism as in the north floorplan: a long
stretch under the trunk rule sets the target that the others are padded
to. It is not a defect of release 2.2 (the workload power of 84.1 mW
stands against the 100 mW goal, and the clock network has no limit of
its own); a balance target that does not follow a single late stretch,
as the trunk trim of section 5 gives on extracted arrivals, would lower
it, by up to about 0.37 mW on the stage's rule (an estimate from the
logs, not a run). The check refused a power table cut off at line 22
(``tests/cases/power/cut_off_instances.tsv``), one with rows dropped and
a missing activity file (``make clock-power-compare-fails``). Sign-off's
own skew figure for r58 east (0.722 ns in its report, against 0.603 ns
by the own clock check) was not analysed.

8 Routed trials of the trim
===========================

Each trial ran the north floorplan's routed-block ECO on r58's
``9_antenna`` database and its SPEF, then the three antenna rounds, the
extraction at ss and ff and the route judge (``make FLOORPLAN=north
build/north/pampero_sic/route_choice``), with 8 threads. Figures are
extracted; "own clock check" is ``make clock-report`` on ``10_antenna.odb``.
No sign-off was run on them.

=======================================  ================  ================  ================  ================
Figure                                   r58 (routed)      Trial 1           Trial 2           Trial 3
=======================================  ================  ================  ================  ================
trim aim, hold repair below              none              0.56, 0.05 ns     0.50, 0.05 ns     0.50, 0.08 ns
delay cells of the trim                  0                 35                42                42
cells new or resized, nets routed again  n/a               48, 86            55, 100           829, 1,452
routing markers after the ECO            0                 0                 0                 0
skew ss / ff (judge)                     0.684 / 0.207     0.626 / 0.207     0.575 / 0.207     0.578 / 0.214
earliest / latest register at ss         2.603 / 3.287     2.661 / 3.287     2.712 / 3.287     2.711 / 3.289
route judge                              n/a               ECO kept          ECO kept          ECO kept
insertion ss late derate / ff            3.451 / 1.199     not read          3.473 / 1.267     3.496 / 1.271
S1 func ss / ff                          +0.234 / +0.070   not read          +0.160 / +0.042   +0.161 / +0.042
S1 shift ss / ff                         +0.226 / +0.065   not read          +0.165 / +0.042   +0.166 / +0.042
setup func ss (flow's measure)           +0.645            not read          +0.393            +0.372
hold ff, func / shift                    +0.098 / n/a      not read          +0.046 / +0.046   +0.144 / +0.144
hold buffers                             220, 912 um2      not read          not read          948, 4,068 um2
=======================================  ================  ================  ================  ================

Trial 1 left the skew at 0.626 ns: its earliest register
(u_fec_link.u_llr_skid.out_data[22], 2.661 ns) sits on clk_hub_23, which
was not trimmed, beside the trimmed clk_hub_24 on the north strip's rib.
The delay cell's input takes less load off the rib than the buf_16 it
stands before, so the untrimmed sibling came 0.033 ns earlier than
before. Trial 2 aims 0.50 ns under the latest register (0.12 ns under the
target) and trims every rib, hub and tap that qualifies: its earliest
register, u_recon.g_turn[1].u_corner_turn.bits[16][20] at 2.712 ns, lies
behind clk_tap_88's tree delay cell, a tap_step, and the trim's
eco_trunk_step_28; the latest is unchanged (u_eq_demap, 3.287 ns, the
path of section 3). Skew, insertion and S1 meet the targets of the
release; hold at ff came to +0.046 ns in both modes, 4 ps under the
0.05 ns target, where the ECO's estimates had read +0.065 ns (func) and
+0.054 ns (shift), so its hold repair (below 0.05 ns) did not start.
Commit 86c8ffe repairs hold below 0.08 ns to 0.10 ns. Trial 3 ran with
it: the same 42 trim cells, hold at ff +0.144 ns in both modes after
extraction, skew 0.578 ns at ss and 0.214 ns at ff, insertion 3.496 ns
(late derate) and 1.271 ns, S1 +0.161 ns and +0.042 ns in func, the ECO
kept by the judge with no class worse. The hold repair put 948 hold cells
(4,068 um2, 0.57% of the cell area) against r58's 220 (912 um2); a
repair that stops nearer 0.05 ns would use fewer. Trial 3 meets every
target of release 2.2.1 that the flow measures; its sign-off, the own
checks and the east floorplan with the same scripts have not been run,
and no release has been made with it.

The flow's setup at ss (its own measure, which read +0.645 ns where
sign-off read +0.413 ns on r58) fell to +0.393 ns: the trim moves
launching registers later, within the guard of 0.15 ns more than the
step that each node's own paths kept before the trim, taken on
estimates.
