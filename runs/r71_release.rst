.. ------------------------------------------------------------------
.. r71_release.rst
.. Release 2.4, both floorplans from a clean clone
.. ------------------------------------------------------------------

==================================================
r71: release 2.4, both floorplans signed off
==================================================

1 Run
=====

``make signoff`` on a clean clone of commit 5a73e7c with an empty build
folder ran from 17:06:04 to 17:55:48 UTC (50 min) and exited 0. It
synthesized once and then built, signed off and checked the east and the
north floorplan side by side, each with its own build folder,
configuration, ``--record``, own checks, digests and hand-off views. The
thread count is 8 in every layout tool and in each sign-off. SRAM figures
rest on typical-only views and are estimates. CI (``.ci/run``) passed on
5a73e7c from a clean clone with an empty HOME in 7 min 40 s (17:06:07 to
17:13:47 UTC).

The inputs that changed against release 2.3 (e5ab47d) are the locked
bench's power-up wait (46d1d17), the payload record of ``fec_link`` with
the turnaround bench's run reset_flight_fe and its bad input (4745787),
the trees behind the clock muxes, their leaf trim and test taps and the
ingress region (03afaad, 5a73e7c), the spare groups and lists (b7d0468,
33ca093) and the routed-block ECO's setup margin (5a73e7c). The
candidates r68, r69 and r70 are no releases.

2 Verdicts
==========

::

  SIGNOFF PASS pampero_sic_north: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: north floorplan, layout held: yes
  all hand-off checks passed
  SIGNOFF PASS pampero_sic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  own checks passed
  views-handoff: east floorplan, layout held: yes
  all hand-off checks passed

``signoff/pending`` is empty. Both floorplans wrote their digests
(``runs/r71_east_digests.txt`` and ``runs/r71_north_digests.txt``), their
hand-off views with the skew schedule and manifest, and passed the
hand-off check in the run. The route judge kept the ECO in the north
floorplan (skew over 0.62 ns from 0.082 to 0.007 ns, no class worse) and
dropped it in the east one (no class improved).

3 Figures
=========

Sign-off's and the own checks' figures of both floorplans are given below.

=========================================  ==========================  ==========================
Figure                                     East                        North
=========================================  ==========================  ==========================
setup, func, ss / tt / ff                  +0.405 / +1.918 / +2.525    +0.369 / +2.111 / +2.726
setup, shift, ss / tt / ff                 +7.031 / +10.174 / +11.376  +6.905 / +10.119 / +11.323
hold, func, ff / ss / tt                   +0.097 / +0.406 / +0.197    +0.140 / +0.556 / +0.263
hold, shift, ff / ss / tt                  +0.097 / +0.482 / +0.197    +0.120 / +0.556 / +0.233
clk_core insertion, func, ss late / ff     3.385 / 1.230 ns            3.433 / 1.238 ns
clk_core insertion, shift, ss late / ff    3.385 / 1.230 ns            3.433 / 1.238 ns
clk_core skew, func ss / ff                0.475 / 0.186 ns            0.627 / 0.235 ns
clk_core skew, shift ss / ff               0.475 / 0.186 ns            0.695 / 0.244 ns
S1 against +0.25, func ss / ff             +0.200 / +0.067 ns          +0.160 / +0.049 ns
S1 against +0.25, shift ss / ff            +0.198 / +0.065 ns          +0.170 / +0.050 ns
clk_fe insertion, ss / ff                  1.760 / 0.644 ns            2.241 / 0.822 ns
clk_fe skew, ss / ff                       0.111 / 0.052 ns            0.267 / 0.117 ns
clk_mac insertion, ss / ff                 1.181 / 0.435 ns            1.260 / 0.462 ns
clock slew at tt                           123.1 ps                    121.0 ps
hold buffers                               73 cells, 295.3 um2         767 cells, 3,248.1 um2
IR drop, worst rail                        0.20% (3.58 mV)             0.18% (3.33 mV)
power at tt (workload)                     82.51 mW                    82.43 mW
cells synthesized / placed                 51,815 / 64,014             51,815 / 64,182
utilization at the floorplan / routed      46.21% / 54.34%             46.20% / 53.54%
spare groups, reach worst / 99%            96, 140.2 / 118.8 um        96, 139.9 / 121.1 um
global-route overflow                      70 tracks on 67 edges       52 tracks on 46 edges
DRC, LVS, antenna                          clean                       clean
short-payload run / iteration / 4 users    1,215 / 1,314 / 13,509      the same
coverage lines / branches                  97.9% / 96.1%               the same
mutants all / control                      86.7% / 90%                 the same
RTL check, compare points left to random   1,157                       the same
=========================================  ==========================  ==========================

In shift the clk_fe registers now join the clk_core registers within
the limits in both floorplans; the north floorplan's latest register is
u_chest.u_rotate_odd.im_im[10] (3.270 ns nominal) on the longest root,
and its earliest in shift a clk_fe register (2.575 ns). The short-payload
figure moved from 1,216 to 1,215 cycles with the locked bench's power-up
wait.

4 Power
=======

``make power-split`` on the run's sign-off gives, in mW, east and north:
SRAM adder 45.000 and 45.000, SRAM Liberty power 4.249 and 4.246, clock
network 19.867 and 20.263 (182 balance delay cells east, 437 north), unit
registers 9.711 and 9.721, unit logic 3.679 and 3.200, totals 82.506 and
82.430.

5 Not run
=========

No metal-only rehearsal ran on this release's bases. Releases 1.0 to
1.2, 2.1, 2.2.1 and 2.3 were not rebuilt. ``make turnaround-compare``
was not run (it serves only at 2be93ca).
