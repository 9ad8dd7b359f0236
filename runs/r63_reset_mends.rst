.. ------------------------------------------------------------------
.. r63_reset_mends.rst
.. Reset and deadline mends, trial layouts and the trunk trim
.. ------------------------------------------------------------------

=====================================================================
r63: reset and deadline mends, their trial layout and the trunk trim
=====================================================================

1 Faults and tests
==================

Five faults at resets and deadlines, and one more of the same cause, were
mended in the RTL (commits c154b3c and 4e88edd). Each has a run in an
extra bench of the sign-off configuration, which failed on the RTL of
release 2.2.1 and passes after its mend, and a patch in ``tests/cases``
that brings the cause back on a copy of ``rtl/``, on which
``make turnaround-fails`` or ``make resets-fails`` requires the failure.
The table below gives each, with the first failing line on release
2.2.1's RTL.

==========================  ==============================  ========================================================
Fault                       Run                             Failure on release 2.2.1's RTL
==========================  ==============================  ========================================================
Payload from before a core  ``turnaround_tb``,              report 10009401 ... expected 10009403 ... payload of tag
reset taken for the stream  ``reset_flight``                1 from before the reset taken at edge 9144
after it
fe_ready high for up to     ``reset_tb``,                   fe_ready is 1 at clk_fe edge 1 after rst_core_n fell,
three clk_fe edges after    ``fe_last_in_reset``            32.55 ns after the fall; then CNT_WIN_OK reads 0,
rst_core_n falls                                            expected 1
CNT_RPT_LOST counts a       ``reset_tb``,                   CNT_RPT_LOST stepped from 4 to 5, expected a step of 0,
report taken whole          ``mac_reset_after_report``      after rst_mac_n 0.1 ns after the last word
No abort beat for a         ``turnaround_tb``,              RE 1,119 taken -7 cycles from the last LLR beat ... no
deadline in the last        ``deadline_edge``               abort beat follows its whole stream
beat's cycle
a_write_back_latency on a   ``reset_tb``,                   ``u_res_rmw.a_write_back_latency`` failed,
short core reset pulse      ``core_pulse_in_pass``          18 times over nine pulses
==========================  ==============================  ========================================================

The sixth, the ingress write pointer cleared by rst_fe_n with one stage
of order behind the clearing flag, shows only with wire delays and a late
synchronizer stage. A unit harness of ``fe_ingress`` with random delays up
to 11.1 ns on every crossing input, outside the repository, was used while
mending it; no run of the project's benches reaches it. Every locked run,
the turnaround bench, ``xcheck-rtl`` and ``rmw-latency`` pass on the
mended RTL.

The hold after a core reset costs the locked ``reset_core`` run 3,643 to
3,816 cycles at each of its resets that follow a whole stream by less than
8,000 cycles; the other locked runs are unchanged at power-up. The
``turnaround-compare`` target, which compared release 2.1's RTL with
release 2.0's, now differs in every run, because the pointer handshake
opens fe_ready one clk_fe edge later after each rst_fe_n and moves every
later event.

2 Trial layout
==============

The mended RTL before the pointer mend, with a 27.1 ns ``set_max_delay``
on the path from the core clearing flag to fe_ready, was laid out and
signed off in both floorplans (``make signoff`` in a development copy,
07:37 to about 08:35 UTC). Every check passed except ``sdc`` in both::

  FAIL  sdc          23 of 24 items passed
        fail limits/func: set_max_delay: 27.1 (at most 13.3)

The specification bounds every ``set_max_delay`` at 13.3 ns, and a bound
to an output port counts the port's 16 ns output delay, so no legal bound
can hold this path. The flag's only clocked change is its fall, which
comes while its synchronized copy holds fe_ready low, so the path was
given a false path with that reason and the assertion
``a_port_closed_at_clearing_fall``. On a trial layout of the same RTL,
sign-off's ``sdc`` (24 of 24), ``constrained`` (19 of 19), ``exceptions``
(3 of 3), ``slack`` and ``crossings`` passed with it. The crossing check
then failed once on the pointer mend's new echo source and passed after
the list named ``u_fe_ingress.core_clear_ack`` in place of the
synchronizer output it replaced::

  fail synchroniser/u_fe_ingress.core_clearing: u_fe_ingress.u_core_clearing_sync.q: matches no crossing ...
  PASS  crossings    11 of 11 items passed

Trial figures at ss, func: east setup +0.625 ns, hold +0.100 ns, skew
0.500 ns, the ECO dropped by the judge for slew; north setup +0.327 ns,
hold +0.063 ns, skew 0.672 ns with the ECO dropped.

3 North trunk trim
==================

The judge dropped the north ECO because its trunk trim made the skew at
ss 0.808 ns against 0.672 ns. ``scripts/clock_spread.tcl`` on both
candidates showed the cause: the trim's clkbuf_2 at the input of
``clk_rib_update_band_1``, fed by ``clk_root_2`` with a 0.79 ns slew at
ss, took 0.505 ns instead of the 0.25 ns step that the trim assumes, and
the rerouted root reached it 0.20 ns later than before::

  9_antenna   clk_rib_update_band_1/A 0.930  X 1.501  ... u_cell_r18/GCLK 2.936 ns
  10_antenna  eco_trunk_step_0/A 1.133  X 1.638  rib X 2.083 ... u_cell_r18/GCLK 3.519 ns

The trim cells on hubs took 0.36 to 0.45 ns (input slews 0.36 to 0.57 ns)
and those on taps 0.23 to 0.29 ns. The trim now leaves any node whose
input slew at ss exceeds 0.30 ns (commit 2e938ac). The ECO stage was run
again on the trial's north database, each time followed by the antenna
rounds and the judge.

======================================  ============  =====  =========
Trim                                    Trim cells    Skew   Judge
======================================  ============  =====  =========
before (ribs, hubs and taps)            38            0.808  dropped
input slew at most 0.15 ns              23            0.653  kept
input slew at most 0.30 ns              56            0.638  kept
0.30 ns, hold margin of the step only   57            0.616  kept
======================================  ============  =====  =========

The skew is func at ss in ns. With a 0.30 ns slew bound the earliest
register lay under ``clk_tap_80``, which was left because its captures
had 0.111 ns of hold at ff against the step's 0.10 ns and a 0.02 ns
margin; the hold repair after the trim restores 0.10 ns in any case, so
the margin was dropped. The last trial gave 0.616 / 0.203 ns at ss / ff in
func and 0.616 / 0.211 ns in shift, with hold buffers of 0.40% of cell
area. The release run laid out the final RTL afresh, so its figures are
its own (run r64).

4 Hand-off constraints
======================

``flow/views_sdc.tcl`` was run on a rebuild of release 2.2.1's east layout
(commit 52c4ca8) before and after it read the parasitics of every corner
(commit ad9e50c). The delivered reference pin's offset from the mean
arrival of its clock's registers, in ps on the extracted layout, is given
below.

=====  ========  ====================================  ======  ======  ======
Mode   Clock     Delivered pin, before and after       ss      tt      ff
=====  ========  ====================================  ======  ======  ======
func   clk_core  ``u_eq_demap.lane[2][2]``             -76.2   -43.1   -25.6
func   clk_core  ``u_eq_demap.queue[0][25]``           -1.2    +2.2    +0.5
func   clk_fe    ``u_fe_ingress.fifo_mem[10][10]``     +1.4    +0.1    -0.1
func   clk_fe    ``u_fe_ingress.fifo_mem[4][18]``      -0.0    +0.0    -0.1
func   clk_mac   ``u_rpt_egress.delivered[0]``         -5.2    -3.0    -2.0
func   clk_mac   ``u_commit_gray_sync.q[0]``           +0.9    +0.9    +0.6
shift  clk_core  ``u_corner_turn.bits[3][6]``          -159.4  -79.5   -48.5
shift  clk_core  ``u_res_rmw.wb_data0[16]``            -0.5    -0.1    +1.2
=====  ========  ====================================  ======  ======  ======

Sign-off times each corner alone and took a different register at each;
on the same extraction those lay within 18.2 ps of the mean, so the
delivered and timed references differ by at most 20.4 ps at any corner.

5 Not done
==========

The ingress pointer's ordering has no test at the ports. The trunk trim's
slew bound was not tried on the east floorplan before the release run.
``turnaround-compare`` was not adapted to the new RTL.
