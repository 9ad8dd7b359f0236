.. ------------------------------------------------------------------
.. interface.rst
.. Pampero-SIC ports, links and registers
.. ------------------------------------------------------------------

==================================
Pampero-SIC interface description
==================================

1 Ports
=======

Every valid/ready port has a two-entry skid buffer, so valid, data and ready
are all registered and a link carries one beat per cycle. fe_ready is the
exception: a core reset lowers it at once, and it rises only at a clk_fe
edge. A beat is
transferred on a rising edge of the port's clock where valid and ready are
both high. A sender holds valid, data and last from the edge at which valid
rises until the beat is transferred. The ports are given in the next table.

=================  ===  =====  ==========  ==========================================
Port               Dir  Width  Clock       Description
=================  ===  =====  ==========  ==========================================
clk_core           in   1                  main clock, 90 MHz (75 MHz up to release 1.4.1)
clk_fe             in   1                  front-end clock, 27.648 MHz
clk_mac            in   1                  MAC clock, 50 MHz
rst_core_n         in   1      async       clk_core domain reset, active low
rst_fe_n           in   1      async       clk_fe domain reset, active low
rst_mac_n          in   1      async       clk_mac domain reset, active low
fe_valid           in   1      clk_fe      RE valid
fe_data            in   32     clk_fe      RE, in-phase in 31:16
fe_last            in   1      clk_fe      last RE of a window
fe_ready           out  1      clk_fe      RE accepted
fec_llr_valid      out  1      clk_core    LLR beat valid
fec_llr_data       out  48     clk_core    LLR header or eight LLRs
fec_llr_last       out  1      clk_core    last beat of a stream
fec_llr_ready      in   1      clk_core    FEC block takes the beat
fec_pl_valid       in   1      clk_core    payload beat valid
fec_pl_data        in   32     clk_core    payload header or payload word
fec_pl_last        in   1      clk_core    last beat of a payload
fec_pl_crc_ok      in   1      clk_core    CRC result, with the header beat
fec_pl_ready       out  1      clk_core    payload beat accepted
mac_rpt_valid      out  1      clk_mac     report word valid
mac_rpt_data       out  32     clk_mac     report word
mac_rpt_last       out  1      clk_mac     last word of a report
mac_rpt_ready      in   1      clk_mac     MAC takes the word
reg_req            in   1      async       register request, four-phase
reg_we             in   1      async       write, held while reg_req is high
reg_addr           in   16     async       byte address, held while reg_req is high
reg_wdata          in   32     async       write data, held while reg_req is high
reg_ack            out  1      clk_core    register acknowledge
reg_rdata          out  32     clk_core    read data, valid while reg_ack is high
scan_en            in   1      clk_core    scan shift enable
test_mode          in   1      static      test clocking and reset bypass
scan_in            in   8      clk_core    scan chain inputs
scan_out           out  8      clk_core    scan chain outputs
=================  ===  =====  ==========  ==========================================

2 Front-end stream and window framing
=====================================

The front end delivers the REs of a window in order of n (plan, section 2),
with fe_last on RE 1,119. It may pace the REs freely. A window lasts two
subslots, so at the workload's rate one RE arrives about every tenth clk_fe
cycle. fe_ready falls as soon as rst_fe_n or rst_core_n is asserted and stays
low until both ends of the ingress FIFO have left reset. It is also low while
the FIFO is full.

A window is accepted only when fe_last arrives exactly on RE 1,119. The
framing rules are given below.

* fe_last on RE 1,119. The window is accepted and counted in
  ``CNT_WIN_OK``. The next RE is RE 0 of a new window, in the other window's
  banks.
* fe_last before RE 1,119. The window is dropped and counted in
  ``CNT_WIN_DROP``. The next RE is RE 0 of a new window in the same banks.
* RE 1,119 without fe_last. The window is dropped and counted, and REs are
  discarded up to and including the next fe_last. The RE after it is RE 0 of
  a new window in the same banks.
* After any reset that reaches ``fe_ingress`` (rst_fe_n or rst_core_n), REs
  are discarded up to and including the first fe_last.

A dropped window never starts or stops a cancellation.

3 LLR link
==========

An LLR stream is one header beat and then ``ceil(E / 8)`` data beats, with
fec_llr_last on the final data beat. E is 1,036, 2,072 or 4,144 for BPSK,
QPSK and 16-QAM. The header fields are given below.

======  =========  ==============================================
Bits    Field      Value
======  =========  ==============================================
47:40   tag        stream tag, echoed by the FEC block
39:37   slot       user slot in the window, 0 to 7
36:35   mod        0 BPSK, 1 QPSK, 2 16-QAM
34:33   rv         redundancy version
32:21   K          payload bits, CRC included
20:8    E          coded bits
7:4     hyp        detected timing hypothesis
3:0     window     window number, low four bits
======  =========  ==============================================

The mod field is 2 for both 16-QAM codes of ``FMT_MOD``. A data beat holds eight LLRs of 6 bits, LLR m of the beat in bits
``6m + 5:6m``, in order of coded bit. The final beat is padded with zeros.
An LLR lies between -31 and 31.

The tag counts LLR streams from 1 after a core reset and wraps from 255 to 1.

An abort beat has all eight LLR fields equal to -32 and fec_llr_last high.
The block sends one abort beat after every core reset, before any other beat,
and one when a window deadline cuts a stream that has started. A stream
starts when its tag is assigned, which can be before its header enters the
link's buffer, and a deadline then sends a lone abort beat and the user is
reported with that tag. A deadline up to and including the clk_core cycle
whose closing edge takes the last data beat cuts the stream, and one in a
later cycle leaves the exchange in flight. Where the deadline comes after
the last data beat has entered the link's buffer, the FEC block receives
the whole stream and then the lone abort beat, and the payload it returns
is discarded and counted. The FEC block
discards the packet that an abort beat ends, and any packet of one beat.

4 Payload link
==============

A payload packet is one header beat and then ``2 W`` data beats, where
``W = ceil(K / 32)``, with fec_pl_last on the final beat. The header carries
the tag in bits 31:24, the other bits are ignored, and fec_pl_crc_ok is
sampled with the header. The first W data beats are the natural copy of the
payload and the next W the copy in the order of the turbo code's internal
interleaver. Bit i of a copy is bit ``i mod 32`` of its data beat
``i div 32``, and the bits of a copy's last word above bit K - 1 are
ignored.

An exchange is in flight from the last beat of its LLR stream until its
payload header is accepted or 8,000 clk_core cycles have passed. The time-out
counter holds while a packet with the right tag arrives, and goes on if that
packet has the wrong length. With no payload packet, the time-out is counted
at the 8,002nd rising edge of clk_core after the edge at which the last LLR
beat is taken (fec_llr_valid, fec_llr_ready and fec_llr_last high): at that
edge ``CNT_TIMEOUT`` increments and ``STATUS.FEC_TIMEOUT`` is set. With no
earlier packet of the right tag, a payload header taken at or before the
7,999th rising edge after the edge of the last LLR beat is in time, and a
later one is discarded. A one-beat packet is discarded. The outcome
of each packet is given below. A discarded packet is counted in
``CNT_PL_DISCARD``.

===============================================  =================================================
Packet                                           Outcome
===============================================  =================================================
tag of the exchange in flight, right length      taken; the user is reconstructed if crc_ok
tag of the exchange in flight, wrong length      discarded; the exchange stays in flight
other tag, or no exchange in flight              discarded
arrives after the exchange timed out             discarded
before the first LLR header after a core reset   discarded
===============================================  =================================================

A user whose exchange times out is reported with the time-out flag and is
not reconstructed, and is counted in ``CNT_TIMEOUT``. fec_pl_ready is low
while clk_core is in reset, and otherwise high except when the skid buffer is
full.

5 Report stream
===============

The block sends one report for each detected user and one for each window
whose cancellation has ended. A report is only started on the link when all
its words are in the report FIFO, so a report is always sent whole. The user
report has three words.

======  ======  ===============================================
Word    Bits    Field
======  ======  ===============================================
0       31:28   type, 1
0       27:20   window number
0       19:17   slot
0       16:13   hypothesis
0       12      CRC passed
0       11      time-out
0       10      reconstructed
0       7:0     tag
1       31:0    peak metric of the user's detection
2       31:0    residual energy after the pass, 0 if not reconstructed
======  ======  ===============================================

The window report has two words.

======  ======  ===============================================
Word    Bits    Field
======  ======  ===============================================
0       31:28   type, 2
0       27:20   window number
0       19:16   users detected
0       15:13   end cause
1       31:0    peak metric of the last detection, 0 if none ran
======  ======  ===============================================

The users detected field counts every user that got a user report,
including one with a CRC failure or a time-out. The end causes are 0 (no
user above the threshold), 1 (maximum users),
2 (CRC failure), 3 (time-out) and 4 (deadline). Unused bits are 0. The
window number counts accepted windows from 0 after a core reset and wraps at
256.

6 Resets
========

Each reset alone has the effect given below.

==========  ======================================================================
Reset       Effect
==========  ======================================================================
rst_fe_n    Both ends of the ingress FIFO are cleared and the window being filled
            is dropped and counted. A window of which no RE has yet left the
            ingress FIFO, and REs being discarded after an earlier reset, are
            cleared without a count. The cancellation goes on. A core reset during
            rst_fe_n or less than 8,000 clk_core cycles after it holds the first
            LLR stream, as given for rst_core_n.
rst_mac_n   Both ends of the report FIFO are cleared. Whole reports only are lost,
            each counted in ``CNT_RPT_LOST``: the one on the link, those in the
            FIFO and those produced while either end is clearing. A report whose
            last word the MAC took before rst_mac_n falls is delivered and not
            counted. The stream resumes at a report boundary.
rst_core_n  All work ends and every register returns to its reset value. reg_rdata
            is not reset. ``STATUS.CORE_RESET`` is set. The report FIFO keeps
            sending a report already started on the link and then clears. The MAC
            end sees the reset through a two-flop synchronizer, so a report that
            it starts in the first two clk_mac cycles of the reset is also sent
            whole. The MAC end starts a report when it takes the report's first
            word into the port's two-word buffer, which it can do while the MAC
            still stalls the last word of the report before it, and that report
            then follows it on the link. After the reset one abort beat is sent on
            the LLR link, no LLR stream starts until a whole window has been
            filled, and payload beats before the first new LLR header are
            discarded. No payload of a stream from before the reset is taken for
            one after it. Where the FEC block took the last beat of an LLR stream,
            or rst_fe_n was asserted, less than 8,000 clk_core cycles before the
            reset or during it, power-up included, no LLR stream starts until at
            least 8,000 clk_core cycles after the release. A core reset during that wait
            starts it again from its own release, however long ago the last beat
            was. A window whose deadline falls in the wait ends in estimation
            (section 9).
==========  ======================================================================

fe_ready, fec_pl_ready and reg_ack stay low while the logic behind them, on
either side of a crossing, is in reset.

7 Register port
===============

The register port uses a four-phase handshake. The requester raises reg_req
with reg_we, reg_addr and reg_wdata, and holds them while reg_req is high.
The block synchronizes reg_req into clk_core, performs the access, registers
reg_rdata at least one clk_core cycle before it raises reg_ack, and lowers
reg_ack after it sees reg_req low. The requester lowers reg_req after it sees
reg_ack high and starts no access until it sees reg_ack low. An unmapped
address reads 0, ignores writes and is still acknowledged.

A core reset lowers reg_ack and leaves reg_rdata as it was, so a read that
the requester has already seen acknowledged returns the value from before
the reset. If reg_req is still high when the reset ends, the access is taken
again.

7.1 Register map
----------------

The registers are 32 bits wide at word addresses. Reset values are those
after rst_core_n. RW bits not listed read 0.

======  ===============  ======  ===========  =====================================================
Addr    Name             Access  Reset        Fields
======  ===============  ======  ===========  =====================================================
0x0000  ID               RO      0x50534943   block identifier
0x0004  CTRL             RW      0x00000040   0 ENABLE; 7:4 MAX_USERS (0 and above 8 act as 8)
0x0008  STATUS           RO/W1C  0x00000001   0 CORE_RESET, 1 FE_RESET, 2 MAC_RESET, 3 FEC_TIMEOUT
                                              (sticky, W1C); 4 CANCELLING, 5 WINDOW (0 A, 1 B) (RO)
0x000C  CONFIG           RO      see text     3:0 LANES, the number of correlator lanes;
                                              7:4 REVISION, the revision of the register map
0x0010  FMT_MOD          RW      0x00000002   1:0 MOD (0 BPSK, 1 QPSK, 2 and 3 16-QAM); 5:4 RV
0x0014  FMT_K            RW      0x00000800   11:0 K
0x001C  FMT_CINIT        RW      0x00000000   30:0 CINIT
0x0020  DET_THRESHOLD    RW      0x00100000   31:0 detection threshold
0x0024  LLR_SHIFT        RW      0x00000014   4:0 LLR scale shift
0x0030  CNT_WIN_OK       RO      0            windows accepted
0x0034  CNT_WIN_DROP     RO      0            windows dropped
0x0038  CNT_RPT_LOST     RO      0            reports lost to a MAC reset
0x003C  CNT_TIMEOUT      RO      0            FEC time-outs
0x0040  CNT_CRC_FAIL     RO      0            payloads with a CRC failure
0x0044  CNT_USERS        RO      0            users reconstructed
0x0048  CNT_PL_DISCARD   RO      0            payload packets discarded
======  ===============  ======  ===========  =====================================================

The counters are 32 bits and wrap. CORE_RESET is set by rst_core_n, FE_RESET
when the core side sees rst_fe_n and MAC_RESET when it sees rst_mac_n, so
STATUS reads 0x7 after all three resets at power-up and 0x1 after a core
reset alone. FE_RESET and MAC_RESET are set once for each reset, at the
edge at which the core side first sees it, so a write of 1 during a long
reset clears them. The reports lost to a MAC reset are added to
``CNT_RPT_LOST`` at the clk_core edge after the one that sets MAC_RESET.
CANCELLING is set from the start of a window's
cancellation until its window report has entered the report FIFO. WINDOW
gives the banks of the window being cancelled, or of the last one
cancelled. FEC_TIMEOUT is set at the clk_core edge at which a time-out is
counted in ``CNT_TIMEOUT`` (section 4) and cleared by rst_core_n or by a
write of 1. The address is decoded on all 16 bits, so an address that is
not a multiple of 4 is unmapped. reg_rdata is loaded on every access, writes
included.

REVISION gives the revision of the register map, not of the metal. 0 is
the map without FEC_TIMEOUT (release 1.3); 1 is the map with it, first
made as metal revision 1 of release 1.3 and released as 1.4.1, and now
held in the RTL. Release 2.0, the 90 MHz speed grade, reads 1, since its
register map is that of revision 1. A later change of the map, in metal
or in RTL, steps it by one, so software tests one field on every grade.
With REVISION 0, bit 3 of STATUS reads 0. In the netlist of release
1.4.1, FEC_TIMEOUT is held by the spare flop ``spare_g058_flop0``, which
keeps its instance name; in release 2.0 it is the register
``u_reg_port.sticky[3]`` of the RTL.

7.2 Access timing
-----------------

The access takes place at a fixed clk_core edge after reg_req rises. Edge 1
is the first rising edge of clk_core at which reg_req is high and meets the
synchronizer's setup time, and after rst_core_n rises it is the third
rising edge of clk_core at the earliest. The table below gives what happens at each edge.
A reg_req that changes within the setup window of edge 1 may be taken at
the next edge instead, and every step then comes one cycle later.

======  ==========================================================================
Edge    Event
======  ==========================================================================
1, 2    reg_req passes the two synchronizer stages
3       The access takes place: a write takes effect at this edge, and reg_rdata
        is loaded with the value of the register before the edge
4       reg_ack rises
======  ==========================================================================

A write of 1 to a sticky bit at edge 3 therefore clears a bit that was set
before that edge. The bit stays set if it is also set at edge 3, and it is
set again if the event comes at a later edge.

8 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
given below.

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Format, threshold, shift or CTRL written       The cancellation of a window uses a copy taken
while a window is cancelled                    when it starts. The write acts from the next
                                               window. Clearing ENABLE lets the current
                                               window finish.
Counter read in the cycle it counts            The read returns the value before that cycle's
                                               increment.
Counter written                                Ignored.
W1C of a sticky bit in the cycle it is set     The bit stays set.
W1C of FEC_TIMEOUT at the edge at which a      The bit stays set and the time-out is counted.
time-out is counted                            A write one edge earlier leaves the bit set by
                                               the time-out, one edge later clears it.
CONFIG written                                 Ignored. REVISION and LANES keep their values.
Detection read of an RE whose write-back is    The read returns the written value (plan,
in flight, or written at the same edge         section 4.3).
Window deadline during a pass or pre-pass      The pass stops at once, its write-backs are
                                               dropped and the user is reported not
                                               reconstructed. The fill of the next window
                                               owns the banks from that cycle.
Window deadline during an LLR stream           The stream ends with an abort beat and the
                                               user is reported with no payload.
Window deadline with an exchange in flight     The exchange is completed and reported, and
                                               the user is not reconstructed.
Core reset during a register access            As section 7.
Two payload packets for one exchange           The first with the right length is taken, the
                                               later one is discarded.
=============================================  ==============================================

9 Cancellation sequence
=======================

When a window is accepted and ENABLE is set, its cancellation starts once the
previous window's exchange in flight, if any, has been reported. It takes the
copies of the registers and runs iterations (plan, section 4.1). It ends when
the detection finds no user above the threshold, when MAX_USERS users have
been detected, after a CRC failure or a time-out of the current user, or
when the other window is accepted (the deadline). MAX_USERS ends the window
when the pass of its last user ends, and a deadline, CRC failure or time-out
of that user before then gives its own cause. The window report is then
sent. ENABLE is sampled when a window is accepted, and a window accepted
while ENABLE is clear is not cancelled and not reported.

At most one accepted window waits for its cancellation to start. A newer
acceptance replaces a waiting window, which is then neither cancelled nor
reported. An acceptance is a deadline only while the end of the running
window is still undecided. Once its end cause is set and its reports are
being sent, the acceptance makes the new window wait.

The fields of the reports at a deadline are given below.

==============================  ============================================================
Deadline during                 Reports
==============================  ============================================================
detection                       window report only
estimation                      user report with every flag 0 and tag 0
LLR stream                      abort beat, then a user report with its tag and no flags
exchange in flight              after the payload or the time-out, a user report with the
                                CRC or time-out flag, not reconstructed
pre-pass or pass                user report with CRC passed, not reconstructed, energy 0
a user report of the window     that report is finished, then the window report
==============================  ============================================================

The users detected field counts the user in progress at the deadline. The
peak metric of the window report is that of the last detection that
completed in the window, and 0 if none did. The detection row holds until
the detected user is taken, a cycle after its detection completes, and the
window report then carries that detection's peak.
