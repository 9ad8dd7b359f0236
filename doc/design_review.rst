.. ------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their tests
.. ------------------------------------------------------------------

===========================
Pampero-SIC design review
===========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it by hand. Each finding below has a
failing case, a fix in the specification and the test or run that covers
it. Bench runs are named by their plusargs (``tb/README.rst``).

=====  ==========================================  ========  ==============================================  ====================================
ID     Failing case                                Severity  Fix                                             Test or run
=====  ==========================================  ========  ==============================================  ====================================
R1     A registered ready halves each valid/ready  high      Two-entry skid buffer on every valid/ready      ``test=backpressure`` (random ready,
       link. 519 LLR beats take about 1,049                  port, so valid, data and ready are registered   beat scoreboard), ``test=workload``
       cycles and four users miss the subslot.               and a beat moves every cycle.                   (iteration cycles with ready high)
R2     A convolutional re-encoder does not match   high      The turbo code and rate matching of the         ``test=single`` (noiseless BPSK rv 2,
       the users' turbo code, so cancellation                standard, a pre-pass with corner turns, and     QPSK rv 1, 16-QAM rv 3: LLRs and
       adds power.                                           the payload returned in natural and             residual energy bit-exact)
                                                             interleaver order.
R3     112 estimates written two per cycle into    medium    Even subcarriers in H0 and odd in H1, both      Assertions in ``res_store`` and
       one write port lose every second one.                 written in one cycle.                           ``chest`` against two users of one
                                                                                                             port; every H word checked through
                                                                                                             the LLRs of every run
R4     A core reset during an FEC exchange         high      Stream tag echoed by the FEC block, no stream   ``test=reset_core`` (reset at LLR
       mispairs every later payload, and a lost              before a whole window after the reset, early    beat 300 and mid-turnaround, FEC on
       payload hangs the controller.                         payloads discarded, 8,000-cycle time-out, and   its own reset),
                                                             no stream until 8,000 cycles after a reset      ``test=crc_timeout``; turnaround
                                                             that comes less than 8,000 cycles after a       bench ``reset_flight`` and
                                                             stream's last beat or an rst_fe_n, or with      ``reset_flight_fe`` (stale payload
                                                             rst_fe_n as at power-up, since the FEC block    against the new stream, core reset
                                                             still returns that stream's payload with the    alone and with rst_fe_n)
                                                             reused tag.
R5     In shift the clk_fe and clk_mac flops join  medium    Designed tap for each clock mux, lockup         Shift timing at ss and ff after the
       the tree at an undesigned point and a                 latches between domains in a chain, hold        tree; scan shift simulation
       chain fails hold at ff.                               repaired with scan_en free.
R6     A MAC reset after back-pressure loses       medium    Whole reports only, every lost report counted   ``test=reset_mac``; reset bench
       reports uncounted and restarts mid-report.            and none taken whole, resume at a report        ``mac_reset_after_report`` (reset
                                                             boundary.                                       0.1 to 9 ns after a last word)
R7     After a core reset the front end resumes    medium    Discard through one fe_last after any reset     ``test=reset_fe`` (core reset at RE
       mid-window and the framing takes RE 700 as            reaching the ingress, fe_ready low from the     700, fe_last at RE 500 and 1,300);
       RE 0.                                                 reset's assertion; accept only fe_last on RE    reset bench ``fe_last_in_reset``
                                                             1,119.
R8     A core reset during a register read clears  medium    reg_rdata is not reset, a sticky bit records    ``test=regport`` (reset swept around
       reg_rdata after the requester has seen                the reset.                                      reg_ack during a read)
       reg_ack.
R9     Three skew groups break the insertion       high      One group, all macro clock pins at -0.3 ns.     Group arrival script at ss, both
       limit and lend time that buys nothing.                                                                modes, after the tree
R10    Large offsets made of buffer delay shrink   high      Small written offset (-0.3 ns, about -0.12 ns   Group arrival script at ss and ff
       at ff beyond the 0.25 ns tolerance.                   at ff).
R11    The first core starts at 59% utilization,   medium    Core derived from the real channel shapes;      Floorplan check in CI on the first
       not 46%, because facing channels are not              datapath registers without reset.               placement
       shared.
R12    As R3, from the budget review.              medium    As R3.                                          As R3
=====  ==========================================  ========  ==============================================  ====================================

2 Second review
===============

A second review of the plan worked the cases below. Each was held against
the specification, and the fix or the reason for none is given.

=====  ===========================================  ========  ==============================================  ====================================
ID     Failing case                                 Severity  Fix or reason                                   Test or run
=====  ===========================================  ========  ==============================================  ====================================
S1     With redundancy version 2 and a 2,048-bit    high      The pre-pass ends before the pass starts, for   ``test=single`` (rv 1, 2 and 3,
       payload, bit selection starts in the                   every version and size. The budget is kept by   bit-exact)
       parity words while they are still being                hiding the next detection under the pass.
       written.
S2     A 128-bit 16-QAM payload gives about 4 bits  medium    Below K = 512 the pre-pass drops the dummy      ``test=short_qam16``: 1,216 cycles
       per column word, so one read per cycle                 bits and packs w into whole words, so each      from header to report of its one
       cannot feed two REs per cycle.                         read gives 32 bits. Column words stay for R of  user; an iteration at K = 40 takes
                                                              17 or more, which hold at least 17 bits. The    1,284 (plan, section 4.1), against
                                                              pass never waits for bits.                      1,624. Unit test of the
                                                                                                              reconstruction unit over all QPP
                                                                                                              sizes, rv and modulations, bit-exact
                                                                                                              with passes of 571 cycles at most
S3     A core reset alone cuts an LLR stream or a   high      One abort beat on the LLR link after every      ``test=reset_core``
       report, and the next packet is joined to               reset and on a deadline cut. Reports start on
       it.                                                    the link only when whole, and a started report
                                                              is finished before the FIFO clears.
S4     An early fe_last drops the next good         medium    An early fe_last ends the dropped window and    ``test=reset_fe`` (fe_last at RE 500
       window too, because the framing waits for              the next RE starts a new one. Only RE 1,119     followed by a good window)
       the next fe_last.                                      without fe_last waits for the next fe_last.
S5     The pass ends with symbol 0 but takes the    high      Data REs carry coded bits from symbol 0         ``test=workload`` (four users,
       coded bits from bit 0, so every data RE                upward, and both equalization and the pass run  bit-exact), forward-hit assertion in
       gets the wrong point.                                  in that order. The next detection starts under  ``res_rmw``
                                                              the pass and its first STF reads are
                                                              forwarded.
S6     A reset of one domain clears flops of        medium    A flop is cleared asynchronously only by its    ``test=reset_fe``, ``test=reset_mac``
       another domain asynchronously while they               own domain's reset. The other end takes the     (short pulses), sign-off crossings
       run.                                                   reset status through a synchronizer, and the
                                                              originating end stays in reset until it is
                                                              seen.
=====  ===========================================  ========  ==============================================  ====================================

3 Review of the first full pass
===============================

The first full pass (runs r05 to r08) was reviewed from its README, run
records, pending list, layout picture, floorplan and clock scripts,
constraints and plan, without running a flow. Each finding is given below
with the run that measured it before and after.

=====  ==========================================  ========  ==============================================  ====================================
ID     Failing case                                Severity  Fix                                             Run
=====  ==========================================  ========  ==============================================  ====================================
F1     The middle macro row split the update       high      Three rows with a band or strip on both faces   r09 (placement), r10 (routed),
       band, so five write-backs crossed it                  of every row: store row, datapath band, row B,  r11
       through 60 um gaps and missed setup by                update band, row A, north strip. The residual
       0.716 ns (r06).                                       rows keep 150 um channels, since every wire
                                                             between the bands crosses them.
F2     The tree was 7 to 9 levels deep (5.16 to    high      A designed tree of six stages from the pin,     r09, r10, r11 (three structures)
       5.73 ns at ss against 3.8 ns), with one               with each clock gate cloned for every leaf
       gate heading a whole unit.                            group of its registers, so that it stands in
                                                             the leaf stage. Stage budget in the plan,
                                                             section 7.
F3     The S1 offset of -0.3 ns rested on the      medium    Offset re-derived from placement: the macro     r09 (placement), r11
       read side, which placement showed 2.46 ns             inputs bind (0.70 ns) and the reads do not
       clear while the inputs bound.                         (3.28 ns), so S1 moves to +0.3 ns, held to
                                                             about 0.1 ns at ff by the inputs' hold (0.27
                                                             ns).
F4     Slew misses on the scan_en and test_mode    medium    The test enable of the clock gates gets a       r10, r11
       trees, which no repair timed, and on long             buffer tree by place, and every repair_design
       nets across the middle row.                           runs with the case analysis of scan_en and
                                                             test_mode lifted. The long nets went with F1.
F5     The routed ECO met its targets in its own   medium    The ECO is a stage whose result is extracted    r10, r11
       session and read worse once rerouted and              and timed like the routed block, class by
       extracted (r07).                                      class, and the final database takes it only
                                                             where no class is worse and one is better.
=====  ==========================================  ========  ==============================================  ====================================

The release run r14 builds all five fixes. F2 stayed open: the insertion
delay is 4.021 ns at ss with the late derate against 3.8 ns, after three
tree structures (plan, section 7).

The revised floorplan and clock plan (plan, section 7) were reviewed in
turn by a reviewer who had no part in them and read only the requirements
and the revised plan, working ten cases through it. The findings and
their disposition are given below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
P1     Level-2 drivers at the near edge of their   high      Tap drivers now stand at the centroid of their  r11
       half span up to 1.6 mm, against the                   taps, and the stages use buf_16.
       budget's 1 mm, so the 3.40 ns budget
       cannot be met as written.
P2     S1's +0.3 ns makes the macro clock pins     high      The macro pins are timed as sinks of the tree   r11
       the latest sinks, over 3.8 ns with the                and must meet the limit too. Their offset is
       late derate.                                          made by delay cells ahead of early pins only.
P3     The write-backs and the macro inputs had    medium    Routed figures (r10): write-back 0.80 ns,       r10
       0.70 and 1.32 ns at placement, which                  macro inputs 0.50 ns, led by the bank decode
       leaves 11 to 12 ns of the cycle unnamed.              (a divide by three) and the port-0 selects in
                                                             front of the macros. The write-back stays at
                                                             three edges (plan, section 4.4).
P4     A bit-supply read from row A crosses two    medium    Not changed. The read is captured in            r11 (macro reads class)
       rows on a half cycle.                                 res_store, and the routed reads keep 3.1 ns.
P5     Port 0 of H0, H1 and P faces a 30 um        medium    Not changed. The routed block has no overflow   r11
       strip and its traffic crosses 60 um                   in the store row's channels (tightest spot
       channels.                                             in the channels of row A).
P6     The offset's reference is undefined; at     medium    The offset is taken against the mean arrival    r11
       ff little tolerance is left for the                   of the unscheduled flops (integration notes,
       spread of 18 macro pins.                              section 3); each pin is reported at ss and ff.
P7     Gated leaves share the plain leaves'        medium    Gate clones drive at most 8 registers.          r11
       budget and run slower.
P8     Band density and the 46% starting           medium    Not changed. The outline is the one derived at  r09
       utilization: the new keep-outs give                   46% with the first keep-outs; by the current
       37.8% by the plan's definition.                       ones the same cells give 42.4%.
P9     The stage table's column sums to 3.87       low       The 0.05 ns is the port's input transition      r11
       ns against a total of 3.92 ns.                        into the root; the table now names it.
P10    FEC outputs launched from the east of the   low       Not changed. The port paths meet setup in r11.  r11
       band get about 3 ns for clock-to-output
       and wire.
=====  ==========================================  ========  ==============================================  ====================================

Row P2 was reopened by the review of release 1.0 (row G3), since run r14
measured its macro clock pins over the limit.

4 Review of release 1.0
=======================

Release 1.0 (run r14) was reviewed against the requirements. The findings
G1 to G6 and their disposition are given below, with the run that shows
each fix. The release run is r22.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
G1     The clk_core insertion delay is 4.021 ns    high      New tree from the bound (plan, sections 7.1 to  r15 to r21; r22: 3.436 ns
       at ss with the late derate, over 3.8 ns.              7.3): a root at the pin for every rib driver,
                                                             hubs and taps along each band, delay cells
                                                             only ahead of early taps and leaves.
G2     SYNTH_DIR and EQ_DIR come from realpath     high      Both derive from the real build folder, which   clean clone with no build folder:
       of a build folder that a clean checkout               make creates when it reads the Makefile, and    ``make -n synth`` writes under
       lacks, so synthesis writes to /synth.                 make stops if it cannot.                        ``<clone>/build/synth``; r22
G3     Review row P2 (macro clock pins under the   medium    Closed with G1. The macro clock pins are sinks  r22: P/clk0 3.436 ns
       limit) is not met in r14.                             of the tree and their S1 offset is +0.25 ns
                                                             from the mean of the unscheduled registers.
G4     ``make signoff`` skips the own checks       medium    The target runs ``make own-checks`` without a   r22 (own checks ran, section 3 of
       when their target is missing.                         condition, so a missing target fails it.        its record)
G5     The hand-off SDC names the ss library in    low       The driving cells are written without a         r22 hand-off views; the new
       ``set_driving_cell``.                                 library, and the integration notes (section 2)  ``sdc-driver`` finding failed on the
                                                             say how each corner maps them.                  r14 views and on a broken copy
G6     The bad-input runs are old, and the grid    low       Both bad-input targets were run on the release  r22 (section 5 of its record)
       leaves met4 supply pins on the north and              database. The met4 pins are removed after the
       south edges that the LEF lacks.                       grid is built, so the DEF and LEF both have
                                                             supply pins on met5 only.
=====  ==========================================  ========  ==============================================  ====================================

The bound, the structure, the stage budget and the S1 derivation of plan
section 7 were reviewed by a reviewer who had no part in them and read
only the requirements and that section. The reviewer reran
``scripts/clock_bound.py`` and timed further cases with its wire values.
The review came after the trials r15 to r19, of which r16 was routed, and
before the clean-checkout runs r20 to r22, so it did not precede the
first trial as planned. It reviewed S1 at +0.15 ns, the offset of that
time. Its findings and their disposition are given below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
R1     A tap of 16 loads over 400 um takes 0.585   medium    The tap and hub budgets rise to 0.50 ns and     r22: hub 0.43, tap 0.44 ns
       ns and a hub with 1 mm of wire 0.52 ns,               the root's to 0.95 ns, a total of 3.55 ns.
       against budgets of 0.45 and 0.50 ns.                  The routed stages are in plan section 7.3.
R2     The S1 offset has no stated reference, and  medium    The offset counts from the mean of the          r22: +0.223 ns ss, +0.079 ff
       against the latest registers the macro                unscheduled registers (plan section 7.4,
       pins would sit at 3.60 to 3.73 ns.                    integration notes section 3.2), which lies
                                                             0.2 to 0.3 ns before the latest register.
R3     The second north-strip driver is 3.0 mm     medium    The root span is 3.1 mm in the budget, and the  r22
       from the pin, not 2.6, and the root count             root count is stated (nine).
       does not match the bands.
R4     An sdlclkp_2 over 150 um gives 151 ps of    medium    An sdlclkp_2 takes at most 4 registers within   r22 (clock slew at tt: 140.1 ps)
       clock slew at tt.                                     75 um (0.10 ns of slew).
R5     Shift hold at ff between roots may go       medium    Not changed. Hold is repaired and signed off    r22 (hold at ff, shift: +0.109 ns)
       negative on a direct scan link.                       in shift at ff, and chains are stitched by
                                                             location with lockup latches between clocks.
R6     The S1 figures rest on typical-only SRAM    medium    The plan marks them as estimates.               none
       views.
R7     The lower bound is not a bound: one         low       Stated as an estimate, with the single-stage    none
       3.9 mm stage takes 0.86 ns.                           figure beside it.
R8     met4 and met5 do not have the lowest        low       The plan gives resistance as the reason, and    none
       capacitance per um.                                   every clock net routes on met4 and met5.
R9     Inverter pairs lose only where they load    low       The reason is restated: nine inverting roots    none
       the port, not where a stage branches.                 would load the port with 302 fF.
=====  ==========================================  ========  ==============================================  ====================================

5 Review of release 1.1
=======================

Release 1.1 (run r22) was reviewed against the requirements: the README,
the release record, plan section 7, the review table, the constraints'
exceptions and the layout picture. The findings H1 to H4 and their
disposition are given below, with the run that shows each fix. The
release run is r27.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
H1     Start utilization is 42.4% by the plan's    medium    The outline is derived again from the frozen    r23, r24; r27: 2,535.98 x
       definition against the specified 46%.                 netlist at 46% with the closure keep-outs       1,811.52 um, 46.03% at the
                                                             (plan section 9). The strips, the west column   floorplan
                                                             and the south-west block give the area, and
                                                             the update band gets one met5 pitch more.
H2     The router does not know the deck's         medium    The final stage finds each hole in one net's    ``make holes-fails`` on the r27
       minimum hole area on met3 to met5 (m4.7               metal under its layer's rule (m1.7 to m5.7)     database: four planted holes
       failed once in r21).                                  and fills it with metal of that net before the  found and filled, none on a second
                                                             GDS. The sign-off DRC stays the check.          pass; r27 DRC clean
H3     Balance cells added on estimates are        low       Not done, from the figures: on the extracted    ``make balance-surplus`` on r27
       never removed, and the latest register of             arrivals of r27, 3 of 257 balance cells could   (section 6 of its record), and on
       r22 carries one.                                      go and 2 be downsized, for 0.014 mW of 17.224   r22
                                                             mW, with no change in insertion delay or skew
                                                             and S1 0.003 ns later. No balance cell lies
                                                             above the latest register of r27.
H4     The bad-input runs of release 1.1 used a    low       The bad-input runs of release 1.2 use the       r27 (section 7 of its record) at
       harness commit after the release commit.              release commit on its own build. The floorplan  3cfd8c3; f4b96df for the start
                                                             check's new start-utilization input came after  utilization input
                                                             it, in a commit that changes no flow file.
=====  ==========================================  ========  ==============================================  ====================================

6 Review of release 1.2
=======================

Release 1.2 (run r27) was reviewed against the requirements: the README,
the release record, the records of r23 to r28, plan section 7, the review
table and the layout picture. The findings I1 to I4 and their
disposition are given below, with the run that shows each fix. The
release run is r39.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
I1     The block is routed with global-route       medium    The overflow is through traffic between the     r30 to r35 (trials); r39: 14 tracks
       overflow at the B0-B1 channel mouth                   res_rmw and res_store hub of the update band    in 14 gcells, within 85 um of the
       (122 tracks in 92 gcells, r27).                       and the channel, and few of its nets can take   east edge of B0; open
                                                             another path. The datapath band gives the
                                                             update band one met5 pitch (plan section 9).
                                                             Keep-outs at the mouth and a wider channel
                                                             moved the turn and were dropped. What is left
                                                             lies at the corners of B0 and stays open.
I2     No spare cells and no metal-only ECO        medium    70 spare groups on a grid, counted in the       r39: 910 spare cells, ``make
       path.                                                 outline (plan sections 7.5 and 9), checked      spares`` and its bad inputs; r40:
                                                             against a committed list (``make spares``),     the ECO rehearsal, XOR and cell
                                                             and a metal-only ECO stage with a base-layer    comparison
                                                             XOR and a cell comparison in sign-off
                                                             (integration notes, section 8).
I3     Shift skew has 57 ps of margin at ss.       low       A clock mux's test tap stays where its domain   r37; r39: 0.483 ns at ss in both
                                                             lands within 0.1 ns of the mean in shift; the   modes
                                                             balance stage's prediction had put the clk_fe
                                                             tap where its domain came 0.37 ns late (r30).
I4     Antenna repair needed buffers after         low       The router counted the diode's DIODE pin as     r30; r39: 0 pins before every
       diodes at seven pins (r27), and r25                   gate area, so one diode cut its ratio up to     antenna round
       failed on one pin.                                    eight times; the layout reads the cell LEF
                                                             without that area. Each pin's net, layer and
                                                             wire is in the record of r30.
=====  ==========================================  ========  ==============================================  ====================================

7 Review of release 1.3
=======================

Release 1.3 (run r39) and the metal-only ECO rehearsal (run r40) were
reviewed against the requirements: the README, the records of r29 to r40,
the plan's spare-cell and outline sections, the integration notes on spare
cells and metal-only changes, the metal-only stage, its sign-off
configuration, the spare list and both layout pictures. The same review
read plan section 15 (release 1.4) before it was built. The findings J1 to
J4 and K1 to K3 and their disposition are given below, with the run that
shows each fix. Release 1.4, metal revision 1 of release 1.3, is run r42.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
J1     The metal-only stage is measured against    medium    The record of release 1.3 keeps digests of its  r42: ``make base-check``, 29 of 29
       its own build's base, which nothing ties              final DEF and of the geometry of each of the    digests match; the base with one
       to the layout of release 1.3.                         28 layers below mcon, dates excluded            flop moved by a site fails (15 of
                                                             (``runs/r39_base_digests.txt``). ``make         29 differ)
                                                             signoff`` rebuilds the base and stops when a
                                                             digest differs (plan section 15.1).
J2     The stage can express no change of          medium    The stage takes a spare into new logic, makes   r41 (development); r42: metal
       function.                                             nets, connects spare pins and moves a design    revision 1 built and signed off,
                                                             cell's pin (``eco_use``, ``eco_net``,           XOR empty, cells unchanged by
                                                             ``eco_connect``, ``eco_repin``). Release 1.4    master and place
                                                             adds STATUS.FEC_TIMEOUT and CONFIG.REVISION
                                                             with seven spare cells, from patches in
                                                             ``eco/`` with its own sign-off configuration.
J3     9 of 10,578 registers lie more than 150 um  low       No fix: no cell may move in a metal-only        r39; open
       from a spare group, 8 of them corner-turn             release. A later full-mask revision keeps
       flops in the A0-A1 channel.                           those flops out of the channel or adds a
                                                             group beside it.
J4     No metal revision field: software cannot    low       CONFIG[7:4] REVISION reads 0 on release 1.3     r42: the patched bench reads 1;
       tell a revision from its base.                        and 1 on revision 1, and each later metal-only  on the RTL of release 1.3 it fails
                                                             change steps it (interface, section 7).         with ``CONFIG.REVISION reads 0,
                                                                                                             expected 1``
K1     A sticky bit on a gated leaf whose enable   low       The new bit is clocked on clk_core with no      r42: the RTL patch and the flop on
       holds only register accesses would miss a             gate, like the other sticky bits; the flop      clk_leaf_57_out, equivalence and
       time-out with no access.                              takes their ungated leaf (plan section 15).     the patched bench, which counts a
                                                                                                             time-out with no access
K2     One scan chain grows, which the plan did    medium    Chain 1 grows from 1,322 to 1,323 cells; the    r42: scan shift on the revision's
       not say.                                              new cell is place 980 from scan_in[1],          netlist; the hand-off's chain
                                                             between sticky[2] and count_win_ok[0]           order
                                                             (integration notes, section 7).
                                                             The hand-off gives the chain order, and the
                                                             scan flush traces the changed netlist.
K3     A write of 1 cannot be aimed at the set     medium    The interface gives the edge at which a write   r42: the patched bench aims W1C at
       cycle from the ports, so a design where               takes effect (edge 3 after reg_req is seen      T-1, T and T+1; on the RTL copy in
       the clear wins passes a sweep.                        high) and the edge at which a time-out is       which the clear wins it fails at
                                                             counted (8,002 edges after the last LLR beat).  T
=====  ==========================================  ========  ==============================================  ====================================

8 Review of release 1.4
=======================

Release 1.4 (commit eacc1c4, run r42) was read against the requirements:
the README, the records of r41 and r42, plan section 15, the change file,
the patches in ``eco/``, the revision's sign-off configuration and pending
list, the base digests and the close view. J3 stays listed. The findings
L1 to L3 and their disposition are given below. Release 1.4.1, the same
revision signed off, is run r44.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
L1     The revision's two pending rows start       medium    The spare flop keeps its instance name          r43 (development): SIGNOFF PASS,
       with 'tool:', but sign-off counts cells by            ``spare_g058_flop0``, as the other six spares   cells added 0, removed 0; r44:
       instance name, which is the netlist that              do, and ``eco_register`` names the register it  SIGNOFF PASS with an empty pending
       chip integration, chip-level LVS and the              holds. The hand-off's ``register_map.txt``      list, gate simulation of the
       scan files read. The rename of the spare              pairs every RTL register with its instance,     patched bench on the revision's
       flop is the project's own change to that              and ``scan_chains.txt`` names the register of   netlist passed
       netlist.                                              the renamed cell. The rows are removed.
L2     The close view draws only the changed       low       ``scripts/revision_picture.py`` draws the       r44: ``revision1.png`` at 4fd7cc0
       cells and wires on black, with no                     window with the neighbouring cells and macros
       neighbouring cells, labels or scale.                  dimmed, the seven used spares and the sticky
                                                             flops labelled, a scale bar and the run in
                                                             its caption.
L3     Nothing records the masks of revision 1,    low       ``runs/r43_revision1_digests.txt`` holds the    r44: ``make revision-check``, 53 of
       so a metal revision 2 could not show that             digests of the revision's final DEF and of all  53 digests match; a revision with
       it starts from them.                                  52 GDS layers, metal and vias included.         one met2 wire moved by a track
                                                             ``make signoff`` checks the rebuilt revision    fails (2 of 53 differ)
                                                             against them and stops on a difference.
=====  ==========================================  ========  ==============================================  ====================================

9 Review of release 1.4.1
=========================

Release 1.4.1 (commit 4fd7cc0, run r44, records at c824082) was read
against the requirements: the README, the records of r43 and r44, the
revision's sign-off configuration, the empty pending list, the register
map notes, the revision digests and their bad input, and the close view.
L1 to L3 are closed by r44; I1 and J3 stay listed for the next full-mask
base (section 10). The finding N1 and its disposition are given below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
N1     The patched copy synthesizes to 48,105      low       Counted per unit with the unit hierarchy kept   r47: per-unit counts below; the
       cells and the base's frozen RTL to                    (``make synth-units``), the same script, SDC    1.3 RTL copied to another folder
       48,432, although the patch only adds                  and Liberty as the flat netlist. Only           and with an internal signal
       function. No record explains the 327                  reg_port's RTL differs, and it gains 9 cells;   renamed gives 49,389 cells again,
       fewer cells, so a reader cannot tell                  every other unit's RTL is the same, yet their   unit for unit
       whether the equivalence reference was                 counts move by -180 to +30. The 1.3 RTL from
       synthesized as the block was.                         another folder, and with one internal signal
                                                             renamed, gives the same counts unit for unit,
                                                             so synthesis is deterministic for a design;
                                                             the other units move because its design-wide
                                                             timing-driven optimization makes other choices
                                                             once the design changes, not because of other
                                                             inputs. At 90 MHz the arithmetic units grow
                                                             most (table below).
=====  ==========================================  ========  ==============================================  ====================================

Cells by unit, with the unit hierarchy kept (run r47). The flat netlists,
which the layout and the equivalence proof read, have 48,432, 48,105 and
50,662 cells.

==========  ==================  ===================  ====================
Unit        1.3 RTL, 75 MHz     1.3 with revision 1  Release 2.0, 90 MHz
==========  ==================  ===================  ====================
fe_ingress  1,270               1,300                1,287
res_store   2,245               2,065                2,055
res_rmw     1,655               1,622                1,738
det_corr    3,877               3,852                4,225
chest       9,059               9,042                9,922
eq_demap    13,401              13,273               14,332
fec_link    675                 684                  688
recon       14,158              14,089               14,383
sic_ctrl    560                 534                  572
rpt_egress  1,225               1,228                1,237
reg_port    1,173               1,182                1,196
top level   91                  45                   79
Total       49,389              48,916               51,714
==========  ==================  ===================  ====================

10 Review of the 90 MHz speed grade
===================================

Plan section 14, the 90 MHz speed grade of clk_core on a new full-mask
base, was reviewed before the first change, with the requirements, the
whole plan and the released design's documents. Five faults were shown;
M1 to M5 and their disposition are given below. Each path class was first
measured at placement with the 90 MHz constraints, on the RTL with
revision 1 folded in (run r45), and the RTL changes only where a class's
placed slack at ss is under 0.56 ns, 5% of the period.

Path classes at ss, func, 11.111 ns: at placement before any RTL change
(run r45, ``build/dplace/5_dplace_func.classes``) and routed in the
release run, on the flow's extracted parasitics (run r49,
``build/final/final_func.classes``; sign-off's worst setup is
+0.404 ns):

==============================  ============  ==============================  ============
Class                           Placed, r45   Expected by the plan            Routed, r49
==============================  ============  ==============================  ============
write-back to residual port 0   +0.700 ns     about -1.7 ns                   +0.618 ns
macro inputs, all               +0.685 ns     about -1.7 ns                   +0.502 ns
fill to residual port 0         +1.937 ns                                     +1.133 ns
macro reads to capture flops    +2.297 ns     about +1.8 ns                   +1.564 ns
(falling-edge reads)
subtract, saturate, forward     +0.963 ns     -1.21 ns                        +0.563 ns
detection forward loop          +2.733 ns                                     +1.797 ns
correlator accumulators         +0.906 ns     -1.05 ns                        +0.540 ns
smoother accumulator            +1.140 ns     -1.84 ns                        +0.521 ns
FEC inputs                      +0.974 ns     within 3.71 ns less derate      +0.390 ns
FEC outputs                     +3.401 ns                                     +2.973 ns
crossings into clk_core         +3.995 ns                                     +3.428 ns
crossings out of clk_core       +6.413 ns                                     +3.981 ns
scan outputs                    +1.987 ns                                     +0.580 ns
all endpoints                   +0.651 ns                                     +0.302 ns
macro inputs, hold at ff        +0.341 ns                                     +0.112 ns
==============================  ============  ==============================  ============

No class is under 0.56 ns, so the RTL is not changed: the grade's RTL
freeze is commit fb3c041, the RTL of release 1.3 with revision 1 folded
in. The plan's figures scaled the routed slack of release 1.3 at
13.333 ns down by 2.222 ns, but synthesis maps for the clock in the SDC:
at 11.111 ns it builds faster adders and selects, 50,662 cells against
48,105 at 13.333 ns for the same RTL (section 9), and the placement's
repair keeps the paths that the plan counted as failing above 0.68 ns.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
M1     A register stage beside the port-0 faces    high      No stage is added: the write-backs and macro    r45 placed: write-back +0.700 ns,
       does not split the write-back path, and               inputs show +0.700 and +0.685 ns placed at      macro inputs +0.685 ns; r49
       loses the S1 credit on its first cycle.               ss, over the 0.56 ns bar, so the read-modify-   routed: +0.618 and +0.502 ns;
                                                             write stays 3 cycles and the forward compares   rmw-latency: 3 cycles, forward
                                                             with the write-backs at three edges. The        hit seen
                                                             rmw-latency check holds the limit of 4 cycles.
M2     The one-cycle loops fail at 11.111 ns by    medium    Measured, not assumed: subtract, saturate and   r45 placed: +0.963, +0.906 and
       the plan's scaling (-1.0 to -1.8 ns).                 forward +0.963 ns, correlator accumulators      +1.140 ns; r49 routed: +0.563,
                                                                                                             +0.540 and +0.521 ns
                                                             +0.906 ns, smoother +1.140 ns placed at ss.
                                                             None is restructured.
M3     A 10 ns scan_out budget in func leaves      medium    scan_out takes the FEC outputs' 6 ns in func    r45 placed: scan outputs
       0.71 ns, under a scan flop and a port                 (4.71 ns after the uncertainty), scan_in keeps  +1.987 ns; r49 routed: +0.580 ns
       buffer at ss.                                         2 ns, each with its reason in func.sdc and
                                                             the sign-off configuration. The shift budgets
                                                             are the locked ones.
M4     An export of 4fd7cc0 beside the checkout    medium    ``make release-1.4.1`` exports the commit into  r46: base and revision SIGNOFF
       sees the new testbench lock and stops.                the build folder, where no locked copy of the   PASS, lock N/A, 29 of 29 base and
                                                             limits and testbench stands beside it, builds   53 of 53 revision digests match
                                                             it with its own Makefile and checks both
                                                             digest files again. ``make release-build
                                                             RELEASE=1.0`` to ``1.3`` serve the earlier
                                                             releases.
M5     Registering the FEC inputs first loses a    low       The inputs keep driving the enables of the      r45 placed: FEC inputs +0.974 ns;
       beat; 4.71 and 3.71 ns are after the                  link's output and skid registers. The placed    r49 routed: +0.390 ns
       uncertainty, not before.                              class "FEC inputs" (input buffer, stall gates,
                                                             enable tree and setup, with the 7.0 ns budget,
                                                             the uncertainty and the 5% derate) shows
                                                             +0.974 ns at ss. The figures in the plan and
                                                             the integration notes are the corrected ones.
=====  ==========================================  ========  ==============================================  ====================================

11 Review of release 2.0
========================

Release 2.0 (commit 2153315, run r49, records at fd2d14a) was read
against the requirements, with its records, constraints, sign-off
configuration and pictures, before release 2.1 began. M1 to M5 and N1
were found closed. The findings P1 to P3 and their disposition are given
below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
P1     The overflow is listed after three          low       The attempt aimed at the cut is a partial       r52: 18 tracks with the blockage, 4
       attempts, but routability-driven placement            placement blockage of 50% over the datapath     without it, none in the cut; r55: 5
       wrote the same placement, so it was no                band's 135 x 70 um below B0's port-0 face and   tracks on 5 edges, one of them at
       attempt at the cause. Failing case: 27                its keep-out, which keeps half of the sites     the cut (x 835 um), the rest in the
       tracks at the top of the datapath band                free so that cells that do not cross the cut    update band and beside B1
       beside B0's port-0 face, where the cut                move out, removed after global placement. On
       east of the res_rmw and res_store hub                 release 2.1's RTL the cut carries at most one
       carries about its track count.                        track over (none in r52's trials, one in r55),
                                                             since the write-back address is carried from
                                                             the read and no longer crosses from res_rmw to
                                                             the macros. With the blockage the cells it
                                                             moved out crowded the update band beside A1
                                                             and B1 (18 tracks, against 4 without), so it
                                                             was dropped. The overflow that is left stays
                                                             listed.
P2     The release commit fails the project's own  medium    ``make signoff`` runs the floorplan check on    r55: the floorplan check passed
       CI: its floorplan check, which ``make                 the release's placed database among its own     inside make signoff; .ci/run on a
       signoff`` did not run, failed channel use             checks, and the release commit is one on which  clean clone of the release commit
       at 1.02% on a clean clone of 2153315.                 .ci/run passes.                                 9b30563 with an empty HOME passed in
                                                                                                             9 min 5 s
P3     Nothing records the masks of release        low       ``make release-build RELEASE=2.0`` exports      r50: SIGNOFF PASS, every figure of
       2.0, and ``make release-build`` was not               2153315 and builds it. The rebuild's sign-off   r49 reproduced; 53 digests taken;
       run for releases 1.0 to 1.3. Failing                  figures equal r49's, so its final DEF and all   a rebuild at placement density 0.61
       case: a rebuild of 2153315 cannot show                52 GDS layers were hashed into                  fails them (28 of 53 differ);
       that it gives the layout r49 signed                   ``runs/r50_release_2_0_digests.txt``, which     release 1.3 rebuilt: SIGNOFF PASS,
       off.                                                  later rebuilds must match. Release 1.3 was      29 of 29 digests
                                                             rebuilt as well. Releases 1.0 to 1.2 were not
                                                             rebuilt.
=====  ==========================================  ========  ==============================================  ====================================

12 Review of the power recovery
===============================

Plan section 15, power recovery on the 90 MHz grade with the workload
power at tt at most 100 mW, was reviewed before the first change, with
the requirements, the whole plan and the released design's documents.
Four faults were shown; the plan was fixed for each. Q1 to Q4 and their
disposition in release 2.1 are given below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
Q1     The FEC link and the controller were        high      The payload side of fec_link with its skid      locked runs fec_timeout (a) and
       counted idle in the turnaround. Failing               buffer and time-out counter, the window         deadline (b); turnaround bench,
       cases: a stopped time-out counter never               manager and exchange state of sic_ctrl, and     four runs (c); turnaround-fails,
       fires, so STATUS.FEC_TIMEOUT is never                 reg_port stay on the free-running clock. Case   three bad inputs; turnaround-
       set; a stopped payload skid buffer                    (a) is covered by the locked run fec_timeout,   compare: 15 logs identical to
       holds fec_pl_ready high and loses every               case (b) by the locked run deadline (window 2   release 2.0's RTL
       beat; a window's last RE in a turnaround              is accepted at cycle 11,103 in the exchange
       loses its one-cycle win_accepted pulse.               state), and case (c), which no locked run
                                                             covers, by the project's turnaround bench
                                                             (payload headers on the first edges after the
                                                             last LLR beat, gaps, stray packets, a header
                                                             on the last in-flight edge). Each case fails
                                                             on a copy that breaks it. All fifteen runs
                                                             give port logs identical, line for line, to
                                                             those of release 2.0's RTL.
Q2     The gate's delay was not budgeted. Failing  medium    An sdlclkp_4 at the macro pin took 0.106 to     placed trial on the gated RTL: gate
       case: an sdlclkp_1 or _2 at the pin adds              0.126 ns more than the buf_4 leaf at ss (mean   at the pin +0.118 ns mean, 15 of 18
       0.23 or 0.155 ns at ss, puts the latest               0.118 ns, 15 of 18 over 0.11 ns), so the gate   over 0.11 ns; one stage earlier: the
       macro pin over the tree's 3.65 ns budget              stands one stage earlier, on the hub beside     latest macro pin at balance 3.223 ns
       and moves S1 at ss to about +0.455 ns, and            the taps, still placed at its pin. The latest   (3.337 at the pin); r55 routed:
       costs macro-input hold at ff.                         macro pin then arrives earlier than with the    insertion 3.529 ns at ss, S1 +0.174
                                                             buf_4 leaf. Insertion, S1 and macro-input hold  / +0.067 ns at ss / ff, macro-input
                                                             at ff were checked at placement before the RTL  hold at ff +0.181 ns (flow)
                                                             landed and again routed.
Q3     Macro clock edges were to be counted by     medium    The edges come from sign-off's activity of the  r51: 6,072 edges per user and port
       the locked bench, which cannot see inside             workload, through ``scripts/power_split.py``    on release 2.0; r55: 264 to 1,110
       the design, and a count of edges was taken            (and a probe bound into the controller for      edges per user and port (P port 0 to
       as the answer to mutants that hold a gate             each unit's idle cycles). The mutant check set  H0 and H1 port 1)
       open.                                                 aside, by its own rule, mutants that change
                                                             only a RAM's idle pins; the survivors are
                                                             listed with the release.
Q4     A rebuild of 2153315 has no digests to      medium    As P3: the digests were taken from the r50      r50: digests taken, a changed base
       match, so a metal revision of 2.0 meets               rebuild once its sign-off figures equalled      fails them
       J1's case.                                            r49's, the record says so, and ``make
                                                             release-build RELEASE=2.0`` checks them.
=====  ==========================================  ========  ==============================================  ====================================

13 Review of release 2.1
========================

Release 2.1 (commit 9b30563, run r55, records at 4629f80) was read
against the requirements, with the README, the records of r50 to r55,
plan section 17, the clock gates and checks of the SRAM wrappers,
fe_ingress's fill clock enable, the spare check, the Makefile's sign-off
and hand-off targets, the project's sign-off configuration and the routed
picture. The testbench lock passes on 4629f80 (127 locked files), and no
flow was run. Q1 to Q4, P2 and P3 were found closed by the runs that the
records name. P1's aimed attempt, a partial blockage at the cut, made the
overflow worse and was dropped, so I1 stays listed after three attempts,
at 5 tracks with at most 1 a gcell. The findings S1 to S4 and their
disposition are given below.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
S1     The release run was changed by hand. While  medium    The goals that read a finished layout hold it:  r56: ``make -n`` on r55's build,
       r55's sign-off ran, a second make for the             the hand-off views, the own checks, the         views-handoff 176 commands with
       hand-off views in the same build folder               pictures of the routed block, the pin table,    every stage before and 45 with none
       ran the routed-block ECO branch again,                the spare list and the layout digests. The      after, own-checks 749 and 77; run
       which the judgement had dropped, and that             Makefile defines no layout stage for them, and  r58, the release run
       branch's parasitics and judgement files               a missing database, GDS, parasitics file or
       were then marked up to date by hand.                  netlist stops make with its name. A release
       Failing case: the own checks of release               run that was touched by hand or shared its
       2.1 judged a build folder that another                build folder with another make is run again,
       make and hand-set file states had changed,            and ``make signoff`` builds each floorplan in
       and a make for the views after ``make                 a build folder of its own. The README notes
       signoff`` runs a layout branch again.                 r55's case.
S2     Release 2.1 kept no digests of its masks,   low       ``runs/r55_release_2_1_digests.txt`` holds the  r56: 53 of 53 digests match on r55's
       P3's case again. Failing case: a later                SHA-256 of r55's final DEF and the geometry     build; ``make
       rebuild of 9b30563, or a metal revision of            digest of each of its 52 GDS layers, taken      release-2.1-digest-fails``, one scan
       release 2.1, cannot show that it starts               from r55's own build, which was only read,      flop a site off in the DEF and the
       from the layout that r55 signed off.                  after its DEF was found equal to the hash       GDS, 18 of 53 differ; the export was
                                                             recorded in r55. ``make release-build           not built
                                                             RELEASE=2.1`` exports 9b30563, builds it and
                                                             checks them. From release 2.2 ``make signoff``
                                                             writes the digests of each floorplan's final
                                                             layout beside it (``make layout-digests``).
S3     The spare check cannot fail on reach. It    medium    The spare check fails a register over 150 um    r55's final DEF fails on both
       gives the distance from each register to              from the middle of its nearest group and names  capture flops; ``make spares-fails``
       the nearest group as a figure, so reach               the ten furthest (own checks, section 8.1).     with ``spares/far_register.py``; run
       fell from 139.3 um (r49) to 205.6 um while            Two groups stand in each 60 um channel of the   r58, the release run, on both
       every own check passed. Failing case: r55,            store row, between H0 and H1 and between H1     floorplans
       where u_chest.h1_p0_data[0] (205.6 um) and            and P, a quarter of the row's height in from
       h0_p0_data[0] (160.5 um) were legalized               either end, in both floorplans (plan, sections
       into the channel between H0 and H1, which             7.5 and 18.7). Each floorplan has 86 groups.
       no group reached.
S4     The README's open item on the global-route  low       One sentence that gives the five overflowing    r55 (congestion report of the global
       overflow names its places twice in one                gcells of r55's congestion report, with their   route)
       garbled sentence.                                     places against the macros.
=====  ==========================================  ========  ==============================================  ====================================

The review's S1 to S4 are not the skew group S1 or the findings of
section 2.

14 Review of the north floorplan
================================

Section 16 of the architecture plan, a second floorplan with the FEC
links on the north edge, the front end on the south, the report, register
and test ports on the east and clk_core at the southeast corner, was
reviewed before the first change, with the requirements, the whole plan,
the released design's documents and the layout scripts. Four faults were
shown, and the plan was fixed for each or gives its reason. T1 to T4 and
their disposition in release 2.2 are given below. Run r57 holds the
development runs of release 2.2, the placed trials and full flows of both
floorplans, and run r58 is its release run.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Disposition                                     Run
=====  ==========================================  ========  ==============================================  ====================================
T1     The north edge map is not that of the       medium    The east floorplan stays the product of the     ``make check-floorplan-fails`` in
       requirements, which put the front end                 requirements, on their edges. The north         each floorplan
       west, the FEC links east, the report,                 floorplan is a derivative for the second        (``floorplan/wrong_pin_edge.py``,
       register and test ports south and clk_core            gateway chip, with the edge map of plan         ``wrong_orientation.py``,
       at the southwest corner, and CI's                     section 18.1. Its neighbours stand across       ``unknown_row.py``); CI takes both
       floorplan check holds the pins to those               channels of the same width, so the port         floorplans through global placement
       sides. Failing case: a north layout fails             budgets hold as written. The floorplan check,   and the floorplan check (r57); run
       the check, or the check is loosened for               the hand-off check and the pin table read the   r58, the release run
       both floorplans. Reported as high, kept as            pin sides and the clock corner from the
       medium.                                               floorplan's own edge map, and the east map
                                                             gives the sides that were checked before.
T2     A single trunk from the southeast pin to    high      The tree of release 2.1 turned to the           bound script's budget on the north
       the middle of the core is release 1.0's               southeast corner (plan, section 7.3.1). Each    outline (r57); insertion, skew and
       tree, which missed insertion at 4.021 ns.             rib driver has its own root from the pin, up    S1 at ss and ff in both modes in run
       Failing case: 2.17 mm of trunk (about 0.79            the east column, and the ribs run west, with    r58, the release run
       ns with a buf_16 and several loads), a                drivers at x 2,479 and 1,229 um. The stage
       2.16 mm branch (about 0.72 ns), the port              budget was written before placement from the
       and the rib, hub, tap and leaf stages give            north outline: 3.197 ns to the latest register
       about 3.88 ns at ss, 0.33 ns over the 3.55            by the bound script's model, 3.40 ns with the
       ns budget and over 3.8 ns. The middle of              model's 0.20 ns gap to the placed tree of r55,
       the core also falls inside B1.                        within the unchanged 3.55 ns budget and 0.15
                                                             ns margin.
T3     The south strip cannot hold fe_ingress.     medium    fe_ingress stands at the column end of the      r57: outline derivation and region
       Failing case: at release 2.1's outline the            update band, the band nearest the southeast     report of the placed north layout;
       edge strips have about 12 to 15 um of cell            corner and the ``fe_`` pins at the east end of  fill to residual port 0 +1.512 ns at
       rows beyond their keep-outs, at most                  the south edge (x 2,415 to 2,503 um), and       placement (east +1.062 ns)
       37,200 um2 (22,300 um2 at the placement               rpt_egress and reg_port in the east column.
       density of 0.60), while fe_ingress alone              The derivation gives each region's area
       takes about 26,800 um2 before row A's                 against the units that the edge map puts there
       port-0 logic and the spare groups.                    (plan, section 18.3): the column holds 138,677
                                                             um2 at 0.60 against 35,389 um2 of rpt_egress
                                                             and reg_port. Placement put 77% of fe_ingress
                                                             in the update band at the column end and 15%
                                                             in the column.
T4     In the first sketch fec_link's port         low       The store row ends at P and leaves a block of   r57 placed: FEC inputs +1.034 ns
       registers stand in the datapath band, 461             384 x 458.5 um between P and the column (the    (east +0.755 ns), FEC outputs +3.435
       to 566 um from the FEC pins on the north              store gap), from the datapath band to the       ns (east +2.155 ns); routed in run
       edge, across the store row. Failing case:             north edge. The FEC pins are grouped on the     r58, the release run
       the FEC inputs were the tightest routed               north edge above it, and fec_link's port
       port class (+0.390 ns, r49), and about 0.3            registers stand at the edge, under and beside
       ns of added wire and buffering leaves                 them (y 1,773 to 1,812 um, x 1,773 to 2,262
       about +0.1 ns, against review M5's rule               um, pins at x 2,031 to 2,415 um). The rest of
       that these registers stand at the FEC                 fec_link stays beside P.
       edge.
=====  ==========================================  ========  ==============================================  ====================================

15 Review of release 2.2
========================

Release 2.2 (commit 12519e9, run r58) was read against the requirements:
the README, the records of r56 to r58, plan sections 7.3.1 and 18, both
edge maps, both sign-off configurations, the spare check, CI's targets
and the pictures of the north floorplan. Five findings, U1 to U5, are
given below with their disposition. Run r59 holds the analysis of the
north tree on r58's database and the work on them. Release 2.2.1 (commit
297ff33, run r60) closes U1, U2, U4 and U5, and run r61 closes U3.

=====  ==========================================  ========  ==============================================  ====================================
ID     Finding                                     Severity  Fix                                             Test or run
=====  ==========================================  ========  ==============================================  ====================================
U1     The north tree's skew at ss is 0.684 ns     medium    Cause found on r58's database: the datapath     r59 (cause stage by stage); trials
       against 0.7 ns, 16 ps of margin. Failing              band's second stretch (714 registers) lies      r59, r59b, r59c; release run r60:
       case: any later change that adds 16 ps to             after every other register; its root, laid by   north 0.578 / 0.214 ns at ss / ff in
       one stretch breaks the target in the chip             global routing on met3 along the die's south    both modes, hold +0.134 ns at ff;
       that carries the north floorplan.                     edge under the trunk rule, drove 0.544 pF       east rebuilt, its ECO dropped by
                                                             extracted against 0.450 pF estimated, and the   the judge, 0.603 / 0.198 ns.
                                                             stretch came 0.19 ns after the balance's
                                                             estimate. The routed-block ECO now trims ribs,
                                                             hubs and taps on extracted arrivals, repairs
                                                             hold under 0.08 ns, and the route judge counts
                                                             skew over 0.62 ns.
U2     At the release commit, make views-handoff   medium    make signoff ends each floorplan with a held    release run r60: both floorplans'
       after make signoff stopped on a grouped               make of views-handoff, which writes every view  views made from the held layout,
       pattern rule, so the shipped views came               from the kept database and runs the hand-off    all hand-off checks passed;
       from a later commit. Failing case: a                  check; the views gain the pin table and the     skew-schedule-fails; CI on 297ff33.
       reader who runs the release gets no views.            skew schedule, which the check expects.
U3     The north metal-only rehearsal was never    low       The rehearsal's sign-off runs on the release's  r61: SIGNOFF PASS with [frozen],
       signed off with [frozen]. Failing case:               north base.                                     0 cells added or removed, XOR 0
       the first metal revision of the north chip                                                            differences on 28 base layers.
       meets a failure that the east rehearsal
       never met.
U4     The east clock network takes 20.28 mW in    low       Sign-off's power of both runs compared by       Run record r59, section 7: no
       r58 against 19.72 mW in r55, unexplained.             clock cell class and net                        defect; r60, section 6 (north
       Failing case: a clock power regression                (scripts/clock_power_compare.py).               +0.167 mW, the 42 trim cells).
       passes unnoticed.
U5     The README is about 220 lines of history    low       The README keeps the design, one picture, the   README of 124 lines (r60's figures)
       and commands. Failing case: a reader                  release, the target table of each floorplan,
       looking for the release has to pass three             what is open and how to run the release;
       screens of history.                                   history, rebuild routes and the command table
                                                             moved to doc/releases.rst.
=====  ==========================================  ========  ==============================================  ====================================
