.. ------------------------------------------------------------------
.. plan.rst
.. Pampero-SIC specification and implementation plan
.. ------------------------------------------------------------------

=====================================
Pampero-SIC receiver specification
=====================================

1 Design
========

Pampero-SIC is the successive interference cancellation (SIC) receiver of the
gateway radio chip. It stores the frequency-domain resource elements (REs) of
a packet window, finds the strongest random-access user, estimates its
channel, equalizes and demaps its data REs to log-likelihood ratios (LLRs) for
the chip's shared FEC block, takes the decoded payload back, rebuilds the
user's signal and subtracts it from the stored residual. It then repeats on
the residual, strongest user first, until no user is left, a limit is
reached, or the next window is full.

The block is one flat level, ``pampero_sic``, in sky130hd, with nine SRAM
macros. Release 2.0 runs clk_core at 90 MHz (section 16); release 1.4.1,
the 75 MHz product, and every earlier release run it at 75 MHz. A hierarchy is not used, because the whole block fits one
flat sign-off run and flat timing then needs no extra views.

The data flow of one window is as follows.

1. The front end delivers 1,120 REs on ``fe_`` in the ``clk_fe`` domain.
   ``fe_ingress`` moves them to ``clk_core`` and writes them into the three
   residual banks of the window being filled.
2. ``det_corr`` correlates the STF REs of the residual against 16 timing
   hypotheses and picks the strongest.
3. ``chest`` estimates the user's channel from the DRS REs and writes 112
   estimates into the channel store.
4. ``eq_demap`` equalizes the 1,036 data REs, demaps them to LLRs and
   ``fec_link`` sends them to the FEC block.
5. ``fec_link`` takes the decoded payload back into the payload store.
6. ``recon`` re-encodes the payload, remodulates it, multiplies it by the
   channel estimate and ``res_rmw`` subtracts it from every RE of the window.
7. ``sic_ctrl`` reports the user on ``mac_rpt_`` through ``rpt_egress`` and
   starts the next iteration.

2 Window and resource element map
=================================

A window is one burst of two subslots: 10 OFDM symbols by 112 subcarriers,
which is 1,120 REs. RE n is the RE of symbol ``n div 112`` and subcarrier
``n mod 112``. The front end delivers REs in order of n. RE n is held in bank
``n mod 3`` at word ``n div 3`` (words 0 to 373), so any two consecutive REs
lie in different banks. Words 374 to 511 of each bank are spare words, which
hold the coded column words of the user being reconstructed.

An RE is one 32-bit word with the in-phase part in bits 31:16 and the
quadrature part in bits 15:0, both signed 16-bit.

The RE kinds are given in the next table.

============  ========================  ==========================  =======
Kind          Symbol                    Subcarriers                 REs
============  ========================  ==========================  =======
STF           0                         4k, k = 0 to 27             28
DRS, even p   1                         2p for even p (4k)          28
DRS, odd p    6                         2p for odd p (4k + 2)       28
Data          all others                all others                  1,036
============  ========================  ==========================  =======

Pilot p (0 to 55) therefore lies on subcarrier 2p, and the pilots cover
every even subcarrier once.

Data REs carry coded bits in order of increasing n, from symbol 0 upward,
which is the order in which the users' transmitters map them. Data RE j (the
j-th data RE in order of n) carries coded bits ``j*Qm`` to ``j*Qm + Qm - 1``,
where Qm is 1, 2 or 4 bits for BPSK, QPSK and 16-QAM. The number of coded
bits of a user is E = 1,036 Qm.

2.1 Reference symbols
---------------------

The STF and DRS symbols are QPSK points with index q (0 to 3). Point q has
the signs given below, and its phase is 45 + 90 q degrees.

===  =============  ===============
q    In-phase sign  Quadrature sign
===  =============  ===============
0    \+             \+
1    \-             \+
2    \-             \-
3    \+             \-
===  =============  ===============

The STF symbol k has ``q = (k (k + 1) / 2) mod 4``. The DRS symbol of pilot
p has ``q = (p (p + 3) / 2) mod 4``.

3 Signal processing
===================

Every step below is exact integer arithmetic. ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat16`` clips to -32,768 to
32,767 and ``sat6`` clips to -31 to 31. A complex value a is written
(a_r, a_i). The reference model in ``model/`` follows this section bit for
bit, and the testbench compares the block against it.

Two constant tables are used.

* ``T16[m]`` for m = 0 to 15 is (round(1448 cos(2 pi m / 16)),
  round(1448 sin(2 pi m / 16))).
* ``T64[m]`` for m = 0 to 63 is (round(2047 cos(2 pi m / 64)),
  round(2047 sin(2 pi m / 64))).

The tables are generated by ``model/gen_tables.py`` into
``rtl/pampero_tables_pkg.sv``.

3.1 Channel model
-----------------

A user with timing hypothesis h (0 to 15) and complex gain g is received on
subcarrier s as ``g W^(-s h)`` times its transmitted point, where
``W = exp(j 2 pi / 64)``. A hypothesis is therefore a linear phase ramp of
2 pi h / 64 per subcarrier. The reference points (STF, DRS and QPSK data)
have unit amplitude on each axis in the units used below.

3.2 Detection
-------------

For each hypothesis h the correlator bank computes

``C_h = sum over k = 0..27 of y12[k] * T16[(k h - 2 - 4 q_k) mod 16]``

where ``y12[k]`` is the STF RE of subcarrier 4k with each part shifted
right by 4 (``>>> 4``, 12-bit signed). The products are 12 by 12 bit complex
products and the sum is held in 30 bits per part. The metric is

``M_h = Cs_r^2 + Cs_i^2`` with ``Cs = C_h >>> 14`` (16-bit signed parts),

a 32-bit unsigned value. The peak is the largest M_h, the lowest h winning a
tie. A user is detected when the peak is greater than ``DET_THRESHOLD``.

Users whose hypotheses differ by a multiple of 4 are orthogonal over the 28
STF subcarriers, so each is detected without a bias from the others. Closer
users bias the metric of each other.

3.3 Channel estimation
----------------------

For the user with hypothesis h and each pilot p, with y the pilot's RE and
(d_r, d_i) the signs (+1 or -1) of its DRS point:

1. Raw estimate: ``R_r = (y_r d_r + y_i d_i) >>> 1`` and
   ``R_i = (y_i d_r - y_r d_i) >>> 1``.
2. De-rotation by ``t = T64[(2 p h) mod 64]``:
   ``D_r = sat16((R_r t_r - R_i t_i) >>> 11)`` and
   ``D_i = sat16((R_r t_i + R_i t_r) >>> 11)``.
3. Smoothing over eight pilots, with indices clamped to 0 to 55:
   ``S[p] = (sum over i = -4..3 of D[clamp(p + i)]) >>> 3``.
4. Interpolation: ``E[2p] = S[p]`` and
   ``E[2p + 1] = (S[p] + S[min(p + 1, 55)]) >>> 1``.
5. Re-rotation of each subcarrier s by ``t = T64[(s h) mod 64]``:
   ``H_r = sat16((E_r t_r + E_i t_i) >>> 11)`` and
   ``H_i = sat16((E_i t_r - E_r t_i) >>> 11)``.

H[2p] is written to word ``56 u + p`` of H0 and H[2p + 1] to the same word
of H1, where u is the user slot (0 to 7), with H_r in bits 31:16.

3.4 Equalization and demapping
------------------------------

For a data RE y on subcarrier s, with H = H[s]:

``z_r = y_r H_r + y_i H_i``, ``z_i = y_i H_r - y_r H_i`` (34-bit signed) and
``e = H_r^2 + H_i^2`` (32-bit unsigned).

The max-log LLRs before scaling are given below. A positive LLR favours a
bit of 0. For 16-QAM, ``T = (3664 e) >>> 12``, which is the decision
threshold between the inner and outer amplitudes.

==========  ===================================================
Modulation  LLRs of the RE, bit 0 first
==========  ===================================================
BPSK        ``z_r + z_i``
QPSK        ``z_r``, ``z_i``
16-QAM      ``z_r``, ``z_i``, ``T - |z_r|``, ``T - |z_i|``
==========  ===================================================

Each LLR is scaled to ``sat6(L >>> LLR_SHIFT)`` and then descrambled: the
LLR of coded bit i is negated where ``c(i)`` is 1 (section 3.6).

3.5 Coding
----------

The payload is coded as the users send it, with the turbo code and rate
matching of the DECT-2020 NR physical layer (ETSI TS 103 636-3, DECT-2020
New Radio (NR); Part 3: Physical layer, channel coding clause), which are
those of 3GPP TS 36.212, Multiplexing and channel coding, sections 5.1.3.2
(turbo coding) and 5.1.4.1 (rate matching for turbo coded transport
channels). A user's payload c_0 to c_(K-1), CRC included, is one code block
of K bits with no filler bits, where K is a QPP interleaver size of at most
2,048. The format registers set K, the redundancy version rv and the
scrambler initialization. The FEC block applies the QPP interleaver of K
and returns the interleaved copy of the payload, so the block needs no
interleaver parameters.

* The encoder produces three streams d0, d1 and d2 of D = K + 4 bits each,
  tail bits included as section 5.1.3.2.2 of TS 36.212 places them.
* Each stream is sub-block interleaved with 32 columns and
  R = ceil(D / 32) rows. ND = 32 R - D dummy bits lead the stream. Stream
  d2 is read through the permutation
  ``pi(k) = (P(k div R) + 32 (k mod R) + 1) mod 32R``.
* The circular buffer w holds v0 followed by v1 and v2 bit by bit. Its
  length is Ncb = 96 R, since no limited buffer is used.
* Bit selection starts at ``k0 = R (24 rv + 2)`` and takes E bits in order,
  wrapping at Ncb and skipping dummy bits.

The coded bit e_i is scrambled to ``e_i xor c(i)``, where c is the
length-31 Gold sequence of 3GPP TS 36.211, Physical channels and modulation,
section 7.2, with ``c_init`` from ``FMT_CINIT``. The sequence restarts at
i = 0 for each user, and every user of a window has the same ``c_init``.

3.6 Modulation and reconstruction
---------------------------------

Each RE of the window is rebuilt as ``yhat = (H x) >>> 12`` per part, with
``yhat_r = sat16((H_r x_r - H_i x_i) >>> 12)`` and
``yhat_i = sat16((H_r x_i + H_i x_r) >>> 12)``. The point x is given below,
with f the scrambled coded bits of the RE.

==========  =====================================================
RE          x_r, x_i
==========  =====================================================
STF, DRS    sign of the reference point times 4,096
BPSK        ``(1 - 2 f0) 4096`` on both parts
QPSK        ``(1 - 2 f0) 4096``, ``(1 - 2 f1) 4096``
16-QAM      ``(1 - 2 f0) a0``, ``(1 - 2 f1) a1``, with a0 = 5,496 if f2
            is 1, else 1,832, and a1 likewise from f3
==========  =====================================================

The value 1,832 is 4,096 divided by the square root of 5, which places the
16-QAM points at the power of the pilots.

The residual RE r becomes ``sat16(r - yhat)`` per part. During the pass the
residual energy ``sum of (r'_r >>> 6)^2 + (r'_i >>> 6)^2`` over the 1,120
updated REs is summed in 32 bits and reported.

4 Units and pipeline
====================

The units are given in the next table. Cell counts are from the first
synthesis (section 9).

================  ====================  ==========================================
Unit              Module                Function
================  ====================  ==========================================
Ingress           ``fe_ingress``        clk_fe to clk_core FIFO (16 entries, Gray
                                        pointers), window framing, fill writes
Residual store    ``res_store``         six 512x32 macros, window ping-pong, bank
                                        mapping, port arbitration
Residual update   ``res_rmw``           pass sequencing, subtract, saturate and
                                        forward, write-back, residual energy
Detection         ``det_corr``,         LANES lanes of 12-bit complex MAC, 16
                  ``det_lane``          hypotheses, peak search, threshold
Channel estimate  ``chest``             DRS de-rotation, smoother, interpolation,
                                        channel store H0 and H1
Equalizer         ``eq_demap``          y conj(H), abs(H)^2, max-log LLRs,
                                        descrambling, 48-bit beats
FEC links         ``fec_link``          LLR link, payload link, stream tags,
                                        time-out, payload store P
Reconstruction    ``recon``             turbo re-encoder, corner turns, bit
                                        supply, modulator, H x for 2 REs per cycle
Controller        ``sic_ctrl``          user context, iteration sequencer,
                                        window manager, reports
Report stream     ``rpt_egress``        clk_core to clk_mac FIFO (16 entries),
                                        whole-report delivery, loss count
Register port     ``reg_port``          four-phase handshake, register file
================  ====================  ==========================================

The wrappers are ``sram_512x32``, ``sram_256x32``, ``clk_gate``
(sky130_fd_sc_hd__sdlclkp), ``clk_mux``, ``sync_2ff`` and ``rst_sync``. Only
wrappers instantiate kit cells or macros.

4.1 Iteration
-------------

One iteration handles one user in the steps below.

1. Detection. On LANES lanes, each round of 28 STF reads serves LANES
   hypotheses, so the 16 hypotheses take ``ceil(16 / LANES)`` rounds.
2. Channel estimation of the detected user into its slot of H0 and H1.
3. Equalization of the data REs, two per cycle, and the LLR stream.
4. FEC turnaround, from the last LLR beat to the last payload beat.
5. Encoding pre-pass. The re-encoder reads the natural and interleaved copies
   of the payload one word each per cycle and writes the coded bits to the
   spare words.
6. Reconstruction pass over all 1,120 REs, two per cycle, in order of n.
7. The user report.

The detection of the next user starts on the cycle after the pass has issued
the read of the pair that holds the last STF RE (REs 108 and 109), and runs
under the rest of the pass. Its first
STF reads therefore meet write-backs still in flight, which the update stage
forwards (section 4.3). Only the first detection of a window is not hidden,
and no detection runs under the pass of the last user that MAX_USERS
allows.

The iteration budget is 1,400 + 448 / LANES cycles, FEC turnaround excluded,
which is 1,624 cycles at LANES = 2. The plan for LANES = 2 is given below,
with the cycles of each unit from its unit test. The iteration is measured at the ports
as the interval between the LLR headers of consecutive users, less the FEC
turnaround between them.

==================  ====================================================  ======
Step                Work                                                  Cycles
==================  ====================================================  ======
Detection           16 x 28 products on 2 lanes; hidden under the pass    0
                    except for the first user of a window (236)
Channel estimation  56 pilot reads, smoother, 112 estimates written          72
Equalization        1,036 data REs at 2 per cycle, header, pipeline         526
FEC turnaround      excluded
Encoding pre-pass   32 (blocks + 1) + 3 cycles, 3 blocks at R = 65          131
Reconstruction      1,120 REs at 2 per cycle, pipeline                      571
Hand-offs           controller steps and reports                             20
Total                                                                     1,320
==================  ====================================================  ======

The pre-pass is shorter for smaller payloads (section 4.2). The smallest
payload (K = 40) with 16-QAM takes 1,284 cycles per iteration, since its
pre-pass takes 101 cycles against 131 at K = 2,048, at LANES = 2 and 6
alike. The short-payload run has one user and counts from its LLR header
to its user report, without a next user's channel estimation, and reads
1,216 cycles.

The first user of a window adds the 236 cycles of its detection, which gives
1,556 cycles. Four users then take about 4 (1,320 + 2,000) + 236 = 13,516
cycles, inside one subslot of 15,625. The limits stay in cycles at
90 MHz, where a subslot holds 18,750 clk_core cycles; the gateway spends
the difference outside the block.

4.2 Re-encoder and bit supply
-----------------------------

Re-encoding cannot stream straight from the payload, because consecutive
bits of the circular buffer lie R bits apart in the coded streams and the
parity bits are recursive. The pre-pass therefore computes the three streams
32 bits per cycle from the natural and interleaved copies, which the FEC
block returns in that order, and passes each block of 32 rows of each stream
through a 32x32-bit corner turn. Each corner turn is loaded by rows and
unloaded by columns in alternate directions, so one block loads while the
previous one unloads. Bit i of each row enters the corner turn from column
P(i), so the columns leave in transmission order (index i).

The pre-pass stores the coded bits in the spare words in one of two
layouts, chosen by the payload size as given below.

==============  ========  ==================================================
Payload K       R         Spare words
==============  ========  ==================================================
40 to 504       2 to 16   Packed: w without its dummy bits, 32 bits a word,
                          word j in spare word ``374 + j`` of bank j mod 3
512 to 2,048    17 to 65  Column words: stream s, block b and index i in
                          spare word ``374 + 32 b + i`` of bank
                          ``(s + b + i) mod 3``
==============  ========  ==================================================

A column word holds ``min(32, R - 32 b)`` bits, at least 17 for R of 17 or
more. Below that, one read per cycle could not feed two 16-QAM REs per
cycle, so the short payloads are packed. In the packed layout all three
corner turns are loaded in steps 0 to 31. The v0 turn unloads in steps 32 to
63 while the v1 and v2 turns hold on their own clock gate, and the v1/v2
pairs unload in steps 64 to 95. The dummy bits are dropped (row 0 of a v0 or
v1 column where P(i) < ND, row 0 of a v2 column where P(i) + 1 < ND, and the
last row of v2 index 31), and the remaining bits are packed into words. The
3D bits take at most 48 words, and the last one is written at step 97.

The pre-pass ends before the pass begins, for every redundancy version and
payload size, so the pass never reads a spare word before it is written.

During the pass, the bit supply reads the coded bits in transmission order
and scrambles them in order. It reads over port 0 of whichever bank the
update stage leaves free, one word per cycle at most, and keeps a queue of
the next words so that a busy bank does not stall it. With column words it
reads v0 by index, then the v1 and v2 words of each index, and interleaves
them bit by bit and drops the dummy bits. With packed words it reads them in
order from bit k0' of word ``k0' div 32`` and wraps after bit 3D - 1, where
``k0' = R (24 rv + 2) - N`` and N is the number of dummy bits ahead of k0,
given below.

====  ======  ======  ======  ======
rv    ND 28   ND 20   ND 12   ND 4
====  ======  ======  ======  ======
0     2       2       1       1
1     23      17      10      4
2     44      32      20      8
3     66      48      30      10
====  ======  ======  ======  ======

The cycles of the pre-pass and the pass are given below. The pass never
waits for bits, for any QPP size, redundancy version or modulation, when the
update stage takes a pair every cycle.

==============  ========  ========  ===========
Payload K       R         Pre-pass  Pass
==============  ========  ========  ===========
40 to 504       2 to 16   101       571 at most
512 to 1,016    17 to 32  67        571 at most
1,024 to 2,016  33 to 64  99        571 at most
2,048           65        131       571 at most
==============  ========  ========  ===========

4.3 Residual update pipeline
----------------------------

The read addresses of REs n and n + 1 are issued at edge 0 on port 1. The
data leave the macros after the falling edge and are captured at edge 1,
together with yhat for both REs. The subtract, saturate and forward step runs
between edges 1 and 2, and the write-back is presented to port 0 for edge 3.
That is three cycles from read address to write-back, inside the limit of
four.

A detection read of an STF RE is captured one cycle later than a pass read.
In that cycle the forward step compares its word with the write-backs taken
at the three edges from its read edge on and substitutes the newest. The
macro does not define a read of a word written at the same edge, so the
forward covers that case too.

The one-cycle loops are the forward path, the correlator accumulators and the
smoother accumulator. Multipliers are pipelined over two stages, so each loop
holds only an adder, a saturation and a multiplexer. Datapath registers have
no reset. Only control state, valid bits and the register file are reset,
except three registers that a reset of their own domain must leave as they
are (section 6).

4.4 Port arbitration
--------------------

The six residual macros are dual-port (port 0 read-write, port 1 read). The
users of each port are given below. Only the stated pairs run at once.

==================  ==========================  ================================
User                Port                        Runs with
==================  ==========================  ================================
Fill writes         port 0, filling window      everything on the other window
Pass reads          port 1, two banks           detection, bit supply
Pass write-backs    port 0, the same two banks  detection, bit supply
Detection reads     port 1, the free bank       pass
Bit supply reads    port 0, the free bank       pass
Pre-pass writes     port 0, three banks         nothing on that window
Estimation reads    port 1, two banks           nothing on that window
Equalization reads  port 1, two banks           nothing on that window
==================  ==========================  ================================

Since the write-back of a pair lands three edges after its read and the free
bank repeats every three pairs, the bank that the pass leaves free has both
ports free.

5 Memories
==========

Each macro is dual-port (port 0 read-write, port 1 read-only) and every
macro uses both ports. The use of each macro is given below.

===========================  =====  =================================  ===============================  ===============================
Macro                        Count  Kit cell                           Port 0                           Port 1
===========================  =====  =================================  ===============================  ===============================
Residual A0 to A2, B0 to B2  6      sky130_sram_2kbyte_1rw1r_32x512_8  fill, write-back, column words,  pass, detection, estimation and
                                                                       bit supply reads                 equalization reads
Channel H0, H1               2      sky130_sram_2kbyte_1rw1r_32x512_8  estimator writes, second         first equalizer read, pass read
                                                                       equalizer read
Payload P                    1      sky130_sram_1kbyte_1rw1r_32x256_8  FEC payload writes, second       re-encoder reads
                                                                       re-encoder read
===========================  =====  =================================  ===============================  ===============================

H0 holds the even subcarriers and H1 the odd subcarriers of all eight user
slots, 56 words per slot. The estimator writes two estimates per cycle over
port 0 of both macros. A pair of data REs either side of a pilot (k and
k + 2) reads both ports of one macro. The payload store has two halves of
128 words, alternating by user, and each half holds the natural copy (words
0 to 63) and the interleaved copy (words 64 to 127) of one payload, bit i of
a copy in word ``i div 32``, bit ``i mod 32``.

The macros have a typical Liberty view only, so every figure that rests on
them is an estimate, and sign-off derates them by 10%.

6 Clocks, resets and modes
==========================

The clocks are given in the next table. All clocks use a setup uncertainty
of 0.4 ns and a hold uncertainty of 0.05 ns.

=================  ==========  ===========  ===============================  ==============================
Clock              Frequency   Period (ns)  Source                           Domain
=================  ==========  ===========  ===============================  ==============================
clk_core           90 MHz      11.111       chip clock generator, SW corner  all but the FIFO ends below
clk_fe             27.648 MHz  36.169       front-end block                  write side of the ingress FIFO
clk_mac            50 MHz      20.000       MAC processor                    read side of the report FIFO
clk_core in shift  20 MHz      50.000       tester, on the clk_core pin      every scan flop
=================  ==========  ===========  ===============================  ==============================

Up to release 1.4.1 clk_core ran at 75 MHz (13.333 ns), the longest
period that the specification allows; release 2.0 is the 90 MHz grade.

The modes are ``func`` and ``shift``. In ``shift``, test_mode = 1 and
scan_en = 1, the two ``clk_mux`` cells put the clk_fe and clk_mac domains on
the clk_core tree, the reset synchronizers are bypassed and every clock gate
is open. In ``func``, test_mode = 0 and scan_en = 0.

Each domain has its own active-low reset (rst_core_n, rst_fe_n, rst_mac_n),
asserted asynchronously and released through a ``rst_sync``. A flop is
cleared asynchronously only by the reset of its own domain. The reset state
of a domain reaches the other end of each crossing through a ``sync_2ff``
and clears that end synchronously, and the originating end stays in reset
until the other end has seen it, so a short pulse also clears both ends.
No port accepts a transfer while the logic behind it, on either side of a
crossing, is in reset. fe_ready is closed at once by the core end's
clearing flag, which is set with the core reset and falls only while the
clk_fe end keeps the port closed, through the flag's synchronized copy or
its own acknowledge. The clk_fe end acknowledges a core reset from the
edge that clears its write pointer, and rst_fe_n raises that acknowledge,
so the core end holds without a gap when the two resets overlap. The effect of each reset alone is
given in section 6 of the interface description.

Three registers have no reset, because what they hold must outlive a reset
of their own domain. The ingress write pointer is cleared only when the
core end holds, at the first clk_fe edge of the echo of rst_fe_n, and the
clearing flag falls one clk_fe edge later, so its jump never reaches a core
end that reads it. The report FIFO's delivered count stops at a MAC reset
and is read by the core end at the edge of the synchronized clearing flag,
two clk_core cycles after it last moved, and is cleared when the flag's
echo returns. The FEC link records that a payload can still come, for
8,000 clk_core cycles from the edge that takes a stream's last beat and
from each rst_fe_n that reaches the core, since after a front-end reset it
cannot know whether one is due. No stream starts after a core reset while
the record is set, and the core reset restarts its count. At power-up
rst_fe_n sets the record within the first cycles after the release, and
the other two are cleared by their handshakes while the far end holds.

7 Floorplan and clocking
========================

The outline is a rectangle of 1.4:1 (width to height), derived from the
frozen netlist at 46% starting utilization. Utilization is the
standard-cell area of the scan-inserted netlist over the core area less
the macros and their keep-outs, which are kept free of cells by soft
blockages. Section 9 gives the derivation and the figures.

This section describes the east floorplan, which keeps the pin edges of
the requirements. The north floorplan of release 2.2 follows the same
rules for its own edge map and is derived in section 18.

Every macro has port 0 on its south edge (din0, dout0, and addr0 on the
west edge) and port 1 on its north edge (dout1, and addr1 on the east
edge), so both faces of every macro carry traffic. The macros stand in
three rows across the core, with a band of cells between each pair of rows
and a strip of cells along the north and south edges, so that every port
faces cells. The rows and bands of the east floorplan, from south to
north, are given below.

======================  =============================  ==================================================
Region                  Contents                       Reason
======================  =============================  ==================================================
South strip (42 um)     capture flops and buffers of   port 0 of H0, H1 and P faces the die edge
                        the port-0 faces of H0, H1, P
Store row               H0, H1, P, unmirrored, P at    the channel and payload stores serve only the
                        the east end                   datapath band, and P sits beside the FEC pins
Datapath band (209 um)  chest, eq_demap, recon,        three quarters of the cells, nearest the clock
                        fec_link, port 0 of row B      pin, between the stores they read and the
                                                       residual port 0 they feed (bit supply, pre-pass)
Row B                   B0, B1, B2, unmirrored         port 1 faces the update band, port 0 the
                                                       datapath band
Update band (263 um)    res_store, res_rmw, det_corr,  the read-modify-write loop, the falling-edge reads
                        sic_ctrl, and fe_ingress at    into their capture flops and the detection reads
                        the column end                 all meet here, between the port-1 faces of A and
                                                       B, and the front-end pins face its west end
Row A                   A0, A1, A2, mirrored           port 1 faces the update band
North strip (45 um)     port-0 logic of row A          port 0 of row A faces the die edge
West column (128 um)    part of fe_ingress, and spill  cells at full height beside the front-end pins
                        of the bands                   and the clock corner
South-west block        rpt_egress, reg_port, in the   the register, report and test pins are on the
                        384 x 459 um between the       south edge west of H0
                        column and H0
======================  =============================  ==================================================

No path of a one-cycle loop crosses a macro row. The write-backs from
res_rmw reach port 0 of row A through the channels of that row, and port 0
of row B through the channels of row B, in a full cycle from their
registers. Every other wire between the update band and the datapath band
or the north strip crosses a residual row too, so the macros of rows A and
B keep channels of 150 um, and those of the store row 60 um. With 60 um the
channels of row B carried 143% of their tracks and long nets detoured by
up to 3 mm (run r09). The residual rows and the payload store end 30 um
from the east edge. The keep-outs reach 30 um from each macro into the
bands and strips, and cover the channels whole, which keeps their tracks
for the wires that cross the rows. Macro edges lie on the met5 strap grid. The power grid uses met4 and
met5 straps over met1 rails, with met5 crossing the macros to their met4
rings. The met4 straps end at the core, and the met5 strap ends on the
west and east edges are the supply pins and the feed points. Signal routing uses met1
to met5, and clocks met4 and met5, whose resistance per um is the lowest.

7.1 Clock bound
---------------

In the east floorplan clk_core enters at the southwest corner, at
(34, 0) um. The farthest
register lies in the north strip at (2,099, 1,822) um and the farthest
macro clock pin is clk1 of A2 at (2,503, 1,344) um, 3.90 mm and 3.81 mm
from the pin along the rows and columns of the grid. The delay of one
repeated stage was measured with ``scripts/clock_bound.py``, which times
chains of eight stages at ss_100C_1v60 with the late derate of 1.05 on
cells and nets and the wire values of the flow's estimate, as given below.

==================  =======  =======  =======  =======  ===========
Driver              1 mm     2 mm     3 mm     Layer    Best ns/mm
==================  =======  =======  =======  =======  ===========
buf_16              0.439    0.684    0.917    met5     0.31
buf_16              0.437    0.693    0.948    met4     0.32
buf_16, 3 loads     0.506    0.750    0.976    met5     0.33
clkbuf_16           0.495    0.762    1.020    met5     0.34
buf_12              0.471    0.758    1.021    met5     0.34
inv_16 pair         0.331    0.522    0.702    met5     0.23
clkinv_16 pair      0.364    0.555    0.749    met5     0.25
==================  =======  =======  =======  =======  ===========

A stage of buf_16 has about 0.18 ns of its own and costs 0.25 ns for each
millimetre of wire that it drives, while the wire's resistance adds under
0.03 ns on 2.5 mm of met4 and less on met5. Long spans are therefore the
fastest, and at a given span the layer matters little. The leaf stages at
their planned loads, behind two stages of buf_16, are given below.

===================================  ========
Leaf                                 Delay
===================================  ========
sdlclkp_4, 8 registers over 150 um   0.496 ns
sdlclkp_4, 8 registers over 75 um    0.460 ns
sdlclkp_2, 4 registers over 75 um    0.454 ns
buf_16, 24 registers over 150 um     0.325 ns
===================================  ========

The lower bound of the insertion delay, as an estimate, is the port
transition (0.07 ns), 3.90 mm at 0.31 ns/mm of buf_16 stages (1.21 ns)
and one clock gate (0.50 ns), 1.78 ns in all, and 1.47 ns with inverter
pairs. A single buf_16 stage over the whole 3.90 mm takes 0.86 ns from a
sharp input, so the bound is about 1.4 ns if the gate accepts the slew
that such a stage leaves. A tree needs more, because every stage that
branches drives more wire than its own path and the dense bands need
local stages. The release 1.0 tree took
3.79 ns to its latest register, twice the bound, since every path ran
seven stages over 6.9 mm of wire.

7.2 Clock tree
--------------

In the east floorplan the far sinks are reached the shortest way, up the
west column to their band and then east along it. Each band has a rib, and the rib has a
driver at the west end of every stretch of 1,250 um. Each rib driver has
a root of its own at the pin, so the wire from the pin to the driver is
one stage of up to 3.1 mm (the second driver of the north strip). The
taps of the west column share one more root, so the port drives nine
roots. A rib
driver drives the hubs of its stretch, a hub at most 6 taps within
600 um, and a tap at most 16 leaves within 400 um. The leaves are as in
release 1.0, at most 24 registers within 150 um or, behind a clock gate,
at most 8 registers of one region in a gate clone.

The choices rest on the bound and on trials of the tree (runs r15 to
r20).

* Stages are buf_16. clkbuf_16 and buf_12 are 0.06 to 0.08 ns slower at
  2 mm. Inverter pairs are faster, 0.61 ns against 0.81 ns over a root of
  2.5 mm, but an inv_16 loads its driver with 34 fF against 13 fF, so
  nine inverting roots would load the port with 302 fF against 120 fF and
  give back the gain, and every path would need an even count of
  inverters.
* The rib drivers take their own roots. Chained along the rib (run r15),
  the far end of each band came through two rib stages, and the latest
  register arrived at 3.32 ns by global route. With its own root (run r16)
  it arrived at 3.09 ns.
* Nine roots load the port with 120 fF, which took 0.29 ns from the port
  to the roots against 0.07 ns for one. Sharing a root cost more. One
  root for all loads within 1.4 mm of the pin made the datapath registers
  behind it the latest (run r17), and one for the west column and the
  south strip drove 3.6 mm of routed wire in 0.91 ns and made the south
  strip's registers the latest, at 3.69 ns with the late derate (run
  r20). Only the west column's taps, which hang on the spine near the
  pin, share a root.
* Clock nets route on met4 and met5 with double spacing and normal width.
  A double width would halve the resistance, worth under 0.03 ns on the
  longest root net, and add capacitance that the driver turns into
  delay.
* Clock gates are sized to their load: a clone of 4 registers or fewer
  within 75 um is an sdlclkp_2, within 0.03 ns of an sdlclkp_4 at that
  load, with less input capacitance and internal power. Over 144 um an
  sdlclkp_2 took 0.61 ns (run r18), and over 150 um its slew at tt
  reaches the 150 ps limit. From release 2.1 a clone spans at most
  100 um, since an sdlclkp_4 of 8 flops over 121 and 134 um reached 151
  and 159 ps at tt (run r54), and a tap of 8 leaves or fewer over 200 um
  is a buf_16, since buf_8 taps over 200 um drove their loads at 0.14 to
  0.26 ns (run r53).
* The near sinks are balanced by delay cells next to them. After the tree
  is placed, each tap that lands more than 0.2 ns before the latest gets
  clkdlybuf4s50_1 (0.97 ns at ss), clkdlybuf4s25_1 (0.63 ns),
  clkdlybuf4s15_1 (0.48 ns) or clkbuf_2 (0.25 ns) cells at its input.
  The balance stage repeats this on global routes, then brings each leaf
  within 0.25 ns of the latest with clkbuf_2 cells. Release 1.0 put
  1,703 clkbuf_4 cells into its leaves, because its tree was balanced by
  the length of every path.

The clk_fe and clk_mac registers hang on trees of the same stages behind
their clock muxes: leaves of at most 24 registers within 150 um, branches
of at most 16 leaves within 400 um, hubs of at most 6 branches, and a
buf_16 trunk beside the mux. The balance stage gives each of their leaves
that lands more than 0.2 ns before the latest of its domain cells of the
tap mix, since no later stage trims these domains in func. The stock tree
builder, used up to release 2.3, took five levels of clkbuf_16 (2.3 ns)
over a north layout whose ingress registers were spread over 1,200 um,
and the clk_fe domain came 0.98 ns after the clk_core mean in shift (run
r66). In shift each mux's test tap takes the clk_core net on which its
domain lands latest without passing the mean by more than 0.1 ns, among
the nets driven within 0.3 mm, the roots and the clk_core pin itself.

7.3 Stage budget
----------------

The budget at ss with the late derate, from the pin to every register and
macro clock pin, is given below against the latest register of the
routed block of release runs r22 and r27. Its stage delays are the flow's
mean of early and late, scaled by the late derate of 1.05, with the
routed length of each net.

=====  ==================================  ========  ==========  ========  =================  =================
Stage  Cell                                Span      Layer       Budget    Latest, r22        Latest, r27
=====  ==================================  ========  ==========  ========  =================  =================
0      port into the roots                                       0.30 ns   0.30 ns            0.30 ns
1      root, buf_16 at the pin             3.1 mm    met4, met5  0.95 ns   0.53 ns (1.28 mm)  0.88 ns (2.70 mm)
2      rib driver, buf_16                  1.25 mm   met5, met4  0.75 ns   0.52 ns (1.04 mm)  0.70 ns (1.11 mm)
3      hub, buf_16                         0.6 mm    met4, met5  0.50 ns   0.43 ns (0.63 mm)  0.52 ns (0.53 mm)
\-     balance cell, early paths only                            \-        0.55 ns            none
4      tap, buf_16 or buf_8                0.4 mm    met4, met5  0.50 ns   0.44 ns (0.31 mm)  0.44 ns (0.46 mm)
5      leaf, sdlclkp_4, sdlclkp_2 or buf   0.15 mm   met4, met5  0.55 ns   0.48 ns (0.07 mm)  0.48 ns (0.07 mm)
Total  to the latest register                                    3.55 ns   3.24 ns            3.32 ns
=====  ==================================  ========  ==========  ========  =================  =================

In r22 the latest register, u_recon.g_turn[1].u_corner_turn.bits[0][0],
lay in the first stretch of the update band. The balance stage, on global
routes, gave its tap a clkdlybuf4s15_1 to bring it within 0.2 ns of the
latest tap, and on the extracted routes it came out the latest register,
0.38 ns after the earliest. The latest pin of all was the clk0 pin of P
at 3.436 ns, which carries the S1 offset.

In r27 the latest register in func, u_recon.u_bit_supply.buffer[11], lies
in the update band at x = 1,278 um, at the end of the longest root net
(2.70 mm of wire from the pin) and of its rib, and has no balance cell on
its path. Its hub
takes 0.02 ns over its budget for the load of its taps, which the root,
the rib and the leaf more than give back. The latest pin in func is the
clk0 pin of A0 at 3.327 ns, which carries the S1 offset. In shift the
clk_mac registers take clk_core through their clock mux, and the latest
of them, u_rpt_egress.delivered[0], arrives at 3.445 ns and sets the
shift-mode skew of 0.643 ns at ss against the limit of 0.7 ns.

The span is the reach of the stage from its driver, and a net that
branches holds more wire than that. The budget leaves 0.1 ns under the
3.65 ns that the limit of 3.8 ns allows with 0.15 ns of margin. Balance
cells are placed only ahead of taps and leaves that arrive early, so they
fill time that an early path has to spare and add nothing to the latest
one. Up to release 2.0 the macro clock pins took a buf_4 leaf (0.35 ns)
in place of stage 5. From release 2.1 each macro clock pin has its own
clock gate, an sdlclkp_4 that hangs on the hub beside the taps in place
of stages 4 and 5 and stands at its pin, with delay cells in front of
it that bring the pin to S1 (section 17.6). Their S1 offset of +0.25 ns
counts from the mean of the unscheduled registers, which lies 0.2 to
0.3 ns before the latest one, so they stay within the same total.

7.3.1 North floorplan
~~~~~~~~~~~~~~~~~~~~~

In the north floorplan clk_core enters at the southeast corner and the
cell column stands at the east edge (x 2,415.1 to 2,542.9 um), so the
tree of section 7.2 is turned round by the outline's data. The roots
stand above the pin at (2,538, 10) um and run up the column, whose
spine lies at x 2,479 um, and the ribs run west from the spine with
their drivers at x 2,479 and 1,229 um. The farthest register lies at
the west end of the north strip, 4.34 mm from the pin along the grid.
The datapath band, which holds three quarters of the registers, now
lies below the store row at the north side, so its second root grows
from 1.84 to 2.55 mm, while that of the update band shrinks from 2.50
to 1.90 mm. The north strip's second root stays the longest, at 3.09 mm
against 3.07 mm in the east floorplan.

The estimate was made before placement from the floorplan's outline
with the following command.

.. code-block:: text

   python3 scripts/clock_bound.py --out build/north/clock_bound \
     --budget build/north/floorplan/outline.json

It times the path from the port through each rib driver to a register
and to a macro clock pin, at ss_100C_1v60 with the late derate of 1.05
and the wire values of the flow's estimate. The port has the clkbuf_8
drive of the constraints and nine buf_16 roots. Each root is a buf_16
on met4 over its length along the grid from the pin to its rib driver,
and each rib a buf_16 on met5 with eight hubs at its far end. The hub,
tap and leaf stages take the largest spans and loads of section 7.2,
and the leaf is a gate clone of 8 scan flops over 100 um. The arrivals
through the eight rib drivers are given below.

==============  =======  ========  ========  ========  =========  ===========
Band            Stretch  Driver x  Root      Rib       Register   Macro pin
==============  =======  ========  ========  ========  =========  ===========
South strip     0        2,479 um  0.08 mm   1.25 mm   2.423 ns   1.991 ns
South strip     1        1,229 um  1.33 mm   1.22 mm   2.747 ns   2.315 ns
Update band     0        2,479 um  0.65 mm   1.25 mm   2.579 ns   2.147 ns
Update band     1        1,229 um  1.90 mm   1.22 mm   2.893 ns   2.461 ns
Datapath band   0        2,479 um  1.30 mm   1.25 mm   2.746 ns   2.314 ns
Datapath band   1        1,229 um  2.55 mm   1.22 mm   3.065 ns   2.633 ns
North strip     0        2,479 um  1.84 mm   1.25 mm   2.885 ns   2.453 ns
North strip     1        1,229 um  3.09 mm   1.22 mm   3.197 ns   2.765 ns
==============  =======  ========  ========  ========  =========  ===========

The macro pin is given before the S1 offset. Its gate hangs on the hub
and takes 0.417 ns, 0.43 ns less than the tap and leaf that it replaces,
so the balance stage has room to bring each macro pin to S1.

On release 2.1's outline the same command puts the update band's second
stretch at 3.051 ns, while the placed tree of run r55 reached the
registers of that stretch at 3.254 ns on placement estimates. The model
is therefore 0.20 ns early, mostly in the leaf, the rib and the port,
where the placed nets branch and hold more wire than their reach. The
latest north path is given below stage by stage, beside that comparison
and the budget of section 7.3.

=====  =======================  =======  ========  ========  ==========  =======
Stage  Cell                     Span     North     East      r55 placed  Budget
=====  =======================  =======  ========  ========  ==========  =======
0      port into the roots               0.267 ns  0.267 ns  0.303 ns    0.30 ns
1      root, buf_16 at the pin  3.09 mm  0.847 ns  0.735 ns  0.761 ns    0.95 ns
2      rib driver, buf_16       1.22 mm  0.730 ns  0.697 ns  0.756 ns    0.75 ns
3      hub, buf_16              0.6 mm   0.503 ns  0.503 ns  0.497 ns    0.50 ns
4      tap, buf_16              0.4 mm   0.395 ns  0.395 ns  0.424 ns    0.50 ns
5      leaf, sdlclkp_4          0.1 mm   0.455 ns  0.455 ns  0.513 ns    0.55 ns
Total  to the latest register            3.197 ns  3.051 ns  3.254 ns    3.55 ns
=====  =======================  =======  ========  ========  ==========  =======

The north figures are those of the north strip's second stretch
(3.09 mm root), and the east and r55 figures those of the update band's
second stretch in the east floorplan (2.50 mm root), which was the
latest unbalanced path of r55's placed tree.

With the model's 0.20 ns added, the latest north register comes to
3.40 ns. No root is longer than the 3.1 mm and no rib longer than the
1.25 mm of section 7.3, so its stage budgets hold unchanged and total
3.55 ns, 0.10 ns under the 3.65 ns that the limit of 3.8 ns allows with
0.15 ns of margin. In r55 routing and extraction put the latest register
0.15 ns after its placement estimate, which the 0.10 ns and the margin
cover together.

The first north placement (run r57) was built with this tree and balanced, and
its figures on placement estimates are given below beside those of
release 2.1's placed block (r55) at the same stage. The rib drivers'
inputs came within 0.07 ns of the model.

======================================  ==========  ==========  ========
Figure                                  North       r55         Limit
======================================  ==========  ==========  ========
insertion, ss, late derate              3.249 ns    3.375 ns    3.8 ns
skew, ss, func and shift                0.549 ns    0.490 ns    0.7 ns
skew, ff, func and shift                0.204 ns    0.220 ns    0.7 ns
S1 offset, ss                           +0.093 ns   +0.105 ns   0 to 0.5
S1 offset, ff                           +0.019 ns   +0.033 ns   0 to 0.5
======================================  ==========  ==========  ========

The latest register, u_res_rmw.square[2][17] in the update band's first
stretch, lies behind a clkdlybuf4s15_1 that the balance stage put at its
tap on global routes. The latest register of the datapath band's second
stretch, u_eq_demap.g_equalize[0].u_product.re_im[30], has no balance
cell on its path and arrives at 3.132 ns, 0.07 ns after the model's
3.065 ns for that stretch.
The S1 offset is checked within 0.25 ns of the written value.

S1 keeps +0.25 ns on the north tree. After the setup and hold repair of
the post-tree stage, on placement estimates, the classes that the
offset trades against each other are given below. The macro inputs have
0.07 ns more than the worst endpoint of the block and the macro reads
0.46 ns more, so no class asks for a larger or smaller offset, and the
macro input hold at ff keeps 0.241 ns.

=================================  ==========
Class                              Slack
=================================  ==========
all endpoints, setup at ss         +0.237 ns
macro inputs, setup at ss          +0.303 ns
macro reads to capture flops, ss   +0.696 ns
write-back to residual port 0, ss  +1.582 ns
macro inputs, hold at ff           +0.241 ns
=================================  ==========

7.4 Skew schedule
-----------------

Skew is scheduled in one group, given below. The offset counts from the
mean arrival of the unscheduled registers at the same corner. Every other
flop is unscheduled and lies within 0.7 ns of the others.

=====  ================================  ========  ===============================================
Group  Members                           Offset    Reason
=====  ================================  ========  ===============================================
S1     clk0 and clk1 of all nine macros  +0.25 ns  with the tree of section 7.2 and an offset of
                                                   +0.12 ns (run r21, estimates on the macros'
                                                   typical-only views) the write-backs and macro
                                                   inputs had 0.025 ns, the least of any class,
                                                   while the falling-edge reads had 3.05 ns; the
                                                   far registers that launch the write-backs are
                                                   the latest of the tree, so the macro clock
                                                   lags them by more than in release 1.0 (0.57 ns
                                                   at +0.27 ns, run r14); +0.25 ns moves 0.13 ns
                                                   more from the reads to the inputs and keeps
                                                   the macro pins under 3.5 ns with the late
                                                   derate; macro input hold at ff had 0.212 ns at
                                                   +0.044 ns; no scan chain passes through a
                                                   macro
=====  ================================  ========  ===============================================

An offset made of buffer delay shrinks at the fast corner to about 0.4 of
its slow value, so the written offset is kept small enough to stay within
0.25 ns at both corners. The achieved arrivals are given in the
integration notes, section 3.

7.5 Spare cells
---------------

Groups of spare cells stand on a regular grid over the bands, the strips
and the west column, so that a late fix can be made in metal alone. Each
group holds the cells below, 135 um2 in all.

=======  ===========================  =====  ==============================================
Kind     Cell                         Count  Use
=======  ===========================  =====  ==============================================
nand2    ``nand2_2``                  1      a missing term or an inversion with a gate
nor2     ``nor2_2``                   1      the same, on the other polarity
inv      ``inv_2``                    2      polarity fixes, and a pair as a delay
buf      ``buf_4``                    1      a repeater or a stronger driver on a moved net
mux2     ``mux2_2``                   1      a select added to a data path or a register
xor2     ``xor2_1``                   1      a compare, parity or a conditional inversion
aoi      ``a21oi_2``                  1      a decode term of a state machine
oai      ``o21ai_2``                  1      the same term in the other polarity
flop     ``sdfrtp_1``                 2      a register with reset, taken into its chain
tie      ``conb_1``                   2      the low level for every input of the group
=======  ===========================  =====  ==============================================

Every input is held low by one of the group's tie cells (the gates on
one, the flops on the other, under 20 loads each) and every output is
left open. The flops' clock and reset pins are held low as well, so they
draw no clock power, add nothing to skew and stay out of the scan chains
and the tree. A register moved onto a spare flop takes the place of the
original in its chain and is joined to the nearest leaf net of its clock.

The groups stand in columns 170 um apart across the core, with one row
along the middle of each band and strip, two rows in the south-west block
and a column at a pitch of 150 um in the west column. A point within 8 um
of a keep-out is dropped. Each group is packed between the taps of the
rows nearest its point, with one free site on either side of a tie cell,
and is fixed and held from every repair before global placement. On the
outline of section 9 this gives 70 groups, 9,459 um2 or 1.56% of the cell
area, and on the release layout 99% of the registers lie within 125 um of
a group (``make spares``). ``doc/spare_cells.csv``, written by ``make
spare-list`` from the final DEF, lists every spare cell with its group,
kind and place, and ``make spares`` checks the layout against it.

Legalization puts some registers into the channels between the macros of
a row, which the grid leaves out. Two groups therefore stand in each
channel, a quarter of the row's height in from either end. Release 2.0
placed them in the channels of rows A and B and in the east strip beside
A2 and B2 (82 groups). In release 2.1 two capture flops of the channel
store, u_chest.h1_p0_data[0] and h0_p0_data[0], were legalized into the
60 um channel between H0 and H1, 205.6 and 160.5 um from the nearest
group (run r55), so release 2.2 adds two groups in each channel of the
store row, between H0 and H1 and between H1 and P. Release 2.4 gives the
update band's row a pitch of 120 um, since the band is 263 um tall and at
170 um a register at its edge midway between two groups lay up to 157 um
from both, and adds two groups in the face between the store row and the
block and two in the far strip beside the store row's end macro (H0 in
the north floorplan, P in the east one), into which four registers placed
over H0 were legalized 168 to 260 um from the nearest group (run r68).
Each floorplan then has 96 groups, 12,972 um2. The spare check fails a register over 150
um from the middle of its nearest group (own checks, section 8.1). The
north floorplan's groups are given in section 18.7.

8 Verification
==============

The reference model (``model/``) implements section 3 bit for bit and writes
the testbench's windows and expected results into ``tests/cases/``. The
self-checking testbench (``tb/``) is written from this specification and the
interface description. Its runs are listed in ``design.json`` and in
``doc/design_review.rst`` against the review findings.

9 Size and outline
==================

The first flat synthesis at LANES = 4 gave 48,733 cells. LANES = 2 comes
nearest the planned 38,000 cells and is the setting of the block. The cells
of each unit of the frozen RTL at LANES = 2, from a synthesis that keeps
the units, are given below (run r01).

===============  ======
Unit             Cells
===============  ======
recon            14,158
eq_demap         13,401
chest             9,059
det_corr          3,877
res_store         2,245
res_rmw           1,655
fe_ingress        1,270
rpt_egress        1,225
reg_port          1,173
fec_link            675
sic_ctrl            560
top                  91
Total            49,389
===============  ======

The flat netlist has 48,432 cells. The equalizer and the channel estimator
carry most of the excess over the plan, in their complex multipliers, and
the re-encoder in its three corner turns and the dense store of short
payloads.

The outline of releases 1.0 and 1.1 (2,566.34 x 1,833.28 um) was derived
at the RTL freeze with keep-outs of 60 um on every macro side with pins,
and was kept when the closure floorplan of section 7 changed them to 30 um
facing the bands and strips and to channels covered whole. By the
definition of section 7 it started at 42.4%. Release 1.2 derives the
outline again from the frozen netlist with the keep-outs of the closure
floorplan (run r24; the release run r27 builds the same outline).

``flow/floorplan.py`` takes the cell area after the scan swap from the
netlist and the slow Liberty, and adds the spare groups of section 7.5
that the outline holds. It lays out the rows of section 7 for each row
count of the core, with the store row, row B 24 met5 pitches above it
and row A 24 above row B, and the keep-outs and channels as they are
drawn. The two edge strips share the height that is left, 55% to the
north. The width follows from 1.4:1, with the residual rows and P ending
30 um from the east edge. Of these outlines it keeps the one whose
utilization comes nearest 46%, and stops if none lies within half a point
(``make outline-fails`` shows it stopping on a netlist whose area it
cannot read and on a target that no outline reaches). One row of 2.72 um
moves utilization by about 0.48 points, so the met5 grid and the macro
rows do not bound the result. The figures are given below.

==========================================  ===========================  ===========================
Figure                                      Release 1.2                  Release 1.3
==========================================  ===========================  ===========================
Cell area, synthesized (48,432 cells)       530,822 um2                  530,822 um2
Area added by the scan swap (10,578 flops)  66,193 um2                   66,193 um2
Spare cells (section 7.5)                   none                         9,459 um2 (70 groups)
Cell area at the start                      597,015 um2                  606,474 um2
Core                                        2,526.78 x 1,800.64 um       2,534.14 x 1,806.08 um
                                            (662 rows)                   (664 rows)
Core area                                   4.550 mm2                    4.577 mm2
Die                                         2,535.98 x 1,811.52 um       2,543.34 x 1,816.96 um
                                            (1.3999:1)                   (1.3998:1)
Die area (goal at most 4.740 mm2)           4.594 mm2                    4.621 mm2
Macros (nine)                               2.467 mm2                    2.467 mm2
Keep-outs under soft blockages              0.786 mm2                    0.786 mm2
Area left for cells                         1.297 mm2                    1.324 mm2
Utilization by the definition of section 7  46.03% at the floorplan      45.80% at the floorplan
Datapath band, update band                  263.46 um, 209.06 um         236.26 um, 236.26 um
met5 strap pitch                            27.20 um                     27.20 um
==========================================  ===========================  ===========================

Release 1.3 counts the spare groups in the cell area, and the outline
grows by two rows (663 rows would give 46.28%, 665 rows 45.31%, so 664 is
the nearest within half a point). The update band takes one met5 pitch
from the datapath band, which had no overflow, since every overflowing
gcell of release 1.2 lay in the update band at the mouth of the B0-B1
channel (runs r30 to r35). Release 1.2's derivation follows.

The outline of release 1.2 is 0.111 mm2 smaller than that of release 1.1. The keep-outs
are unchanged, so all of it comes out of the area left for cells. The
regions were first sized from the routed density and the global-route
overflow of release 1.1 (r22): a region could give what takes it to the
block's expected routed density of about 52%, and one with overflow gave
nothing. By that measure the north strip (24.7%) could give 53,000 um2,
the south strip (17.3%) 41,000, the west column (45.5%) 20,000 and the
south-west block (52.1%) 2,000, while the datapath band (52.5%) and the
update band (51.6%, every overflowing gcell) could give none. The aspect
ratio ties 30.4 um of width to every 21.8 um of height, and the width
comes off the west end of every band, so the south-west block and the
datapath band give some area with the west column. The update band still
held all of the overflow on the first outline (r23), so it gets one met5
pitch more, from the strips. What each region gave is given below.

=================  ============  ============  ==========  ==================================
Region             r22 (um2)     r24 (um2)     Given       Source
=================  ============  ============  ==========  ==================================
North strip        100,190       29,211        70,979      height, 27 um less of cells
South strip        61,038        17,096        43,942      height, 22 um less of cells
West column        148,831       121,180       27,651      width, 30 um
South-west block   252,700       227,394       25,306      width and height
Datapath band      550,883       542,885       7,998       width
Update band        293,744       359,309       -65,565     one met5 pitch more
Total              1,407,385     1,297,074     110,311
=================  ============  ============  ==========  ==================================

The figures are the area left for cells in each region of
``scripts/region_report.py``. The routed utilization is given in the
README with its run.

10 RTL freeze
=============

The RTL is frozen at commit 7e317c9. Every later change to ``rtl/`` must
cite its reason: a sign-off report, a review finding or a failing test.

11 Release 1.0
==============

Release 1.0 is commit 06d0103, on the RTL of the freeze. Its ``make
signoff`` from a clean checkout with an empty build folder is run r14,
whose figures the README gives against every target. The insertion delay
of clk_core (section 7) is its one open item.

12 Release 1.1
==============

Release 1.1 is commit a938fa2, on the RTL of the freeze. Its clock tree
is that of section 7.2, and S1 is written at +0.25 ns. Its ``make
signoff`` from a clean checkout with an empty build folder is run r22,
which passes sign-off and the project's own checks, the insertion delay
of clk_core included (3.436 ns at ss with the late derate).

13 Release 1.2
==============

Release 1.2 is commit 3cfd8c3, on the RTL of the freeze. Its outline is
derived again at 46% starting utilization (section 9): 2,535.98 x
1,811.52 um, 46.03% at the floorplan. Its ``make signoff`` from a clean
checkout with an empty build folder is run r27, which passes sign-off and
the project's own checks.

14 Release 1.3
==============

Release 1.3 is commit dd6abe7, on the RTL of the freeze. It adds the
spare groups of section 7.5, counted in the outline of section 9, gives
the update band one met5 pitch of the datapath band's height, reads the
cell LEF without the diode's gate area in the layout, and keeps each
clock mux's test tap where its domain lands near the mean in shift. Its
``make signoff`` from a clean checkout with an empty build folder is run
r39, which passes sign-off and the project's own checks. The metal-only
ECO stage of the integration notes, section 8, was rehearsed on its
layout in run r40.

15 Releases 1.4 and 1.4.1, metal revision 1
===========================================

Release 1.4 is the first metal revision of release 1.3. It adds
``STATUS.FEC_TIMEOUT`` and ``CONFIG.REVISION`` (interface, section 7) in
wires and vias from mcon up, on the routed database of release 1.3, so
that every mask below mcon stays as released. The repository's RTL,
testbench and model stay those of release 1.3. The change stands as
patches in ``eco/`` that the build applies to copies: ``eco/rtl.patch``
for the register port and ``eco/tb.patch`` for the testbench. The
patched RTL is synthesized with the block's own script, and that netlist
is the reference of the revision's equivalence proof.

The new bit is a sticky register like the other three. It is clocked on
clk_core from the same ungated leaf as them, so it sees every time-out,
whether a register access is in progress or not. REVISION is a constant
in the read path of CONFIG.

15.1 Base identity
------------------

The change must land on the masks of release 1.3, not on a rebuild that
looks like them. ``runs/r39_base_digests.txt`` holds the SHA-256 of the
final DEF of release 1.3 and a geometry digest of each layer below mcon,
taken from the release build (``scripts/base_digest.py``). The digest of a
layer is taken over each cell's merged shapes and its placed children, so
GDS dates and record order do not enter it. The flow rebuilds the base
from the frozen RTL and scripts, and ``make base-check`` stops the build
when any digest differs.

15.2 Gate-level change
----------------------

The change file ``eco/fec_timeout.tcl`` is written by hand for the
metal-only stage (``flow/eco_metal.tcl``), which takes an unused spare
into the design (``eco_use``), makes a net (``eco_net``), connects a
spare's pin to a net (``eco_connect``) and moves an input of a design
cell to another net (``eco_repin``). Every cell comes from spare group
058, which stands between the sticky flops and the read data flops of
the register port. The table below lists the cells that the change
takes.

=========  ========  ==========================================  ===============================  ========
Spare      Cell      Function                                    Next to                          Distance
=========  ========  ==========================================  ===============================  ========
``flop0``  sdfrtp_1  the FEC_TIMEOUT register                    ``sticky[2]``, its chain source  58.8 um
``nand2``  nand2_2   status_clear and reg_wdata[3], inverted     the status_clear gate            65.1 um
``aoi``    a21oi_2   next state, inverted                        the new register                 23.5 um
``inv0``   inv_2     next state                                  the new register                 17.5 um
``mux2``   mux2_2    read data bit 3, STATUS addressed           the bit 3 read data gate         51.7 um
``inv1``   inv_2     bit 4 of the other registers, inverted      the gate that drives that bit    53.6 um
``oai``    o21ai_2   read data bit 4, CONFIG addressed           the bit 4 read data gate         67.9 um
=========  ========  ==========================================  ===============================  ========

Distances are between cell origins, in the layout of release 1.3. The
next state is that of the other sticky
bits, ``cnt_timeout | (sticky[3] & !(status_clear & reg_wdata[3]))``,
built as an AOI and an inverter behind a NAND of the existing
status_clear net (``_007770_``) and reg_wdata[3] after its input buffer
(``net6045``). The netlist decodes STATUS in one net (``_007635_``), so
bit 3 of the read data becomes a mux that selects the new bit when STATUS
is addressed: every other register's term is 0 then, so the mux gives
the OR of both. CONFIG has no decode net of its own. Its select is low
on two existing nets (``_002834_`` and ``_007634_``), so an OAI of those
two with the inverted bit 4 of the other registers gives bit 4 of the
read data. The flop takes the leaf clock (``clk_leaf_57_out``), reset
(``net4981``) and scan enable (``net600``) of ``sticky[2]`` and the
place after it in scan chain 1 (integration notes, section 3). 21 nets
are routed again, and no cell is added, removed or moved. Every spare
keeps its instance name, the flop included, and the change file names
the RTL register that the flop holds (``eco_register``), for the
hand-off's register map.

15.3 Result
-----------

Release run r42 rebuilt release 1.3 with all 29 base digests matched,
made the change and signed off both. The base passes sign-off. The
revision passes every check of the block, [frozen] included, and every
own check; its two cell-count goals stay open, since the sign-off command
counts cells by instance name and the spare flop takes its register's
name, while the project's comparison by master and place finds no cell
added, removed or moved. Timing is that of release 1.3 (setup at ss
+0.554 ns, hold at ff +0.098 ns), and the new paths have at least +5.843
ns of setup at ss and +0.361 ns of hold at ff, so no spare was needed for
hold. The record is ``runs/r42_release.rst``.

15.4 Release 1.4.1
------------------

Release 1.4 renamed the spare flop to its RTL register, which changed the
netlist that chip integration, chip-level LVS and the scan files read,
and sign-off counted the rename as one cell added and one removed.
Release 1.4.1 is the same revision with the spare's own name. Its wires,
vias and timing are those of release 1.4. The hand-off maps the register
to the instance, and ``runs/r43_revision1_digests.txt`` records the
revision's DEF and all its GDS layers, which ``make signoff`` checks on
rebuild. The record is ``runs/r44_release.rst``.

16 Release 2.0: the 90 MHz speed grade
======================================

Release 2.0 is a derivative of release 1.4.1 with clk_core at 90 MHz
(11.111 ns), laid out afresh on a new full-mask base. Release 1.4.1 stays
the 75 MHz product and builds from its release commit (``make
release-1.4.1``, run r46).

16.1 Function
-------------

Revision 1 is folded into ``rtl/`` and ``tb/`` exactly as its patches gave
it (commit fb3c041), so STATUS.FEC_TIMEOUT and CONFIG.REVISION stand in
the RTL. REVISION is the revision of the register map and reads 1
(interface, section 7). The model predicts no register reads and is
unchanged. The bench runs at the grade's period, which the sign-off
command passes as ``+period_ns=11.111`` from ``design.json``, with every
run of ``tb/runs.txt``, ``fec_timeout`` included. Cycle counts at the
ports are those of release 1.4.1: 1,314 cycles an iteration in the
workload, 1,284 at K = 40 (section 4.1) and 13,509 for four users in a
subslot.

16.2 Constraints
----------------

Only the clk_core period changes in the specification's terms; the port
delays are the neighbours' figures in ns and stay. The FEC output budget
of 6.0 ns leaves 5.11 ns inside the block and 4.71 ns after the setup
uncertainty, and the input budget of 7.0 ns 4.11 and 3.71 ns. The scan
ports' func budgets are derived again: scan_out takes 6 ns, since 10 ns
would leave 0.71 ns, less than a scan flop and a port buffer at ss, and
scan_in keeps 2 ns. The register port, reset and crossing bounds are one
period of the fastest clock of each pair, clk_core, written 11.1 ns. The
shift mode is unchanged. The project's sign-off configuration holds the
grade to a period of at most 11.111 ns.

16.3 Path classes and the RTL
-----------------------------

Each path class was measured at placement at 11.111 ns before any RTL
change (run r45; design review, section 10). The least were the macro
inputs (+0.685 ns) and the write-backs (+0.700 ns), then the correlator
accumulators (+0.906 ns), the subtract, saturate and forward step
(+0.963 ns) and the FEC inputs (+0.974 ns). No class was under 0.56 ns,
5% of the period, so the RTL was not changed and its freeze for the grade
is commit fb3c041. The read-modify-write keeps 3 cycles, within the limit
of 4, and the forward compares with the write-backs at three edges.
Synthesis at 11.111 ns gives 50,662 cells against 48,105 at 13.333 ns for
the same RTL, most of the growth in the arithmetic units (run r47).

16.4 Floorplan and clock
------------------------

The outline is derived again from the scan-inserted netlist at 46%: a
core of 2,538.28 x 1,808.80 um and a die of 2,547.48 x 1,819.68 um
(1.4000:1, 4,635,598 um2), 46.16% at the start. Row B stands 23 met5
pitches above the store row and row A 25 above row B, which gives the
update band 263.46 um and the datapath band 209.06 um: with 24 each, the
cut through the update band at the east end of A0 and B0 carried 786
routed wires, about its capacity, and the global route overflowed by 163
tracks there (run r45). Twelve more spare groups stand in the channels of
rows A and B and in the east strip, where legalization puts corner-turn
and bit-supply flops, so that every register lies within 150 um of a
group (82 groups, 1,066 cells).

The clock tree keeps the structure of section 7. S1 keeps +0.25 ns: at
placement the macro inputs had +0.685 ns and the falling-edge reads
+2.297 ns, so the credit still goes from the reads to the inputs, and
the achieved offset at ff (about 0.4 of that at ss) bounds it, since an
offset of +0.4 ns would leave about +0.15 ns at ff, at the edge of the
tolerance. Clock power rises with the frequency; the release record
gives it.

17 Release 2.1: power recovery
==============================

Release 2.1 is a full-mask respin of the 90 MHz grade that brings the
workload power at tt from 126.5 mW (release 2.0, run r49) to at most
100 mW, with the function, ports, registers, cycle counts and every
target of release 2.0. Release 2.0 builds from its release commit and is
held to the digests of its rebuild (``make release-build RELEASE=2.0``,
run r50), and release 1.4.1 stays the 75 MHz product.

17.1 Where the power goes
-------------------------

The split of release 2.0's 126.5 mW (run r51) is 45.0 mW that the
specification adds for the nine macros, 43.4 mW of the macros' own
Liberty power, 20.0 mW in the clock network and 18.1 mW in the other
cells, of which 14.1 mW are registers. The macros' Liberty charges every
edge of clk0 and clk1 whether the port is selected or not, and each of
the 18 macro clock pins saw all 6,072 cycles per user of the workload,
while the controller spent 2,001 cycles of each user in the FEC
turnaround and 17,732 cycles between the two windows. Every unit but
fec_link (whose time-out counter runs) and fe_ingress (which takes the
next window) idles through the turnaround.

17.2 Macro clock gates
----------------------

Each SRAM port's clock passes a clock gate (the clk_gate wrapper) inside
the SRAM wrapper, so that the gate drives only its macro pin. The gate
is open at every edge at which the port's select is low and for at least
one edge with the select high after its last access, so that a stopped
port 0 never holds a write that a port 1 read of the same word would
meet. Its enable is a register beside the macro, loaded from the next
phase of the controller, never from the address decode that drives the
select, since the gate's clock pin leads the macro's by the gate's own
delay. The ports run in the phases given in the next table, and four
edges longer, which covers what each unit's pipeline issues after the
controller has moved on.

==================  ============================================  ==============================================
Macros and port     Open in                                       Enable
==================  ============================================  ==============================================
residual, port 0    the filling window: one edge for each fill    fe_ingress's pop of the next fill word, by
                    word and one after it; the cancel window:     window; the controller's prepass and pass
                    prepass and pass (write-backs, column words,  phases, by window
                    bit supply reads)
residual, port 1    the cancel window: detection, estimation,     the controller's phases and its detection-
                    equalization and pass                         running flag, by window
H0 and H1, port 0   estimation and equalization                   the controller's phases
H0 and H1, port 1   equalization and pass                         the controller's phases
P, port 0           each payload packet that the link takes, and  the payload link's next packet state; the
                    the prepass                                   controller's prepass phase
P, port 1           prepass and pass                              the controller's phases
==================  ============================================  ==============================================

17.3 Unit gates
---------------

Units whose registers idle through the turnaround and between the
windows are gated where the table of section 17.1 shows them worth it.
Each enable is a register, or a single gate after registers. The
payload side of fec_link with its skid buffer and time-out counter, the
window manager and exchange state of sic_ctrl, and reg_port stay on the
free-running clock, since each works in the turnaround: the time-out
counts 7,999 cycles while the block waits, a stopped skid buffer would
hold fec_pl_ready high and lose the beats, and win_accepted is a pulse
of one cycle that a window's last RE can raise in any turnaround.

==================================  ================================  ===================================
Registers                           Clocked                           Enable
==================================  ================================  ===================================
res_rmw update datapath             pass, and while detection reads   the controller's phases
res_store read captures             the edge after a read of the      a register of the read's selects
                                    port
det_corr accumulators               each accumulate edge              acc_valid
rpt_egress FIFO words               the controller's report states    the controller's phases
==================================  ================================  ===================================

The correlator accumulators' gate also takes the load enable out of
their flops, which gives the one-cycle loop the setup of a plain scan
flop (section 17.5).

17.4 Checks
-----------

Each SRAM wrapper carries checks, which every bench run exercises: an
access at an edge where the port's gate is closed
(``a_port0_access_open``, ``a_port1_access_open``), and a port 1 read of
the word that a stopped port 0 last wrote (``a_read_behind_stopped_write``).
The report FIFO checks that every write falls on an open edge, and the
residual store that every carried write-back address equals the divide
of its index. Each check was seen to fail on a bad input that ties a gate
enable off for one edge (own checks, section 9). The three turnaround
cases of section 17.3 are covered by the locked runs fec_timeout and
deadline and by the project's turnaround bench, and the port logs of all
fifteen runs are identical to those of release 2.0's RTL.

The cycle counts at the ports are unchanged: 1,314 cycles an iteration
in the workload, 1,284 at K = 40 (section 4.1) and 13,509 for four users.

17.5 Path classes and the RTL
-----------------------------

Every path class of release 2.0 and the clock gates' enables were
measured at placement at 11.111 ns. The first gated RTL (commit a9f312b)
left four classes under 0.56 ns, so the RTL was changed where those
reports pointed (run r52):

* Write-backs (+0.386 ns): the bank and word of a pass pair are carried
  three edges down from its read, so the divide by three leaves the
  port 0 address path (+1.455 ns after the change).
* Macro inputs (+0.386 ns, then +0.605 ns): the pair clients' indices
  are each divided before the select, and the pass's late valid only
  enables the selects, so the valids reach the addresses through one
  select (+0.755 ns).
* Subtract, saturate and forward (+0.459 ns): each reader's word is
  selected by its registered bank before capture, which takes the select
  out of the one-cycle path (+1.047 ns).
* Correlator accumulators (+0.559 ns): the accumulators run on their
  own gate, opened by acc_valid, in place of a load enable in front of
  each flop (+1.330 ns).

The placed classes of the RTL freeze are given in the design review,
section 12, with the routed ones. The read-modify-write keeps 3 cycles.

17.6 Floorplan and clock
------------------------

The floorplan, outline and spare groups are those of release 2.0. Each
macro gate stands one stage earlier than the buf_4 leaf it replaces, on
the hub beside the taps and placed at its macro pin, because an
sdlclkp_4 at the pin took 0.106 to 0.126 ns more than the buf_4 at ss,
over the 0.11 ns that the tree's budget leaves. The balance stage brings
each gated macro pin to the aim of S1 with delay cells in front of its
gate. A clock tap of 8 leaves or fewer that spans over 200 um takes a
buf_16, since a buf_8 tap over 300 um left a gate clone behind it at
0.164 ns of clock slew at tt (run r53). S1 keeps +0.25 ns, derived again. The macro inputs no longer need the
credit (+0.755 ns at placement without it), and the falling-edge reads
keep +1.1 ns. The balance stage aims each gated macro pin at +0.18 ns at
ss before routing, and extraction brings the mean to +0.174 ns (run
r55), 0.076 ns from +0.25. At ff the gate and its delay cells shrink to
about 0.4 of their slow delay, and the mean falls to +0.067 ns, 0.183 ns
from +0.25, so the fast corner binds the tolerance. A smaller written
offset would centre the two corners but moves no pin, so the written
value stays that of section 7.4.

18 Release 2.2: a second floorplan
==================================

A second gateway chip places the block with the FEC block to its north,
the front-end block to its south and the MAC processor to its east, and
brings clk_core from a clock generator at the block's southeast corner.
Release 2.2 gives the block a second floorplan for that chip, named north
after its FEC edge, beside the floorplan of release 2.1, now named east.
Both are built from the same RTL (release 2.1's, unchanged), netlist,
constraints, limits, testbench and flow stages. Only the edge map and what
follows from it differ: the pin places, the macro places and orientations,
the bands and keep-outs, the spare groups and the roots and ribs of the
clock tree. Release 2.1 builds from its commit and is held to the digests
that run r56 took from r55's build (``make release-build RELEASE=2.1``).

The east floorplan keeps the pin edges of the requirements and stays their
product. The north floorplan is a derivative whose edge map is given
below. Its neighbours stand across channels of the same width as the east
floorplan's, so the port budgets of the integration notes, section 3.1,
hold for it as written, and the modes, periods and limits are the same.
Each floorplan has its own sign-off configuration, which includes the
block's and changes only the layout that it reads and the name under which
its figures are recorded.

18.1 Edge maps
--------------

The pin edges of the two floorplans are given below, by the interface names
of the edge maps.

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

Each floorplan is one table, its edge map (``flow/edge_maps/east.map`` and
``flow/edge_maps/north.map``). Every script that depends on the floorplan
reads the map as data, so no script has a copy for each floorplan. A row
holds five fields separated by ``|``: kind, name, value, edge and span. A
span runs between two anchors along the edge, each a band, strip, macro,
the column or the store gap at its low or high end or its middle, with an
offset in um or the keep-out. The kinds of row are given below.

=========  ==============================  ========================  ======================================
Kind       Value                           Edge and span             Read by
=========  ==============================  ========================  ======================================
interface  port patterns of one interface  west, east, south or      ``flow/floorplan.py`` (pin regions),
                                           north, and the span       ``flow/pins.tcl``, the floorplan and
                                           along it                  hand-off checks,
                                                                     ``scripts/pin_table.py``
clock      the core clock pin              entry corner, southwest   ``flow/floorplan.py`` (clock start),
                                           or southeast              ``flow/clock_tree.tcl`` through the
                                                                     outline, the same checks
supply     VDD and VSS                     edges of the met5 strap   ``flow/pdn.tcl``, the hand-off check
                                           ends
layout     stack, the macro rows from      a note (south to north,   ``flow/floorplan.py``,
           south to north; column, the     full height)              ``flow/clock_tree.tcl`` (column side),
           side of the full-height cell                              the floorplan check (row order,
           column                                                    orientations)
unit       the region that the unit's      empty, with a note in     ``flow/floorplan.py`` (region table),
           cells stand in                  the span                  ``scripts/region_report.py``
=========  ==============================  ========================  ======================================

``FLOORPLAN`` chooses the edge map in the Makefile, east by default. The
east floorplan keeps the build paths of release 2.1. The north floorplan
lays out in ``build/north/``, and reads the synthesized netlist and the
run-time views of the top build folder, which it never writes. ``make
signoff`` synthesizes once and then signs off both floorplans side by
side, each with its own configuration (``signoff/pampero_sic.toml`` and
``signoff/pampero_sic_north.toml``), record, own checks and layout
digests. ``make <target> FLOORPLAN=north`` makes one target of the north
floorplan, and CI takes both floorplans through global placement and the
floorplan check.

18.2 North floorplan
--------------------

The north floorplan is derived from the data flow for its edge map, by the
same derivation as the east one. It is no mirror or rotation of the east
layout. Every macro keeps an orientation of N or FS, since a quarter turn
would cross the fixed routing directions of the macro, and the rules of
section 7 hold: every port faces cells, no one-cycle loop crosses a macro
row, the write-backs reach their macros in a full cycle, and the update
band lies between the port-1 faces of rows A and B.

The stack row gives the macro rows as A, B and store from south to north,
the reverse of the east floorplan. Port 1 is on the top edge of an
unmirrored (N) macro. Port 1 of rows A and B faces the update band and
port 1 of the store row faces the datapath band, so row A is N and rows B
and store are FS in the north floorplan, while in the east floorplan the
store row and row B are N and row A is FS. From south to north the north
floorplan holds a south strip with the port-0 logic of row A, row A, the
update band, row B, the datapath band, the store row and a north strip
with the port-0 logic of the store row. The column of cells, 127.8 um
wide, stands at the east edge at full height.

The residual rows start at the column with bank 0 and end 30 um from the
west edge of the core, with channels of 150 um. The store row starts 30 um
from the west edge with H0, followed by H1 and P at channels of 60 um, so
P stands at the east end, nearest the FEC pins. Between P and the column
the row leaves a block of 384 x 458.5 um, the store gap, which reaches
from the datapath band to the north edge. The rows stand 25 met5 pitches
apart across the update band and 23 across the datapath band, as in the
east floorplan, so the bands keep 263.46 and 209.06 um. The strips share
the height that is left, 55% of it to the strip that row A's port 0 faces.
The macro places of both floorplans are given below, as the lower left
corner in die coordinates.

=====  ======================  ======  ======================  ======
Macro  East x, y (um)          Orient  North x, y (um)         Orient
=====  ======================  ======  ======================  ======
A0     162.38, 1,353.03        FS      1,702.00, 50.10         N
A1     995.90, 1,353.03        FS      868.48, 50.10           N
A2     1,829.42, 1,353.03      FS      34.96, 50.10            N
B0     162.38, 673.03          N       1,702.00, 730.10        FS
B1     995.90, 673.03          N       868.48, 730.10          FS
B2     1,829.42, 673.03        N       34.96, 730.10           FS
H0     546.02, 47.43           N       34.60, 1,355.70         FS
H1     1,289.38, 47.43         N       777.96, 1,355.70        FS
P      2,032.74, 47.43         N       1,521.32, 1,355.70      FS
=====  ======================  ======  ======================  ======

The outline of each floorplan is derived as in section 9, from the same
netlist at 46% starting utilization. The rows, bands, strips and column
have the same heights and widths in both, so both have the same core and
die, and their free areas differ only where the keep-outs meet the core
edge at the two ends of the store row. The figures are given below.

==========================================  ========================  ========================
Figure                                      East                      North
==========================================  ========================  ========================
Cell area, synthesized (51,108 cells)       540,571 um2               540,571 um2
Area added by the scan swap (10,612 flops)  66,406 um2                66,406 um2
Spare cells (86 groups)                     11,621 um2                11,621 um2
Cell area at the start                      618,598 um2               618,598 um2
Core (665 rows)                             2,538.28 x 1,808.80 um    2,538.28 x 1,808.80 um
Die (goal at most 4.740 mm2)                2,547.48 x 1,819.68 um    2,547.48 x 1,819.68 um
Aspect ratio                                1.4000:1                  1.4000:1
Keep-outs under soft blockages              785,727 um2               785,562 um2
Area left for cells                         1,338,494 um2             1,338,658 um2
Utilization at the floorplan                46.22%                    46.21%
==========================================  ========================  ========================

Release 2.1 had 82 spare groups and started at 46.18%. The four groups of
the store row's channels (section 7.5) add 540 um2. Release 2.4 has 96
groups, 12,972 um2, on the same die, and starts at 46.21% (east) and
46.20% (north).

The edge map gives a region to each unit that stands behind pins. The
south strip keeps about 15 um of cell rows beyond the keep-out of row A,
too little for fe_ingress, which takes 25,532 um2 with scan (design
review, section 14, T3). fe_ingress is therefore given the update band at
its column end, the band nearest the southeast corner and the ``fe_`` pins
at the east end of the south edge. Global placement holds its cells to the
last 600 um of that band in both floorplans, which keeps the clk_fe tree
compact. rpt_egress and reg_port are given the column, beside
the report and register pins on the east edge. The port registers of
fec_link (the output flops that fec_llr_ready enables, and the payload
skid buffer with the flops that fec_pl_valid enables) stand at the north
edge under the FEC pins, in the store gap and the north strip above P, and
the rest of fec_link stays beside P (T4).

18.3 Regions
------------

The derivation gives each region of the outline with its free area, the
cell area that it holds at the placement density of 0.60 and the cell area
of the units that the edge map puts in it, so that a unit that cannot fit
shows before placement. The regions of the north floorplan are given
below.

==============  ==================  ==========  =============  ====================================
Region          Size (um)           Free (um2)  At 0.60 (um2)  Units of the edge map (um2)
==============  ==================  ==========  =============  ====================================
column          127.8 x 1,808.8     231,128     138,677        35,389 in all: rpt_egress 24,490,
                                                               reg_port 10,899
store gap       384.0 x 458.5       176,079     105,648        none; the FEC port registers
south strip     2,410.5 x 44.7      35,338      21,203         none
update band     2,410.5 x 263.5     490,440     294,264        fe_ingress 25,532, at the column end
datapath band   2,410.5 x 209.1     370,845     222,507        none
north strip     2,026.5 x 42.0      34,611      20,767         none
==============  ==================  ==========  =============  ====================================

The bands also hold the units that no pin ties to a place, which the table
leaves out. The east floorplan gives fe_ingress the update band at its
column end as well, and the south-west block, which the store row leaves
beside the column there, holds rpt_egress and reg_port (35,389 um2 against
105,546 um2 at 0.60).

``make region-report`` gives the cell area of each region of a placed
layout and each unit's share of it by region (own checks, section 8.4). On
the placed north layout, 54% of rpt_egress and 73% of reg_port stand in
the column, and 77% of fe_ingress stands in the update band at the column
end with 15% in the column, against 71% and 29% in the east floorplan (run
r57). Its fill path to residual port 0 keeps +1.512 ns at placement. The
FEC port registers (``u_fec_link.u_llr_skid.out_data`` and the others)
stand at the north edge, at y 1,773 to 1,812 um and x 1,773 to 2,262 um,
under and beside the FEC pins at x 2,031 to 2,415 um.

18.4 Pins
---------

The pins of each interface are grouped on the span of their edge that the
edge map gives, over the registers behind them. Horizontal pins on the
west and east edges are on met3 and vertical pins on the south and north
edges on met2, as in the east floorplan. The spans of the north floorplan
are given below in die coordinates.

=============  ====================================  ======  ======================  ==============================
Interface      Pins                                  Edge    Span (um)               Beside
=============  ====================================  ======  ======================  ==============================
front_end      fe_*, clk_fe, rst_fe_n                south   x 2,415.1 to 2,502.9    the column's south end
payload_link   fec_pl_*                              north   x 2,031.1 to 2,223.1    the west half of the store gap
llr_link       fec_llr_*                             north   x 2,223.1 to 2,415.1    the east half of the store gap
report         mac_rpt_*, clk_mac, rst_mac_n,        east    y 466.6 to 1,355.7      the update band, row B and the
               reg_*, scan_*, test_mode                                              datapath band
core_clock     clk_core, rst_core_n                  south   x 2,512.9 to 2,542.9    the last 30 um of the core's
                                                                                     east end
=============  ====================================  ======  ======================  ==============================

clk_fe therefore enters on the south edge beside fe_ingress, and clk_mac
on the east edge beside rpt_egress. The pin table of the north floorplan,
``doc/pins_table_north.rst``, is written from its final DEF by ``make
pin-table FLOORPLAN=north``. The script stops on a signal pin off its
interface's edge and on a core clock pin over 100 um from the clock
corner.

18.5 Power grid
---------------

Both floorplans have the grid of release 2.1: met4 and met5 straps over
met1 rails, with met5 crossing the macros to their met4 rings. The met5
strap ends on the west and east edges are the supply pins and the feed
points, and ``flow/pdn.tcl`` takes those edges from the supply row of the
edge map. The macro rows stand at multiples of the met5 pitch from the
south row, so the straps cross every SRAM of a floorplan at the same
heights. Each SRAM counts 5 mW in the IR analysis.

18.6 Clock tree and S1
----------------------

In the north floorplan clk_core enters at the southeast corner, at (2,538,
10) um. The tree is that of section 7.2, turned to that corner by the
outline, which gives ``flow/clock_tree.tcl`` the column side and the clock
start. Each rib driver has its own root from the pin up the east column,
and the ribs run west. No single trunk runs to the middle of the core,
since that is release 1.0's tree, which missed insertion at 4.021 ns, and
the middle of the core falls inside B1 (T2). The stage budget was written
before placement and is given in section 7.3.1.

S1 keeps its members, the clk0 and clk1 pins of the nine macros behind
their gates, and its written offset of +0.25 ns with a tolerance of 0.25
ns. It is derived again for the north tree in the steps below.

1. The placed classes, timed with ideal clocks, show what the offset has
   to move. On the north placement of run r57 the macro inputs have
   +0.716 ns without a credit, the falling-edge reads +0.916 ns and the
   macro-input hold at ff +0.224 ns, against +0.660, +1.061 and +0.348 ns
   on the east one. The inputs need no credit, so the reads at ss and the
   hold at ff bound the offset.
2. The balance stage aims each gated macro pin at +0.18 ns at ss before
   routing, as in the east floorplan. Near that offset the reads keep
   about +0.74 ns at ss, over 0.56 ns, and the macro-input hold at ff
   loses the offset at ff, about 0.4 of that at ss.
3. The routed block is extracted, and the clock report gives the mean
   arrival of the 18 pins against the mean of the unscheduled registers,
   with its range, at ss and ff in both modes. At ff the gate and its
   delay cells shrink to about 0.4 of their slow delay, so the fast corner
   binds the tolerance, as in section 17.6.

The achieved offsets of each floorplan are given in the integration notes,
section 3.2.

18.7 Spare groups
-----------------

Each floorplan has spare groups of its own, placed by the derivation on
the grid of section 7.5 for its own rows: one row along the middle of each
band and strip, two rows across the store gap, a line at a pitch of 150 um
along the column from the datapath band away from the store row, and two
groups in each channel of every macro row, in the far strip beside A2,
B2 and the store row, which lies at the west edge in the north floorplan,
and in the face between the store row and the store gap. Both floorplans
have 96 groups, 12,972 um2, counted in the outline. The spare
check fails a register over 150 um from the middle of its nearest group in
either floorplan. The spare list of each floorplan
(``doc/spare_cells.csv`` and ``doc/spare_cells_north.csv``) is written
from its DEF by ``make spare-list``, and the metal-only stage and
its sign-off take the final database of the floorplan that ``FLOORPLAN``
names.

18.8 Path classes at placement
------------------------------

Both floorplans were placed at 11.111 ns with scan, the clock gates, the
5% derate and the setup uncertainty (run r57). Their path classes in func,
after repair and detailed placement, are given below.

==============================  ========  ==========  ==========
Class                           Corner    East        North
==============================  ========  ==========  ==========
write-back to residual port 0   ss        +1.483 ns   +2.231 ns
macro inputs, all               ss        +0.660 ns   +0.716 ns
macro reads to capture flops    ss        +1.061 ns   +0.916 ns
subtract, saturate, forward     ss        +1.060 ns   +1.325 ns
detection forward loop          ss        +3.702 ns   +3.512 ns
correlator accumulators         ss        +1.167 ns   +1.315 ns
smoother accumulator            ss        +0.666 ns   +1.004 ns
fill to residual port 0         ss        +1.062 ns   +1.512 ns
FEC inputs                      ss        +0.755 ns   +1.034 ns
FEC outputs                     ss        +2.155 ns   +3.435 ns
crossings into clk_core         ss        +3.331 ns   +3.201 ns
crossings out of clk_core       ss        +6.555 ns   +6.558 ns
scan outputs                    ss        +0.953 ns   +1.865 ns
macro clock gate enables        ss        +9.055 ns   +8.530 ns
unit clock gate enables         ss        +6.595 ns   +6.152 ns
all endpoints                   ss        +0.340 ns   +0.469 ns
macro inputs, hold              ff        +0.348 ns   +0.224 ns
==============================  ========  ==========  ==========

Every class has at least 0.56 ns in both floorplans, the least being the
macro inputs, so no RTL change is needed. The row of all endpoints is the
worst endpoint of any path and not a class of its own. Release 2.1's RTL
had +0.580 ns there (run r52). The north floorplan gains most on the FEC
ports, whose registers stand under their pins, and on the scan outputs and
the smoother. It gives up 0.145 ns on the falling-edge reads and 0.124 ns
of macro-input hold at ff, which bound S1 (section 18.6).

18.9 Targets and release
------------------------

The targets of release 2.1 apply to each floorplan at 11.111 ns, with the
cycle counts of release 2.1, since the RTL is the same. The east
floorplan's global-route overflow (5 tracks in release 2.1) stays listed,
and the north floorplan aims at none. A path of the north floorplan that
misses its class is met by a change of the floorplan first, since an RTL
change moves both floorplans and needs the report that calls for it, the
bench passing and both rebuilt. Each floorplan has its own sign-off run
with ``--record``, its own records, hand-off views, pin table, spare list
and scan chain order (integration notes, section 2). The release is one
``make signoff`` from a clean checkout that signs off both floorplans.
Run r58 made release 2.2 from commit 12519e9: both floorplans passed
sign-off with every own check, the east one at +0.635 ns of setup and
84.1 mW, the north one at +0.413 ns and 82.5 mW (estimates through the
SRAMs). The north floorplan's global route overflows by 6 tracks, at
most 1 a gcell on met1, at the mouths of the channel between B1 and B0.
Three attempts in run r57 (rows A and B turned about the vertical axis,
met1's full capacity, a wider channel next to the column) gave 14, 4 and
9 tracks and showed that the overflow follows the address pins of the
residual macros, so it stays listed with the east floorplan's 3 tracks.
