.. ------------------------------------------------------------------
.. r52_gated_rtl_trials.rst
.. Placed trials of the gated RTL and the cut blockage
.. ------------------------------------------------------------------

=========================================================
r52: placed trials of the gated RTL and the cut blockage
=========================================================

1 Run
=====

Development runs of release 2.1 at 11.111 ns, each from a working copy
whose content is that of the commit given with it, in build folders of
their own: four placed trials of the RTL as it changed, a global-route
trial of a partial blockage at the cut east of the res_rmw and res_store
hub against the same netlist without it, and a full pass of the blockage
copy through ``signoff run`` without ``--record``. The thread count is 8
in every tool. SRAM figures rest on typical-only views and are
estimates.

2 Path classes at placement
===========================

The classes at ss in func (``build/dplace/5_dplace_func.classes``, or the
same report on an export's placed database) are given in the next table,
in ns. Release 2.0's column is its own flow on its own RTL, from the
placed database of run r50's rebuild. The class of the write-backs reads
from the carried bank and word of res_store as well from 1731f72 on.

=============================  ===========  =======  =======  =======
Class                          2.0 (r50)    a9f312b  1731f72  cc5c34a
=============================  ===========  =======  =======  =======
write-back to residual port 0  +0.658       +0.386   +1.909   +1.455
macro inputs, all              +0.658       +0.386   +0.605   +0.755
macro reads to capture flops   +2.184       +2.192   +1.077   +1.103
subtract, saturate, forward    +0.820       +0.459   +1.161   +1.047
detection forward loop         +2.167       +3.090   +3.205   +4.059
correlator accumulators        +0.953       +0.559   +1.714   +1.330
smoother accumulator           +1.394       +0.733   +1.214   +0.784
fill to residual port 0        +1.441       +1.273   +1.212   +1.668
FEC inputs                     +1.005       +0.797   +1.112   +1.061
FEC outputs                    +3.397       +3.208   +2.113   +2.222
crossings into clk_core        +3.961       +4.001   +3.952   +3.345
crossings out of clk_core      +6.451       +6.570   +6.593   +6.537
scan outputs                   +1.080       +1.754   +1.618   +2.331
macro clock gate enables                    +9.141   +9.333   +9.047
unit clock gate enables                     +6.044   +6.865   +6.178
all endpoints                  +0.520       +0.386   +0.605   +0.580
macro inputs, hold at ff       +0.279       +0.287   +0.336   +0.354
=============================  ===========  =======  =======  =======

a9f312b carries the macro gates, the update and capture gates and the
payload store's port 0 opened per packet. Four classes fell under
0.56 ns. The write-back's worst path ran from wb_pair through the divide
by three, the bank compare and the address select to addr0 of B2 at
10.222 ns. The subtract path started at port1_word through the bank
select, an inv_6 on 0.194 pF and a ripple of full adders, and the
correlator ended on sedfxtp_1 flops with 0.933 ns of setup. 1731f72
carries the write-back's bank and word from the read, selects each
reader's word before capture, clocks the accumulators on a gate of their
own and keeps the pass's valid off the port 1 address. Its least class,
the macro inputs at +0.605 ns, ran from eq_rd_valid through the index
select and the divide. cc5c34a divides each client's index before the
select and adds the report FIFO's gate; every class is then at least
+0.755 ns, and its RTL is the release's.

3 The cut east of the hub
=========================

A partial placement blockage of 50% over the 135 x 70 um of the datapath
band below B0's port-0 face and its keep-out was added to the floorplan
and taken off after global placement, since the detailed placer counts
the taps under it as misplaced (DPL-0033 on 17 of them). On the netlist
of fd46198 the global route gave the results below.

==========================  ========================  ===================================
Copy                        Overflow after repair     Where
==========================  ========================  ===================================
without the blockage        4 tracks on 4 edges       beside the west edge of B1, x 987 to
                                                      994 um, y 1,083 to 1,118 um
with the blockage           18 tracks on 17 edges     the same column, y 1,083 to 1,359 um
==========================  ========================  ===================================

The cut itself overflows in neither, since the write-back addresses no
longer cross it from res_rmw. The cells that the blockage moved out went
to the update band beside A1 and B1, so the blockage was dropped.

4 Full pass
===========

The blockage copy ran to GDS and through ``signoff run`` without
``--record``: 29 checks passed and ``record`` failed, since the CSV holds
release 2.0's figures. Setup at ss +0.186 ns, hold at ff +0.098 ns,
clock slew at tt 148.8 ps, 60,901 cells placed, IR drop 0.20%. The
power at tt fell to 85.83 mW, split as below.

================================  ==========  =========
Part                              2.0 (r51)   r52 (mW)
================================  ==========  =========
SRAM adder of the specification   45.000      45.000
SRAM Liberty power                43.380       4.928
Clock network                     19.992      19.700
Unit registers                    14.106      12.358
Unit logic                         3.987       3.839
Total                             126.465     85.826
================================  ==========  =========

This copy lacks the report FIFO's gate and the divided indices of
cc5c34a. The own checks were not run on it.
