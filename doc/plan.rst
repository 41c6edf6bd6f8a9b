=====================================================
Receive-lane Volterra equalizer: design specification
=====================================================

The block equalizes one receive lane of a 1.6T PAM4 optical DSP. In every
rx_clk cycle (677.5 ps, 1.476 GHz) it takes 72 seven-bit samples from the ADC
macro (106.25 GBd), trims each sub-ADC's offset and gain, equalizes the 72
positions with a second-order Volterra filter and sends 72 two-bit PAM4
decisions to the FEC decoder on the east edge. Four placements of one slice
partition (``veq_slice``) each equalize 18 positions. An adaptation partition
(``veq_adapt``) runs LMS on 64-cycle captures that the slices record, keeps the
master coefficients, and writes new live values back into the slices. The top
(``veq_top``) holds the ADC capture, the trim, the distribution of samples,
the decision gather, the ring's closing register, the transmit feedthrough and
the AHB-Lite registers. The kit is ASAP7.

This document is the specification. The ports and registers are specified in
*Interface* (doc/interface.rst), which a testbench can be written from. The
reference model in ``model/`` follows this document bit for bit.

Levels and parameters
=====================

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Memories
   * - ``veq_top``
     - the die
     - ``rx_adc`` black box (``u_adc``)
   * - ``veq_slice``
     - ``u_slice0`` to ``u_slice3``
     - one ``fakeram7_64x256`` capture RAM
   * - ``veq_adapt``
     - ``u_adapt``
     - eight ``fakeregfile_32x46`` master banks

``SPAN`` (S) is the second-order span, a parameter of ``veq_slice`` and
``veq_adapt`` with the legal range 2 to 6. It is set once, in ``veq_pkg``, and
never overridden at instantiation. The derived sizes are:

.. list-table::
   :header-rows: 1

   * - Symbol
     - Value
     - Meaning
   * - P
     - S(S-1)/2
     - number of symbol pairs (1, 3, 6, 10, 15 for S = 2 to 6)
   * - NP
     - max(2, S-1)
     - samples of the previous slice that each slice receives

Memories, clock gates, the clock multiplexer and synchronizers are reached only
through the wrappers ``veq_capture_ram``, ``veq_coef_bank``,
``veq_clock_gate``, ``veq_clock_mux`` and ``veq_sync``.

Number formats
==============

All arithmetic is exact two's complement integer arithmetic. No intermediate
value overflows its width for any input and any register contents, so any
correct implementation matches the model bit for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Format
   * - ADC sample
     - r
     - 7-bit unsigned, 0 to 127, mid-scale 64
   * - Offset trim
     - OFFSET[k]
     - 6-bit signed
   * - Gain trim
     - GAIN[k]
     - 8-bit unsigned, 128 is unity
   * - Trimmed sample
     - x
     - 6-bit signed, -32 to 31
   * - Quantized symbol
     - q
     - 2-bit code x[5:4]
   * - Live linear tap
     - h
     - 10-bit signed (derived, not stored in the slices)
   * - Live linear table entry
     - E
     - 12-bit signed
   * - Live correction constant
     - C
     - 14-bit signed
   * - Live pair entry
     - Q
     - 10-bit signed
   * - Filter sum
     - A
     - 20-bit signed
   * - Slicer threshold, level
     - THR, LVL
     - 20-bit signed
   * - Error
     - e
     - 6-bit signed
   * - Master tap, master pair entry
     - H, M
     - 24-bit signed
   * - Step sizes
     - MU_LIN, MU_PAIR
     - 4-bit unsigned shift, 0 to 15, taken when a pass starts

Positions and blocks
====================

The 72 samples of one cycle form a block. Positions are numbered 0 to 71 in
time order, so position 71 of block b is followed by position 0 of block b+1.
Sample k of a block is ``dout[7k+6:7k]`` of the ADC. Slice s owns positions 18s
to 18s+17. In the formulas below x[n-k] with n-k < 0 is position 72+n-k of the
previous block.

Trim
====

Position k has its own OFFSET[k] and GAIN[k]. The trim runs in three register
stages::

    d = (r - 64) - OFFSET[k]            stage 1, 8-bit signed, -96 to 95
    p = d * GAIN[k]                     stage 2, 16-bit signed (held as two
                                        partial products, see below)
    x = clamp((p + 128) >> 8, -32, 31)  stage 3, arithmetic shift

Stage 2 holds p as the two unsigned partial products d * GAIN[3:0] and
d * GAIN[7:4], each formed with the sign bit of d inverted and so held 1920
above its true value. Stage 3 adds the two with the rounding constant 0x8100
(128 - 17 x 1920, modulo 2^16), which removes the bias. Only x is visible
outside the front end.

With unity gain and zero offset, x is r - 64 halved and rounded toward plus
infinity at the half.

Clip flags (added by the release 1.2 ECO)
-----------------------------------------

Stage 3 flags position k as clipped in every rx_clk cycle in which its value
before the clamp, (p + 128) >> 8, lies below -32 or above 31. Each flag is
sticky: once set it stays set until the host clears it with a write of 1 to
its bit of CLIP, or until an rx reset. A clip in the same cycle as the clear
wins, so the flag stays set. The flags count every cycle out of reset, also
the first cycles after the release, whose samples were taken during the reset
and are not yet marked valid. The register map and the cycles at which the
host reads and clears the flags are given in the interface specification
(*Registers* and *Where requests meet*).

Filter
======

Output n of a block is defined by the filter sum::

    A[n] = 2 * ( sum_{k=0..8} h[k] * x[n-k]  +  sum_{p<P} Q[p][ a_p(n) ] )

where pair p is the pair (i, j) of sample delays with 0 <= i < j < S,
numbered in order of j and then i (p = j(j-1)/2 + i, so (0,1), (0,2), (1,2),
(0,3) and so on), and its table address is the 4-bit value
a_p(n) = 4*q[n-i] + q[n-j].

The slices compute the linear part by offset-binary distributed arithmetic.
The taps form three groups, g = 0, 1, 2, of taps 3g, 3g+1 and 3g+2. Each group
has a live table of four entries::

    E[g][u][v] = h[3g] + (u ? -h[3g+1] : h[3g+1]) + (v ? -h[3g+2] : h[3g+2])

and the live correction constant is C = -(h[0] + ... + h[8]). For output n,
group g reads samples a = x[n-3g], b = x[n-3g-1] and c = x[n-3g-2]. At bit
plane t (0 to 5) let u = a_t xor b_t and v = a_t xor c_t. The group then
contributes ``sigma * w_t * E[g][u][v]``, where sigma is +1 if a_t is 1 and -1
if it is 0, and the plane weight w_t is 2^t for t < 5 and -32 for t = 5. Then::

    A[n] = sum_g sum_t sigma * w_t * E[g][u][v]  +  C  +  2 * sum_p Q[p][a_p(n)]

which equals the definition above exactly, because a 6-bit sample is half the
weighted sum of its signed bit planes, less one half. The sum never exceeds
310,272 in magnitude, so A fits 20 bits at every SPAN.

Who computes each group
-----------------------

For output n = 18s+m of slice s, a group whose three samples all belong to the
previous slice (m < 3g) is the previous slice's work. Every other group is
looked up locally, with the previous slice's last NP samples (``smp_prev``)
supplying the samples that lie before position 18s. The previous slice's work
covers outputs m = 0 to 5:

.. list-table::
   :header-rows: 1

   * - m
     - Groups from the previous slice (ring)
     - Groups looked up locally
   * - 0, 1, 2
     - 1 and 2
     - 0
   * - 3, 4, 5
     - 2
     - 0 and 1
   * - 6 to 17
     - none
     - 0, 1 and 2

The pair terms and C are always added locally, and need the symbols of up to
S-1 samples before position 18s, also from ``smp_prev``.

Ring
----

Slice s computes, for positions 0 to 5 of slice s+1, the sum of those groups
that lie wholly in its own samples, and sends it as a carry-save pair
(``ring_out_sum``, ``ring_out_carry``, 20 bits each a position), whose sum
modulo 2^20 is the partial sum. Every hop is a register in the sending slice
to a register in the receiving slice, in one cycle, with no logic between.
Within a block the hops are slice 0 to 1, 1 to 2 and 2 to 3. Slice 3 computes
the partial sums of positions 0 to 5 of the next block, so its hop to slice 0
passes one more register in the top (``u_ring_close``). The ring input is then
at the same pipeline stage in all four placements of the one netlist.

Slicer and error
----------------

The decision level is the number of thresholds that A reaches::

    level = [A >= THR0] + [A >= THR1] + [A >= THR2]

and it leaves as its Gray code: level 0, 1, 2, 3 is sent as 00, 01, 11, 10.
The error is::

    e = clamp((A - LVL[level] + 32) >> 6, -32, 31)

with A - LVL[level] formed in 21 bits and an arithmetic shift.

Pipeline and latency
====================

Edges are counted from the rx_clk edge at the ADC clock pin that launches a
block (edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Register
   * - 0.5
     - top
     - falling-edge capture of ``dout``
   * - 1
     - top
     - retime to the rising edge
   * - 2, 3, 4
     - top
     - trim stages 1, 2, 3
   * - 5
     - top
     - distribution (``smp_data``, ``smp_prev``)
   * - 6
     - slice
     - input registers (E1)
   * - 7
     - slice
     - lookups (E2), with the first two compressor levels of the ring groups
   * - 8
     - slice
     - tree stage 1 (E3); ``ring_out`` registers
   * - 9
     - slice
     - tree stage 2 (E4); ``ring_in`` registers of the next slice
   * - 10
     - slice
     - tree stage 3 (E5), which merges ``ring_in``
   * - 11
     - slice
     - carry-propagate adder, A (E6)
   * - 12
     - slice
     - slicer and error (E7)
   * - 13
     - slice
     - output registers (E8), capture RAM write
   * - 14
     - top
     - gather stage 1, in the middle channel
   * - 15
     - top
     - gather stage 2, in the east strip, drives ``dec_data``

The decisions of a block leave at edge 15, one cycle inside the latency limit
of 16. The ring path (lookups and five compressor levels of twelve rows) is
split over edges 7 and 8, two and three levels, so that ``ring_out`` is ready
one stage before the receiving slice's last tree stage needs it.

The slice for position 0 of block b+1 receives, from the top, smp_prev made of
block b's positions 72-NP to 71, which a tail register in the top holds for one
more cycle.

Capture
=======

A capture records 64 consecutive blocks. When a slice receives ``cap_start``
it writes its capture RAM at the output stage (E8) on 64 consecutive cycles,
word 0 first, and holds ``cap_busy`` high from the cycle after ``cap_start``
until the cycle after the last write. Word w of slice s holds block b0+w, with
position m (0 to 17) at bits 14m+13 to 14m:

.. list-table::
   :header-rows: 1

   * - Bits of the position field
     - Content
   * - 13:8
     - trimmed sample x (the one that the filter used for this position)
   * - 7:6
     - decision, Gray coded as sent
   * - 5:0
     - error e

Bits 255 to 252 are written as zero. All four slices start on the same block,
because the top delivers ``cap_start`` to them on the same edge.

Where ``cap_start`` is at the slice's pin in cycle c, word 0 holds the block
that was at ``smp_data`` in cycle c-6, and ``cap_busy`` is high in cycles c+1
to c+65. A read returns ``cap_rd_valid`` and ``cap_rd_data`` exactly three
cycles after ``cap_rd_en`` at the slice's pins.

A capture position is read through the slice's ``cap_rd_*`` port, 14 bits at a
time, and through the top's read multiplexer, which sits in the middle channel.
The capture index i = 72w + n (n = 0 to 71) names position n of word w, held by
slice n/18 at position n mod 18.

Adaptation
==========

Masters
-------

The adaptation keeps the master values from which the live values are derived:

* nine master taps H[0] to H[8], in flops;
* P x 16 master pair entries M[p][a], spread over eight two-port banks of 32
  words as given below, in bits 23:0 of the 46-bit word (bits 45:24 are
  written as zero);
* the slicer thresholds THR0 to THR2 and levels LVL0 to LVL3, which are sent
  to the slices unchanged.

A live value is derived from its master by rounding::

    h[k] = clamp((H[k] + 8192) >> 14, -512, 511)
    Q[p][a] = clamp((M[p][a] + 8192) >> 14, -512, 511)

and E and C follow from h as given under *Filter*.

All eight banks are built at every SPAN, and each pair is interleaved over a
set of them by its entry address. Pair p has an update cycle c (0 or 1, see
*LMS pass*) and a set of 2^k banks that starts at bank f and steps by s.
Entry a of pair p is placed in bank f + s * (a >> (4 - k)) at word
16c + (a mod 2^(4 - k)).

.. list-table::
   :header-rows: 1

   * - SPAN
     - Pairs
     - c
     - k
     - f
     - s
   * - 2
     - 0
     - 0
     - 3
     - 0
     - 1
   * - 3
     - 0
     - 0
     - 3
     - 0
     - 1
   * - 3
     - 1, 2
     - 1
     - 2
     - p - 1
     - 2
   * - 4
     - 0 to 3
     - 0
     - 1
     - 2p
     - 1
   * - 4
     - 4, 5
     - 1
     - 2
     - p - 4
     - 2
   * - 5
     - 0 to 7
     - 0
     - 0
     - p
     - 1
   * - 5
     - 8, 9
     - 1
     - 2
     - p - 8
     - 2
   * - 6
     - 0 to 7
     - 0
     - 0
     - p
     - 1
   * - 6
     - 8 to 13
     - 1
     - 0
     - p - 8
     - 1
   * - 6
     - 14
     - 1
     - 1
     - 6
     - 1

Every bank lies in the set of exactly one pair with c = 0 and, above SPAN 2,
of one pair with c = 1. The two pairs of a bank differ in bit 4 of the word,
so no two entries share a word. The table window keeps its address of pair p
entry a, and the adaptation maps it to the bank and word.

Reset values
------------

After an rx reset, H[0] is 128 * 2^14 (h[0] = 128, unity for a sample at the
filter sum's scale of 256 per sample step), H[1] to H[8] are 0, and every M is
0. The slices' live tables reset to the values derived from these masters:
E[0][u][v] = 128 for all u and v, E[1] and E[2] all 0, C = -128 and every Q
0. The filter then passes the current sample (A = 256 x). THR0 to THR2 reset
to -4096, 0 and 4096 and LVL0 to LVL3 to -6144, -2048, 2048 and 6144, which
are the PAM4 levels of samples at -24, -8, 8 and 24. MU_LIN resets to 4 and
MU_PAIR to 8.

After an rx reset the adaptation clears all eight banks, one word of each bank
a cycle, in 32 cycles (status CLEARING). It starts no capture, pass or load
until the clearing is done.

LMS pass
--------

A pass reads the 4608 positions of the last capture in index order, one
position every two cycles, and updates the masters from each position i >= 8
in that order. Positions 0 to 7 only fill the history. With e = e[i] and
sample history x[i-k] taken from the capture, and symbols q[i-k] as bits 5:4
of those samples (not the captured decisions)::

    for k in 0..8:  H[k] = clamp(H[k] - ((e * x[i-k]) << MU_LIN), -2^23, 2^23 - 1)
    for p < P:      M[p][a] = clamp(M[p][a] - (e << MU_PAIR), -2^23, 2^23 - 1)
                    with a = 4*q[i-i_p] + q[i-j_p]

Each position sees every update of the positions before it, also where two
consecutive positions address the same pair entry.

The pairs with c = 0 read and update their entries in the first cycle of a
position, and the pairs with c = 1 in the second. A pair keeps its cycle
whatever the data. The sets of the pairs of one cycle are disjoint, so a bank
takes at most one update a cycle and two a position, and the pass holds one
position every two cycles for any data. Two pairs meet in a bank only with
opposite cycles. At SPAN 4, for example, bank 2p or 2p+1 of pair p < 4 is
updated in the first cycle when the entry of pair p selects it, and in the
second cycle when pair 4 (even banks) or pair 5 (odd banks) selects it.
Because a word belongs to one pair, two reads of one word are a whole number
of positions apart, and never less than two cycles.

The banks are two-port (one read and one write a cycle), and a read in the
cycle of a write to the same word returns the old word. Counted from the edge
r at which the read address is registered, an update passes these edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - r
     - read address and read enable registered
   * - r + 1
     - macro read
   * - r + 2
     - data word registered, update computed in the next cycle
   * - r + 3
     - write address, write data and write enable registered
   * - r + 4
     - macro write

The read-to-write latency is therefore three cycles from the macro read to the
macro write, and four from the read request. In the cycle after the request,
each bank compares the read word with the word in its update stage and with
the word in its write stage, whichever pair or host access made them. A match
replaces the macro's data by the newest value, and the update stage wins over
the write stage. The update stage holds the read requested two cycles earlier,
whose write lands at r + 2, and the write stage the one requested three cycles
earlier, whose write lands at r + 1 together with the macro read. The write of
any earlier read lands at r or before. A read therefore sees every update of a
read of the same word requested two or more cycles before it.

PASS_COUNT counts the positions read by the running pass, and holds its final
value, 4608, until the next pass starts. Sampled twice during a pass, it gives
the sustained rate of the pass in cycles per position.

After the last update the adaptation derives every live value and broadcasts
them (see below). A pass takes 2 x 4608 cycles of reading, the pipeline's
drain and the broadcast.

Load
----

A load derives every live value from the masters as they are and broadcasts
them, with no LMS update. It is how coefficients written by the host through
the table window become live.

Broadcast
---------

The broadcast sends every live value (E, C, THR, LVL and every Q) on
``upd_*``, two entries a cycle, each entry with its own index and valid bit.
A broadcast sends 16 ceil(P/2) + 10 beats (58 at SPAN 4), one a cycle, but
for the cycles that carry a host THR or LVL write.

.. list-table::
   :header-rows: 1

   * - Live index
     - Entry
     - Width
   * - 0 to 11
     - E[g][u][v] at 4g + 2u + v
     - 12
   * - 12
     - C
     - 14
   * - 16, 17, 18
     - THR0, THR1, THR2
     - 20
   * - 20 to 23
     - LVL0 to LVL3
     - 20
   * - 32 + 16p + a
     - Q[p][a]
     - 10

A slice writes an entry's live register in the cycle after it registers the
beat, and ignores an index that names no entry. Where both lanes of one beat
name the same entry, lane 1 wins. The order of the beats is free. A pair beat
reads entry a of pair 2m on lane 0 and entry a XOR 8 of pair 2m + 1 on lane 1,
which always lie in different banks. While a broadcast runs, each live entry
holds either its old or its new value, and the filter keeps running, so the
decisions of the cycles during a broadcast may use a mix of old and new
entries. A host write to THR or LVL is also sent at once, on a cycle in which
no broadcast beat is sent.

Scheduling
----------

The host starts work by writing CTRL. Each of its three bits (CAP_START,
PASS_START, LOAD) sets a pending request. Pending requests start in the order
in which they were requested, and requests set by one CTRL write in the order
capture, pass, load. A repeated request of a kind that is already pending
keeps its place. A request starts when no earlier pending request of another
kind waits and its resources are free:

* a capture starts when no pass or load is running;
* a pass starts when no capture is busy and no load is running, so it always
  trains on a complete capture;
* a load starts when no pass is running;
* a new capture request waits for a running capture to end;
* no pass or load starts while a host register access is being served, so
  the host and the adaptation never meet on a bank or capture RAM.

A request never overtakes an earlier pending one of another kind. A request
that waits for nothing starts at rx_clk edge T+5, where T is the edge at
which the rx half takes the CTRL write, and STATUS shows it from that edge.
A capture that starts at edge S holds in word w the block launched at edge
S-10+w. A pass takes MU_LIN and MU_PAIR once, in the cycle in which it starts, and trains
every position with them. A write to MU during a pass takes effect from the
next pass.

STATUS shows CAP_PENDING while a capture request waits, and CAPTURE_BUSY from
the cycle in which the capture starts until the last word is written in every
slice, PASS_BUSY from the start of a
pass until its last broadcast beat, LOAD_BUSY likewise for a load, and
CLEARING. Table window accesses (TAP, PAIR) end with ERROR while PASS_BUSY,
LOAD_BUSY or CLEARING is set. Capture window accesses end with ERROR while
CAPTURE_BUSY or PASS_BUSY is set.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - rx_clk
     - 677.5 ps
     - ``u_adc/clk_div``, the ADC's divided-clock pin on its north face. In
       shift mode it comes from the port ``scan_clk`` through the clock
       multiplexer ``veq_clock_mux`` at the root of the tree, selected by
       ``scan_mode``.
   * - tx_clk
     - 677.5 ps
     - port on the east edge
   * - hclk
     - 2.0 ns
     - port on the north edge
   * - fec_clk
     - 677.5 ps
     - generated clock on the east-edge output port, forwarding rx_clk

rx_clk, tx_clk and hclk are mutually asynchronous. Setup uncertainty is 20 ps
and hold uncertainty 8 ps in every mode. Timing is signed off at SS, 0.63 V,
100 C for setup, and at SS and FF for hold. The modes are ``func`` and
``shift``. In shift mode ``scan_mode`` and ``scan_en`` are 1 and the three
clocks run at 5.0 ns from the ports ``scan_clk``, ``tx_clk`` and ``hclk``,
with the same clock names as in functional mode.

The ADC data pins are valid from 60 ps to 237 ps after the rising edge at
``clk_div``. The front end captures them on the falling edge of rx_clk, so the
capture edge comes 338.75 ps plus the capture branch's latency after the
launch, and the eye runs from 237 ps to 677.5 + 60 = 737.5 ps. Hold uncertainty
(8 ps), a duty-cycle allowance of 5% of the period (34 ps, added as uncertainty
on the half-cycle paths) and a 5% derate leave any capture-branch latency from
0 to about 335 ps within the eye. The capture branch, clock multiplexer
included, is aimed at the eye's centre, about 150 ps.

Resets
======

``rx_rst_n`` and ``tx_rst_n`` are active low and asynchronous at their pins.
Each passes a two-stage synchronizer (``veq_sync``) clocked by its own clock,
whose output is the synchronous reset of that domain, because ASAP7's scan
flops have no asynchronous reset. The partitions receive ``rst_n`` from the
top's rx reset synchronizer through one register in the top, and register it
once more next to the pin. ``ahb_hresetn`` is synchronous to hclk, and the AHB
interface flops take it directly, because a master may start a transfer in the
first cycle after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - First transfer accepted
   * - rx_rst_n
     - 6.1 ns, the longer of three hclk cycles and nine rx_clk cycles
     - front end, trim registers, valid pipeline, gather, slices' live tables
       and capture control, adaptation (masters, banks by clearing, requests,
       THR, LVL, MU), the rx half of the register crossing
     - dec_valid is 0 during the reset and rises with the first block that
       enters the front end after the release
   * - tx_rst_n
     - three tx_clk cycles
     - the three feedthrough valid bits
     - ``tx_in_valid`` at the third rising edge of tx_clk after tx_rst_n
       rises (the fourth if the synchronizer's first stage resolves late)
   * - ahb_hresetn
     - three hclk cycles
     - the AHB interface and the hclk half of the crossing
     - an address phase at the first rising edge of hclk at which
       ahb_hresetn is sampled high

A reset of one domain alone leaves the others running. During an rx reset the
ADC samples still flow through the data pipeline, but ``dec_valid`` is 0 and
no register access completes with OKAY. During a tx reset ``tx_out_valid`` is
0. Data registers have no reset, so ``dec_data`` and ``tx_out_data`` carry
whatever flows while their valid is 0.

Register crossing
=================

AHB-Lite on hclk reaches every register of the rx domain through one request
and acknowledge crossing. The hclk half holds the address, the write data and
the direction in registers that have no reset and change only when a request
is launched. The rx half holds the read data and the error flag in registers
that have no reset and change only when a request is served. Only the
handshake flags are reset.

1. The hclk half accepts a transfer, inserts wait states (``ahb_hreadyout``
   low), and launches the request by raising ``req``. A read or a write
   launches at the rising edge of hclk that ends the first cycle of its data
   phase, or, while the previous request's acknowledge is still seen high, at
   the first edge after it is seen low.
2. The rx half sees ``req`` through ``veq_sync``, serves the access once (a
   top register in two cycles, or the adaptation through ``cfg_*``), stores the
   read data and error flag, and raises ``ack``, but only if ``req`` stayed
   high while it served the access. An acknowledge for a request that an
   AHB reset dropped therefore never rises, whatever the adaptation's
   latency.
3. The hclk half sees ``ack`` through ``veq_sync``, completes the transfer
   with OKAY or ERROR from the stored flag, and drops ``req``.
4. The rx half sees ``req`` low and drops ``ack``. The hclk half launches no
   new request until it sees ``ack`` low.

The rx half keeps a flag ``not_ready``, which the rx reset sets and which
clears only once the rx half has seen ``req`` low after the reset, so a
request that was raised before the reset is never served after it. The hclk
half sees ``not_ready`` through ``veq_sync``. A transfer that is waiting, or
arrives, while it is high ends with ERROR, and its request is dropped. Because
``not_ready`` stays high until ``req`` has fallen, a short rx reset cannot hide
an access in flight. An access whose acknowledge had already passed the first
synchronizer stage when the rx reset arrived may complete with OKAY, with the
true read data, because the read data is not reset. After ``ahb_hresetn`` the
hclk half launches no request until three hclk edges have passed and it sees
``ack`` low, so that an acknowledge of a request that the reset dropped is
never taken for a new one.

Test
====

Every flop is on a scan chain. Chains stay within one clock domain and one
level, and the partition chains are brought to top ports (four chains a slice,
four for the adaptation, four in the top: two of rx_clk through the
falling-edge capture flops, each headed by a rising-edge flop and a lockup
flop, one of tx_clk, one of hclk). Clock gates pass the
clock when ``scan_en`` is 1. ``scan_en`` reaches the partitions unregistered,
with its own buffer tree, and so do rx_clk and the chain ends.

Outline
=======

The die is derived from the partitions' measured areas at RTL freeze, so it
changes only if the frozen RTL does. ``flow/floorplan.py`` computes it from
the synthesized netlists, and the figures below are its output for the
frozen RTL.

Each partition's core holds its cells and macros at 62% utilization, and its
die adds 1.08 um on every side. The slice keeps an
aspect of 130 to 128. The adaptation spans the centre column, so its height
follows from its area.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured area (µm²)
     - Outline (µm)
   * - ``veq_slice``, cells and one ``fakeram7_64x256``
     - 9,306 + 1,556
     - 135.648 x 133.920
   * - ``veq_adapt``, cells and eight ``fakeregfile_32x46``
     - 1,791 + 817
     - 159.840 x 29.160
   * - ``rx_adc`` with its halo (10 um west and east, 3 um north)
     -
     - 160 x 93

The centre column is as wide as the ADC and its two side halos (160 um). The
die's width is the west strip (22 um), a slice, a 12 um channel, the column,
a 12 um channel, a slice and the east strip (22 um). Its height is a slice,
the 12 um middle channel, a slice and the north strip (14 um). Each gap is
rounded down to the placement grid, so that no channel is wider than 12 um,
and the width is rounded so that the ADC sits on the die's centre line. The
result is

* die 498.776 x 293.760 um, 146,520 µm², aspect 1.70 to 1 with the long side
  east-west;
* channels 11.46 to 11.88 um;
* the top's own cells at 7% of the area left between the partitions and the
  halo.

With eight banks (at commit c1cc218) the adaptation grew by 2.7 um in height
at the same width. It still fits the centre column above the ADC's halo, so
the die is unchanged.

RTL freeze
==========

The RTL is frozen at the commit that registers the ring's constant bits in
the slice (1df69b4), the last change that a report called for. From there on
an RTL change needs a reason from a sign-off or flow report, a review finding
or a failing test, and the commit that makes it names that reason. The die
above is fixed with the frozen RTL.

The RTL was reopened for the adaptation at commit c1cc218, which adds the eight
banks. The requirements give the pair masters eight banks at every SPAN,
where the RTL built six at SPAN 4, and a review finding showed that a pair
whose cycle followed its bank conflicts could lose an update. The same
commit takes MU once a pass starts, because a surviving mutant of the step
register showed that a MU write during a pass could train a position's pair
and linear steps with different step sizes.
