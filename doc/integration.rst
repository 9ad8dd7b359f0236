.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the block at chip level
.. ------------------------------------------------------------------

================================
Pampero-SIC integration notes
================================

1 Block
=======

``pampero_sic`` is one flat hard block with nine SRAM macros inside. The
ports are those of the interface description, section 1, placed by
interface on the edges given below. Routing inside the block uses met1 to
met5, and the supply grid ends on met5 pins at the block boundary.

========================================  ==========
Ports                                     Edge
========================================  ==========
fe_*, clk_fe, rst_fe_n                    west
fec_llr_*, fec_pl_*                       east
mac_rpt_*, clk_mac, rst_mac_n, reg_*      south
scan_*, scan_en, test_mode                south
clk_core, rst_core_n                      southwest corner
========================================  ==========

2 Views
=======

``make views-handoff`` writes the hand-off views into ``build/handoff/``
from the final database. They are listed below.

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
``MANIFEST.txt``                      size of each view and the rule that wrote it
====================================  ==============================================

The timing models are written from a copy of the functional constraints
without ``set_driving_cell``, so the parent's own drivers are not counted
twice. The SRAMs have a typical Liberty view only, so every timing figure
that passes through them is an estimate, and each Liberty file says so in
its first line.

The project's constraints source a helper of the sign-off installation
that computes the port budgets against the mean clock arrival. The
delivered SDC files are therefore written by the timer after it has read
the final database and the mode's constraints. They hold plain commands
only, with the port delays referenced to a register clock pin of the
block, and no ``source`` and no file path. The derates on the renamed ff
copy of the SRAM views are left out, since the original library name
covers the same cells.

``make views-handoff`` ends with ``scripts/check_handoff.py``, which fails
when a view is missing or empty, when an SDC file holds ``source`` or an
absolute path, when the abstract lacks a port of the netlist, puts a signal
pin off its edge in section 1, lacks obstructions on any of met1 to met5 or
lacks VDD and VSS on met5 at the west and east edges, and when a Liberty
file lacks the cell or its timing arcs. ``make pin-table`` writes the
position of every pin from the final DEF into ``doc/pins_table.rst``.

3 Clocks and the skew schedule
==============================

The three clocks of plan section 6 enter on separate pins. In shift the
clk_fe and clk_mac domains run from the clk_core tree through their clock
muxes, so the tester drives clk_core only. Port budgets count from the mean
clock arrival at the port registers, so the parent times the block's ports
against that arrival.

The written skew schedule has one group. Its offset, reason and the
arrival achieved in run r06 are given below.

=====  ================================  =======  ==============================  ====================
Group  Members                           Offset   Reason                          Achieved (ss / ff)
=====  ================================  =======  ==============================  ====================
S1     clk0 and clk1 of all nine SRAMs   -0.3 ns  an early read clock widens the  -0.341 / -0.125 ns
                                                  half period from the falling
                                                  edge to the capture flops
=====  ================================  =======  ==============================  ====================

The insertion delay from the clk_core pin is 5.16 to 5.73 ns at ss (run
r06), above the specification's 3.8 ns, so the parent must allow for it
when it balances the block against its neighbours.

4 Power
=======

The supplies are VDD and VSS. Each SRAM's vccd1 and vssd1 join them through
its met4 ring and the met5 straps. The workload run gives 104.5 mW at
tt_025C_1v80, of which the nine SRAMs count 5 mW each as the specification
sets, and the static drop inside the block is 0.26% of the supply (run
r06). The specification's 3% limit is shared with the parent's grid, so the
parent may use the remaining 2.7%.

5 Test
======

The block has 8 scan chains of 1,322 or 1,323 cells between scan_in[7:0]
and scan_out[7:0], shifted at 20 MHz with scan_en = 1 and test_mode = 1.
Lockup latches sit where a chain passes between clock domains. The resets
must be held inactive while the chains shift.
