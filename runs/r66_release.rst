.. ------------------------------------------------------------------
.. r66_release.rst
.. Release 2.3, both floorplans from a clean clone
.. ------------------------------------------------------------------

=========================================================
r66: release 2.3, both floorplans signed off, north miss
=========================================================

1 Run
=====

``make signoff`` on a clean clone of commit e5ab47d with an empty build
folder ran from 11:10:03 to 12:08:14 UTC (58 min) and exited 2. It synthesized once
and then built, signed off and checked the east and the north floorplan
side by side, each in a make of its own with its own build folder,
configuration, ``--record`` and own checks. The thread count is 8 in
every layout tool and in each sign-off. SRAM figures rest on typical-only
views and are estimates. CI (``.ci/run``) passed on e5ab47d from a clean
clone with an empty HOME in 9 min 22 s (11:10:07 to 11:19:29 UTC).

The inputs that changed against release 2.2.1 (297ff33) are the RTL
(c154b3c, 4e88edd), the reset bench and the turnaround bench's new runs,
the false path from the core clearing flag to fe_ready in ``func.sdc``,
the crossing list, ``flow/views_sdc.tcl`` (ad9e50c), the trunk trim in
``flow/eco.tcl`` (2e938ac) and the committed spare lists and pin tables
(f0b92a0). Its layout equals that of the candidate r64 at 4e88edd, whose
inputs differ only in those lists and in comments (section 3).

2 Verdicts
==========

::

  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: east floorplan, layout held: yes
  all hand-off checks passed
  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  MISS  ss clk_core insertion delay 4.141 ns over 3.8 ns
  MISS  ss clk_core skew 1.318 ns over 0.7 ns
  own checks failed: clock-report

``signoff/pending`` is empty. The east floorplan wrote its digests
(``runs/r66_east_digests.txt``) and its hand-off views, all checked, in
the run. The north make stopped at its own clock check, which misses in
shift (section 4). Its digests (``runs/r66_north_digests.txt``) were then
written with ``make layout-digests views-handoff FLOORPLAN=north`` on the
held layout; that make wrote every view up to the pin table and stopped
at the skew schedule, whose writer refuses the clock report's MISS lines
(``unparsed line: MISS  ss clk_core insertion delay 4.141 ns over 3.8
ns``), so the north skew schedule, manifest and hand-off check were not
made. The route judge kept the ECO in the east floorplan (skew over
0.62 ns from 0.012 to 0) and dropped it in the north one (no class
improved).

3 Reproduction of r64
=====================

Every figure of both floorplans' sign-off equals that of the candidate
r64 (``runs/r64_release_candidate.rst``), whose inputs differ only in the
spare lists and pin tables and in comments, and every own check but the
spare check gave the same lines. The spare check passes here on the
lists written from r64.

4 Figures
=========

Sign-off's and the own checks' figures of both floorplans are given below.

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.467 / +1.952 / +2.604    +0.216 / +2.172 / +2.791
setup, shift, ss / tt / ff                 +6.488 / +9.895 / +11.173   +6.917 / +10.222 / +11.441
hold, func, ff / ss / tt                   +0.139 / +0.561 / +0.261    +0.076 / +0.155 / +0.102
hold, shift, ff / ss / tt                  +0.139 / +0.602 / +0.261    +0.076 / +0.155 / +0.102
clk_core insertion, func, ss late / ff     3.643 / 1.327 ns            3.427 / 1.191 ns
clk_core insertion, shift, ss late / ff    3.643 / 1.327 ns            4.141 / 1.503 ns (miss)
clk_core skew, func ss / ff                0.564 / 0.204 ns            0.611 / 0.201 ns
clk_core skew, shift ss / ff               0.564 / 0.227 ns            1.318 / 0.503 ns (miss)
S1 against +0.25, func ss / ff             +0.175 / +0.064 ns          +0.198 / +0.057 ns
S1 against +0.25, shift ss / ff            +0.181 / +0.063 ns          +0.138 / +0.034 ns
clk_fe insertion, ss / ff                  1.697 / 0.627 ns            3.207 / 1.144 ns
clk_mac insertion, ss / ff                 1.520 / 0.556 ns            1.422 / 0.522 ns
clock slew at tt                           137.9 ps                    121.3 ps
hold buffers                               665 cells, 2,796.4 um2,     171 cells, 1,069.8 um2,
                                           0.39%                       0.15%
IR drop, worst rail                        0.19% (3.49 mV)             0.19% (3.35 mV)
power at tt (workload)                     83.45 mW                    84.28 mW
cells synthesized / routed                 51,789 / 64,379             51,789 / 63,187
utilization at the floorplan / routed      46.06% / 53.19%             46.05% / 53.10%
spare reach, worst / 99%                   141.1 / 124.9 um            144.3 / 124.4 um
global-route overflow                      10 tracks on 9 edges        49 tracks on 48 edges
DRC, LVS, antenna                          clean                       clean
scan chains                                8, 1,327 and 1,328          8, 1,327 and 1,328
                                           cells, 96 of 96 bits        cells, 96 of 96 bits
short-payload run / iteration / 4 users    1,216 / 1,314 / 13,509      the same
coverage lines / branches                  97.9% / 96.1%               the same
mutants all / control                      86.7% / 90%                 the same
RTL check, next states proved              9,482 of 10,644             the same
=========================================  ==========================  ==========================

The north floorplan's miss is that of r64, section 3: its ingress
registers lie about 1,100 um from the front-end pins, the clk_fe tree
over them takes five levels of clkbuf_16, and in shift, behind the clock
mux's tap on the earliest clk_core root, they come at 3.944 ns (4.141 ns
with the late derate) against 2.626 ns for the earliest clk_core
register. Sign-off's clock checks pass, and setup and hold in shift
pass with the clocks as they are. Six mutants survive the design's own
bench (rtl/cmul_pipe.sv:70, rtl/clk_gate.sv:13, rtl/recon.sv:152,
rtl/fe_ingress.sv:324, rtl/bit_supply.sv:129 and 144); the bars are met.

5 Power
=======

``make power-split`` on the run's sign-off gives, in mW, east and north:
SRAM adder 45.000 and 45.000, SRAM Liberty power 4.929 and 4.928, clock
network 19.538 and 20.665 (578 balance delay cells north, 220 east),
unit registers 10.041 and 10.068, unit logic 3.946 and 3.615, totals
83.454 and 84.276 (run on r64's identical sign-off).

6 Hand-off reference pins
=========================

``build/views_handoff/reference_MODE.txt`` of each floorplan gives the
delivered reference pin of each clock and sign-off's pin at each corner,
with each one's offset from the mean arrival of the clock's registers on
the flow's extraction, in ps. The delivered pins lie within 3.0 ps of the
mean at every corner in both floorplans. Sign-off takes its pin with one
corner loaded and its own extraction; those pins lie up to 34.3 ps from
the mean on the flow's extraction, and 111.4 ps for clk_fe at ss in the
north floorplan, whose clk_fe registers spread 0.208 ns. The delivered
file therefore names a different pin from sign-off's at every corner, and
the two references differ by the sum of their offsets, up to 113.6 ps.

=====  ========  ======  =================  ================  =================  ================
Mode   Clock     Corner  East delivered     East sign-off     North delivered    North sign-off
=====  ========  ======  =================  ================  =================  ================
func   clk_core  ss      -2.6               +30.5             -2.6               +4.8
func   clk_core  tt      -1.1               +4.2              -2.6               +21.3
func   clk_core  ff      +2.1               +11.8             +3.0               +3.9
func   clk_fe    ss      -0.0               +0.7              +2.2               -111.4
func   clk_fe    tt      +0.3               -1.2              -1.7               +14.2
func   clk_fe    ff      +0.3               -0.9              -0.2               +8.3
func   clk_mac   ss      -0.2               -0.6              -0.1               -0.2
func   clk_mac   tt      -0.1               +0.5              +0.1               -0.2
func   clk_mac   ff      +0.1               +0.2              +0.1               +0.7
shift  clk_core  ss      -0.8               +4.4              +1.1               +34.3
shift  clk_core  tt      -1.8               +18.1             -1.8               -23.9
shift  clk_core  ff      +2.0               +13.8             +1.8               +2.1
=====  ========  ======  =================  ================  =================  ================

7 Not run
=========

The north skew schedule, manifest and hand-off check (section 2). No
metal-only rehearsal ran on this release's bases. Releases 1.0 to 1.2,
2.1 and 2.2.1 were not rebuilt.
