.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the block at chip level
.. ------------------------------------------------------------------

================================
Pampero-SIC integration notes
================================

1 Block
=======

``pampero_sic`` is one flat hard block of sky130_fd_sc_hd cells. These
notes are those of release 2.4, the 90 MHz grade of clk_core in two
floorplans for two gateway chips, both laid out afresh and meeting every
target. Release 2.0 keeps its own notes at its release commit
2153315, and release 1.4.1, the 75 MHz product, at 4fd7cc0. The block
contains nine SRAM macros (eight sky130_sram_2kbyte_1rw1r_32x512_8 and one
sky130_sram_1kbyte_1rw1r_32x256_8). Its outlines and macro places are
derived in plan sections 7, 9 and 18, and its ports are those of the
interface description, section 1. Signals are routed on met1 to met5 and
clocks on met4 and met5, and the abstract blocks every layer in use over
the whole die, so the parent routes nothing across the block.

Both floorplans have the same netlist, ports, constraints, outline and port
budgets, and differ in where their pins lie. The east floorplan is the
block of the requirements, for the chip that places the FEC block to its
east, the front-end block to its west and the MAC processor to its south,
with clk_core entering at the southwest corner. The north floorplan is for
the second gateway chip, which places the FEC block to its north, the
front-end block to its south and the MAC processor to its east, and brings
clk_core from the chip's clock generator at the block's southeast corner.
Each floorplan has an edge map (``flow/edge_maps/east.map`` and
``flow/edge_maps/north.map``), which the layout and the checks read. The
edges of the two maps are given below, by interface.

============  ====================  ==========================  ==================================
Interface     East                  North                       Ports
============  ====================  ==========================  ==================================
front_end     west edge             south edge, east end        fe_*, clk_fe, rst_fe_n
llr_link      east edge             north edge, east end        fec_llr_*
payload_link  east edge             north edge, east end        fec_pl_*
report        south edge            east edge                   mac_rpt_*, clk_mac, rst_mac_n,
                                                                reg_*, scan_*, test_mode
core_clock    southwest corner      southeast corner            clk_core, rst_core_n
straps        west and east edges   west and east edges         VDD, VSS (met5 strap ends)
============  ====================  ==========================  ==================================

The timing, power and test figures of sections 3, 6 and 7 are those of
the release run r71, which signed off both floorplans at commit 5a73e7c,
and are given for each floorplan.

``make pin-table`` writes the layer and position of every pin of the east
floorplan's final DEF into ``doc/pins_table.rst`` with
``scripts/pin_table.py``, and ``make pin-table FLOORPLAN=north`` those of
the north floorplan into ``doc/pins_table_north.rst``. The generated table
of the chip's floorplan, and not the summaries below, is the reference for
placing the block's neighbours.

1.1 East floorplan
------------------

In the east floorplan the pins are placed by interface on the edges given
below. Horizontal pins on the west and east edges are on met3, and vertical
pins on the south edge on met2. The north edge has no signal pin.

=====  =====  ==============================================  ===============================================
Edge   Layer  Pins                                            Place along the edge
=====  =====  ==============================================  ===============================================
west   met3   fe_valid, fe_data, fe_last, fe_ready, clk_fe,   beside the datapath band, row B and the update
              rst_fe_n                                        band
east   met3   fec_llr_*                                       upper half of the datapath band
east   met3   fec_pl_*                                        lower half of the datapath band
south  met2   mac_rpt_*, clk_mac, rst_mac_n, reg_*, scan_in,  from 40 um east of the core's west end to the
              scan_out, scan_en, test_mode                    west end of H0
south  met2   clk_core, rst_core_n                            the first 30 um from the core's west end
west   met5   VDD, VSS                                        every met5 strap end (section 6)
east   met5   VDD, VSS                                        every met5 strap end (section 6)
=====  =====  ==============================================  ===============================================

1.2 North floorplan
-------------------

In the north floorplan the pins are placed by interface on the edges given
below, on met3 on the east edge and on met2 on the south and north edges.
The west edge has no signal pin. The FEC pins stand above the store gap,
the block of cells between P and the east column that holds the FEC link's
port registers (plan, section 18.2).

=====  =====  ==============================================  ===============================================
Edge   Layer  Pins                                            Place along the edge
=====  =====  ==============================================  ===============================================
south  met2   fe_valid, fe_data, fe_last, fe_ready, clk_fe,   under the east column, from its west side to 40
              rst_fe_n                                        um from the core's east end (x 2,415 to 2,507
                                                              um)
north  met2   fec_pl_*                                        above the west half of the store gap (x 2,031
                                                              to 2,223 um)
north  met2   fec_llr_*                                       above the east half of the store gap (x 2,223
                                                              to 2,415 um)
east   met3   mac_rpt_*, clk_mac, rst_mac_n, reg_*, scan_in,  beside the update band, row B and the datapath
              scan_out, scan_en, test_mode                    band (y 468 to 1,357 um)
south  met2   clk_core, rst_core_n                            the last 30 um of the core's east end (x 2,517
                                                              to 2,547 um)
west   met5   VDD, VSS                                        every met5 strap end (section 6)
east   met5   VDD, VSS                                        every met5 strap end (section 6)
=====  =====  ==============================================  ===============================================

2 Views
=======

Each floorplan has its own hand-off views, made from its own final
database. ``make views-handoff`` writes those of the east floorplan into
``build/handoff/``, and ``make views-handoff FLOORPLAN=north`` those of the
north floorplan into ``build/north/handoff/``. Both folders hold files of
the same names, listed below, so the parent takes the folder of its chip's
floorplan. ``make views-handoff HANDOFF_STAGE=eco_metal`` writes them from
the database of a metal revision.

====================================  ==============================================
View                                  Content
====================================  ==============================================
``pampero_sic.gds``                   layout, merged with the cell and SRAM views
``pampero_sic.lef``                   abstract with pins and obstructions
``pampero_sic.<corner>.lib``          timing model of ss_100C_1v60, tt_025C_1v80 and
                                      ff_n40C_1v95, one written per session
``pampero_sic.v``                     final netlist with scan
``pampero_sic.<ss|tt|ff>.spef``       extracted parasitics per corner
``func.sdc``, ``shift.sdc``           constraints of both modes, resolved
``spare_cells.csv``                   every spare cell with its group, kind, master,
                                      place and orientation, the revision that uses
                                      it and the RTL register that a used flop
                                      holds (section 8)
``register_map.txt``                  every RTL register with the instance that holds
                                      it, renamed and removed registers first
                                      (section 8)
``scan_chains.txt``                   every scan chain's cells in shift order, traced
                                      in the delivered netlist, with the register of
                                      a renamed cell (section 7)
``pin_table.rst``                     every block pin by edge, from the final DEF
``skew_schedule.txt``                 group S1, its 18 SRAM clock pins, offset and
                                      tolerance, with the offsets and the skew of
                                      the unscheduled registers achieved in each
                                      mode at ss and ff (section 3.2)
``MANIFEST.txt``                      size of each view and the rule that wrote it
====================================  ==============================================

The timing models are written from a copy of the functional constraints
without ``set_driving_cell``, so the parent's own drivers are not counted
twice. Every timing figure that passes through an SRAM is an estimate, and
each Liberty file says so in its first line.

The project's constraints set the port budgets with ``at_mean_arrival``, a
procedure of the sign-off installation. The delivered SDC files are
therefore written by the timer after it has read the final database, the
parasitics of ss, tt and ff and the mode's constraints. They hold plain
commands only, with the port delays referenced to the register clock pin of
the block whose arrival lies nearest the mean at every corner, and no
``source`` and no file path. The sign-off command times each corner alone
and takes the register nearest the mean at that corner, so its reference
pin differs from corner to corner. The arrival of each, against the
delivered pin's, is written to ``build/views_handoff/reference_MODE.txt``
and given in the run record of the release. At most corners the two pins
differ, so the delivered budgets count from a pin other than the one that
sign-off timed; the README lists this as open. The derates on the renamed
ff copy of the SRAM views are left out, since the original library name
covers the same cells. The driving
cells of the ports (sky130_fd_sc_hd__buf_2 on data inputs and
sky130_fd_sc_hd__clkbuf_8 on clock pins) are named without a library, so
the parent's timer takes each from the library of the corner that it
times, and the same files serve ss, tt and ff.

``make views-handoff`` ends with ``scripts/check_handoff.py``, which reads
the floorplan's edge map. It fails when a view is missing or empty, when an
SDC file holds ``source`` or an absolute path or names a library in
``set_driving_cell``, and when a Liberty file lacks the cell or its timing
arcs. It also fails when the abstract lacks a port of the netlist, puts a
signal pin off the edge that the edge map gives its interface, lacks
obstructions on any of met1 to met5, or lacks VDD or VSS with USE POWER or
GROUND and met5 shapes on the edges of the edge map's supply row.

3 Clocks and the skew schedule
==============================

The three clocks of plan section 6 enter on separate pins. clk_core enters
at the southwest corner of the east floorplan and at the southeast corner
of the north one, where the second chip's clock generator stands. In shift
the tester drives clk_core only, and the two clock muxes put the clk_fe and
clk_mac domains on the clk_core tree.

The insertion delay is the latest arrival, with the late derate, at any
register or SRAM clock pin of the clock. The parent should balance its own
tree to each clock pin of the block with the figure below as the pin's
latency, so that the block's registers take the edge together with the
parent's registers that talk to them. The specification's limit is 3.8 ns.
The insertion delay of each clock is given below for both floorplans
(run r71).

=====  =========  ==========  ======  ==============  ===============
Mode   Clock      Frequency   Corner  East (ns)       North (ns)
=====  =========  ==========  ======  ==============  ===============
func   clk_core   90 MHz      ss      3.385           3.433
func   clk_core   90 MHz      ff      1.230           1.238
func   clk_fe     27.648 MHz  ss      1.760           2.241
func   clk_fe     27.648 MHz  ff      0.644           0.822
func   clk_mac    50 MHz      ss      1.181           1.260
func   clk_mac    50 MHz      ff      0.435           0.462
shift  clk_core   20 MHz      ss      3.385           3.433
shift  clk_core   20 MHz      ff      1.230           1.238
=====  =========  ==========  ======  ==============  ===============

The corners are ss_100C_1v60 and ff_n40C_1v95. The arrivals are measured
as in ``doc/checks.rst``, section 3. Those at the SRAM clock pins rest on
the SRAMs' typical view, so every figure that passes through an SRAM is an
estimate. In the east floorplan the latest clk_core pin at both corners is
the clk0 pin of the residual SRAM of window 0, bank 0, which carries the
S1 offset behind its clock gate. In the north floorplan it is the register
u_chest.u_rotate_odd.im_im[10] at ss, on the longest root, and the same
SRAM pin at ff. In shift the clk_fe and clk_mac registers take clk_core
through their clock muxes and arrive within the clk_core registers'
range, so the insertion delay is the same in both modes.

3.1 Port budgets
----------------

A port budget is the time that the parent may take outside the block, from
the launching edge to an input pin, or from an output pin to the capturing
edge. The budgets are the same in both floorplans, since the neighbours of
the north floorplan stand across channels of the same width as those of the
east one. Every budget counts from the mean arrival of its clock at the
block's port registers, as the sign-off procedure sets it, and not from the
edge at the clock pin. The delivered SDC files give that reference as a
register clock pin, one a clock and mode, which is not sign-off's pin at
most corners (section 2). The maximum budgets in func are given below.

==============================================================  ===  ========  ===========
Ports                                                           Dir  Clock     Budget (ns)
==============================================================  ===  ========  ===========
fe_valid, fe_data, fe_last                                      in   clk_fe    16.0
fe_ready                                                        out  clk_fe    16.0
fec_llr_ready, fec_pl_valid, fec_pl_data, fec_pl_last           in   clk_core   7.0
fec_pl_crc_ok                                                   in   clk_core   7.0
fec_llr_valid, fec_llr_data, fec_llr_last, fec_pl_ready         out  clk_core   6.0
mac_rpt_ready                                                   in   clk_mac    8.0
mac_rpt_valid, mac_rpt_data, mac_rpt_last                       out  clk_mac    8.0
scan_in                                                         in   clk_core   2.0
scan_out                                                        out  clk_core   6.0
==============================================================  ===  ========  ===========

The minimum budget of every port is 0 ns, so the block meets hold for data
that changes no earlier than the clock edge at its port registers. The
budgets assume a sky130_fd_sc_hd__buf_2 driving every data input, a
sky130_fd_sc_hd__clkbuf_8 driving every clock pin and a load of 10 fF on
every pin (20 fF on the LLR link outputs and fec_pl_ready). fe_ready also
falls at once at a core reset, through the core end's clearing flag, and
that path has no budget. The register
port and the three resets are asynchronous. Their paths inside the block
are bounded at 11.1 ns, one clk_core period, and have no hold check, and
the parent owes them no budget. At 11.111 ns the FEC output budget leaves
5.11 ns inside the block (4.71 ns after the setup uncertainty) and the
FEC input budget 4.11 ns (3.71 ns). The scan ports carry no function in
func: scan_out has the FEC outputs' 6 ns there, since 10 ns would leave
0.71 ns, and scan_in 2 ns, since a chain may start in the clk_fe domain.

3.2 Skew schedule
-----------------

Skew is scheduled in one group, given below. Its arrival is the mean
arrival of the 18 member pins less the mean arrival of the unscheduled
registers of clk_core, both taken without the derate.

=====  ================================  ========  =========  ==================================================
Group  Members                           Offset    Tolerance  Reason
=====  ================================  ========  =========  ==================================================
S1     clk0 and clk1 of all nine SRAMs   +0.25 ns  0.25 ns    A late SRAM clock moves slack from the falling-edge
                                                              reads, which have it to spare, to the SRAM inputs
                                                              and the write-backs, which bind. The SRAM input
                                                              hold at ff keeps the offset small, and no scan
                                                              chain passes through an SRAM. At 11.111 ns the
                                                              macro inputs had +0.685 ns and the reads +2.297 ns
                                                              at placement in release 2.0; in release 2.1 the
                                                              macro inputs keep +0.755 ns without the credit,
                                                              and the offset stays where the gated tree puts
                                                              the pins (plan, sections 7.4 and 17.6).
=====  ================================  ========  =========  ==================================================

The achieved arrival of S1 in each floorplan is given below (run r71).
These figures rest on the SRAM clock pins and are estimates.

=====  ======  ==============  ===============
Mode   Corner  East (ns)       North (ns)
=====  ======  ==============  ===============
func   ss      +0.200          +0.160
func   ff      +0.067          +0.049
shift  ss      +0.198          +0.170
shift  ff      +0.065          +0.050
=====  ======  ==============  ===============

Every other register is unscheduled, and its insertion delay is bounded
by that of its clock in the table above. The skew of the unscheduled
registers of clk_core is given below (run r71), with the clk_fe and
clk_mac registers that join it in shift. The limit is 0.7 ns.

=====  ======  ==============  ===============
Mode   Corner  East (ns)       North (ns)
=====  ======  ==============  ===============
func   ss      0.475           0.627
func   ff      0.186           0.235
shift  ss      0.475           0.695
shift  ff      0.186           0.244
=====  ======  ==============  ===============

4 Register port
===============

The register port is asynchronous to every clock of the block and uses a
four-phase handshake. Its phases are given below.

=====  ================================================  ================================================
Phase  Requester                                         Block
=====  ================================================  ================================================
1      raises reg_req with reg_we, reg_addr and          synchronizes reg_req into clk_core, performs the
       reg_wdata                                         access and registers reg_rdata
2      sees reg_ack high, takes reg_rdata on a read      raises reg_ack at least one clk_core cycle after
       and lowers reg_req                                reg_rdata is registered
3      waits                                             sees reg_req low and lowers reg_ack
4      sees reg_ack low and may start the next access    idle
=====  ================================================  ================================================

While reg_req is high, reg_we, reg_addr and reg_wdata must hold steady, and
they must be valid at the pins no later than reg_req rises. reg_req must
not fall before reg_ack has been seen high. reg_rdata is valid while
reg_ack is high and is loaded on every access, writes included. An
unmapped address reads 0, ignores the write and is still acknowledged. The
register map is in the interface description, section 7.1.

A core reset lowers reg_ack and leaves reg_rdata as it was. If reg_req is
still high when the reset ends, the access is performed again.

5 Resets
========

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through the domain's reset synchronizer, so
its clock must run for the release to take effect. The reset state of a
domain reaches the far end of each crossing through a two-flop
synchronizer, and the near end stays in reset until the far end has seen
it, so a short pulse also clears both ends. The effect of each reset
alone and the behaviour of the ports meanwhile are given below.

==========  =========================================  ================================================
Reset       Effect                                     Ports while it acts
==========  =========================================  ================================================
rst_fe_n    Both ends of the ingress FIFO are          fe_ready is low. After the release, REs are
            cleared and the window being filled is     discarded up to and including the first
            dropped and counted. The cancellation      fe_last. The other ports work as usual.
            goes on.
rst_mac_n   Both ends of the report FIFO are cleared.  The report on the link, those in the FIFO and
                                                       those produced while either end clears are lost
                                                       whole and counted in ``CNT_RPT_LOST``. A report
                                                       whose last word the MAC took before the reset is
                                                       not counted. The stream resumes at a report
                                                       boundary. The other ports work as usual.
rst_core_n  All work ends and every register returns   fe_ready, fec_pl_ready and reg_ack are low,
            to its reset value. reg_rdata is not       fe_ready from the assertion. A report already
            reset. ``STATUS.CORE_RESET`` is set.       started on the link is sent whole, and so is one
                                                       started in the first two clk_mac cycles of the
                                                       reset. The MAC end starts a report when it takes
                                                       the report's first word into the port's two-word
                                                       buffer, which it can do while the MAC still
                                                       stalls the last word of the report before it,
                                                       and that report then follows it on the link.
                                                       After the release, one abort beat is sent on the
                                                       LLR link, no LLR stream starts until a whole
                                                       window is filled, payload beats before the first
                                                       new LLR header are discarded and REs are
                                                       discarded up to and including the first fe_last.
                                                       Where the FEC block took the last beat of a
                                                       stream, or rst_fe_n was asserted, less than
                                                       8,000 clk_core cycles before the reset or
                                                       during it, power-up included, no LLR stream
                                                       starts until at least 8,000 clk_core cycles
                                                       after the release, and a core reset during
                                                       that wait starts it again from its own
                                                       release. Windows whose deadline falls in the
                                                       wait end in estimation, with a user report
                                                       of tag 0.
==========  =========================================  ================================================

At power-up all three resets are asserted, and ``STATUS`` then reads 0x7.
No LLR stream then starts until 8,000 clk_core cycles after the release of
rst_core_n, so a window whose deadline falls before then is not cancelled.
In shift, test_mode bypasses the reset synchronizers (section 7).

6 Power
=======

The block has one supply pair, VDD and VSS. The cells' VPWR and VPB and the
SRAMs' vccd1 join VDD, and VGND, VNB and vssd1 join VSS. Each SRAM's
supplies reach the grid through its met4 ring and the met5 straps that
cross it. In both floorplans the block pins are 4 um ends of the met5
straps at the west and east edges, and the parent's grid must connect
there, because they are the feed points of the IR analysis. The met4 straps
reach the north and south edges but carry no pin there, in the DEF as in
the LEF.

The power of each floorplan at the workload at tt_025C_1v80 is given
below in mW, split as ``make power-split`` splits sign-off's tables (run
r71). The sign-off command counts each SRAM from its Liberty power and the
specification's 5 mW. The SRAM views are typical only, so the SRAM rows
and the totals are estimates.

===============================  ==========  ==========
Part                             East (mW)   North (mW)
===============================  ==========  ==========
SRAM adder of the specification  45.000      45.000
SRAM Liberty power               4.249       4.246
Clock network                    19.867      20.263
Unit registers                   9.711       9.721
Unit logic                       3.679       3.200
Fill, tap, decap and diodes      0.000       0.000
Spare cells                      0.000       0.000
-------------------------------  ----------  ----------
Total, VDD to VSS                82.506      82.430
===============================  ==========  ==========

The SRAM Liberty power follows the macro clock edges alone. Each SRAM
port's clock runs behind a clock gate only in the phases that use it: over
the workload each residual bank's ports see 635.5 and 621.1 rising edges
per user, H0 and H1 604 and 1,110, and P 264 and 711, against 6,072 per
user and port in release 2.0 (126.5 mW). The two floorplans differ mainly
in the clock network, whose north tree has more balance delay cells (437
against 182). The spare cells draw nothing, because their inputs are tied
and their flops take no clock (section 8).

The worst static drop of the supply is 0.20% (3.58 mV) in the east
floorplan and 0.18% (3.33 mV) in the north one (run r71). The
specification's limit of 3% of the supply is shared with the parent's grid,
so the parent may use 3% less the drop of its chip's floorplan.

7 Test
======

The block has 8 scan chains from scan_in[7:0] to scan_out[7:0]. In both
floorplans of run r71, chains 0, 2 and 5 hold 1,327 cells and the other
five 1,328, and the shift simulation saw 96 of 96 pattern bits
leave every chain after exactly its length. The chains are ordered by
placement, so each floorplan has an order of its own. The ``scan_chains.txt`` of each
floorplan's hand-off gives each chain's cells in shift order, and the
patterns and shift checks of a chip must be built from the list of the
floorplan that it carries. Every clock gate, the macro gates among them, is
open in shift through its test enable. In release 2.0 the FEC_TIMEOUT
register ``u_reg_port.sticky[3]`` is an RTL register and lies on a chain
like the others. Where a chain passes from one clock domain to another, a
lockup latch (sky130_fd_sc_hd__dlxtn_1) clocked by the domain it leaves is
placed next to the last cell of that domain. The chains shift at 20 MHz on
clk_core, which then clocks every scan cell (section 3). The values of the
test pins in each mode are given below.

================================  ===============  ======================
Pin                               func             shift
================================  ===============  ======================
scan_en                           0                1
test_mode                         0                1
rst_core_n, rst_fe_n, rst_mac_n   functional       1 (held inactive)
clk_core                          90 MHz           20 MHz from the tester
clk_fe, clk_mac                   27.648, 50 MHz   not used
================================  ===============  ======================

In shift, every clock gate is open and the reset synchronizers are
bypassed. The budget of every scan and functional port in shift is 10.0 ns
in and out against the 50 ns period, from the mean arrival of clk_core at
the port registers, with a minimum of 0 ns. The register port keeps a
13.3 ns bound in shift, where it has no function.

8 Spare cells and metal-only changes
====================================

Each floorplan carries 96 groups of spare cells for functional fixes after
tape-out that change metal and vias only. Each group holds two-input NAND
and NOR, two inverters, a buffer, a two-to-one mux, an XOR, an AOI21, an
OAI21, two scan flops with reset and two tie cells (plan, section 7.5). The
groups stand in columns 170 um apart (120 um in the update band), along
the middle of each band and strip, in two rows in the block at the open
end of the store row (the south-west block of the east floorplan, the
store gap of the north one), in a line along the column, and two in each
channel of every macro row, in the far strip beside each macro row and
in the face between the store row and the block, so that every register
lies within 150 um of a group. Release 2.1 had no group in the channels of the store row, and
two capture flops of the channel store in the channel between H0 and H1 lay
160.5 and 205.6 um from one (run r55). The spare check now fails a register
over 150 um from a group. ``spare_cells.csv`` in the hand-off of each
floorplan lists every spare cell with its group, kind, master, place and
orientation. Every input of a spare cell is held low by a tie cell of its
group and every output is open. The flops have their clock and reset held
low, lie on no scan chain and draw no clock power.

A change is written as a change file, a list of the commands below.
``tests/cases/eco/rehearsal.tcl``, written for the 2.0 base by
``tests/cases/eco/make_rehearsal.py``, moves two cells onto spares of
their kind. Metal revision 1 of release 1.3 (release 1.4.1) is the change
file ``eco/fec_timeout.tcl`` at commit 4fd7cc0.

======================================  ========================================================
Command                                 Effect
======================================  ========================================================
``eco_move CELL SPARE {PIN PIN ...}``   the spare takes over the cell's function through the
                                        pin map, and the two swap names
``eco_use SPARE ?NAME?``                an unused spare joins the design, under its own name
                                        unless NAME is given
``eco_register SPARE REGISTER``         a used spare flop holds the RTL register REGISTER
``eco_net NET``                         a new net
``eco_connect SPARE PIN NET``           a pin of a used spare leaves its tie net for NET
``eco_repin CELL PIN NET``              an input of a design cell moves to NET
======================================  ========================================================

``make eco-metal ECO_CHANGE=FILE`` runs ``flow/eco_metal.tcl`` on the
released database. The stage checks that each spare is unused, that a
spare that replaces a cell has its function through the pin map, that a
clock pin joins a leaf clock net, and that every net it touches has one
driver and every new net a load. For a moved cell it moves each of the cell's nets to the
spare (a flop's clock pin to the nearest leaf net of the same clock, its
place in the scan chain kept through SCD and Q), ties the original's
inputs to a spare tie net and leaves it in place, and swaps the two
names so that registers keep theirs. Only the touched nets are routed
again, with an incremental global route and a detailed route of those
nets, and the stage stops on any routing marker or antenna violation,
since no diode can be added. No cell is added, removed or moved, fill and
decap included. The stage then writes the GDS and the parasitics at ss
and ff, and times both modes.

Three checks judge the result:

- ``make eco-xor`` compares every GDS layer below mcon (wells, diffusion,
  implants, poly, licon and li1) with the release GDS, and fails on any
  difference.
- ``make eco-signoff`` runs the sign-off command with
  ``signoff/pampero_sic_eco.toml``, which adds to the block's sign-off a
  comparison of every cell's master, place and orientation, fill and decap
  included, and of the ports, pins and outline, with the release DEF.
- The same sign-off run times, extracts, checks DRC and LVS and proves
  the netlist equal to the RTL.

``make eco-fails`` shows the XOR failing on a GDS with one flop moved by a
site and on a missing file, the cell comparison failing on a DEF with
a fill cell moved, a decap removed and a cell flipped, the register map
failing on a netlist with one register's instance renamed, and
equivalence failing on a change file that ties one input of a moved gate
low.

A used spare keeps its instance name, because chip integration,
chip-level LVS and the scan files read the netlist by those names, and a
rename would change the netlist beyond the wiring. ``register_map.txt`` in the hand-off pairs every RTL
register with its instance. The netlist names the instance of a register
after it, with the kind of flop that synthesis mapped it to appended
(``u_reg_port.sticky[2]$_DFF_PP0_``). The map lists first the registers
held by an instance of another name, which are the spare flops named by
``eco_register`` (none in release 2.0; ``u_reg_port.sticky[3]`` in
``spare_g058_flop0`` in release 1.4.1), and
then the 24 registers that synthesis removed as unused, which have no
instance. ``scripts/register_map.py`` writes it and fails when a register
that synthesis kept has no flop of its name in the netlist.

A change of function comes with patches to the RTL and the testbench,
named by ``ECO_PATCHES``, which the build applies to copies, so that the
repository still builds the base layer. The patched RTL is synthesized
with the block's script and is the reference of the revision's
equivalence proof, and the patched bench is its sign-off bench. Release
2.0 has no metal revision, so the list is empty. Release 1.3 and its
revision 1 are held to their masks by the digests in
``runs/r39_base_digests.txt`` and ``runs/r43_revision1_digests.txt``,
which ``make release-1.4.1`` checks on the export of commit 4fd7cc0
(run r46).
