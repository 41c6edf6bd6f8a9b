=========
Interface
=========

This page gives what is seen at the ports and registers of the equalizer,
completely enough to verify the block from. The function behind the ports is
given in the specification (doc/plan.rst).

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``dec_data``
     - out
     - 144
     - fec_clk
     - east
     - decisions, bits 2n+1:2n for position n, Gray coded
   * - ``dec_valid``
     - out
     - 1
     - fec_clk
     - east
     - dec_data holds the decisions of one block
   * - ``fec_clk``
     - out
     - 1
     - rx_clk
     - east
     - forwarded rx_clk
   * - ``tx_clk``
     - in
     - 1
     - 
     - east
     - transmit clock
   * - ``tx_in_data``, ``tx_in_valid``
     - in
     - 144, 1
     - tx_clk
     - east
     - transmit bus from the transmit DSP
   * - ``tx_out_data``, ``tx_out_valid``
     - out
     - 144, 1
     - tx_clk
     - west
     - transmit bus toward the DAC, exactly three cycles later
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - east
     - transmit reset, active low
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - north
     - receive reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock
   * - ``ahb_hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, synchronous
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hwdata``,
       ``ahb_hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``scan_clk``
     - in
     - 1
     - 
     - north
     - rx_clk in shift mode
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - north
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - shift
     - north
     - chains 4s to 4s+3 for slice s, 16 to 19 for the adaptation, 20 to 23
       for the top

The transmit bus passes three tx_clk registers, so ``tx_out_*`` at edge t+3
equals ``tx_in_*`` sampled at edge t. ``dec_valid`` stays high from the first
block after an rx reset (see *Resets*) until the next rx reset.

ADC macro (``rx_adc``)
----------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Width
     - Description
   * - ``dout``
     - out
     - 504
     - 72 samples of 7 bits, sample k at bits 7k+6:7k, valid 60 to 237 ps
       after the rising edge at ``clk_div``
   * - ``clk_div``
     - out
     - 1
     - divided clock, the root of rx_clk
   * - ``VDD``, ``VSS``
     - inout
     - 
     - supplies, M7 strips

Slice partition ports (``veq_slice``)
=====================================

Every data port is registered inside the partition next to its pin.
``rx_clk``, ``scan_en`` and the chain ends are not.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``smp_valid``, ``smp_data``
     - in
     - 1, 108
     - own 18 samples, position m at bits 6m+5:6m
   * - ``smp_prev``
     - in
     - 6 NP
     - the previous slice's positions 18-NP to 17, the oldest at bits 5:0
   * - ``ring_in_sum``, ``ring_in_carry``
     - in
     - 120, 120
     - partial sums for local positions 0 to 5, 20 bits each, position m at
       bits 20m+19:20m
   * - ``ring_out_sum``, ``ring_out_carry``
     - out
     - 120, 120
     - partial sums for the next slice's positions 0 to 5
   * - ``dec_valid``, ``dec_data``
     - out
     - 1, 36
     - decisions of the slice's 18 positions
   * - ``cap_start``
     - in
     - 1
     - one-cycle pulse: capture the next 64 blocks
   * - ``cap_busy``
     - out
     - 1
     - a capture is being written
   * - ``cap_rd_en``, ``cap_rd_word``, ``cap_rd_pos``
     - in
     - 1, 6, 5
     - read request of one 14-bit position field
   * - ``cap_rd_valid``, ``cap_rd_data``
     - out
     - 1, 14
     - read data, in request order, a fixed number of cycles later
   * - ``upd_valid``, ``upd_index``, ``upd_data``
     - in
     - 2, 18, 40
     - two live-value lanes; lane l has valid bit l, index bits 9l+8:9l and
       data bits 20l+19:20l (sign-extended)

Adaptation partition ports (``veq_adapt``)
==========================================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 14, 32
     - one-cycle register request; cfg_addr is the byte address bits 15:2.
       cfg_write, cfg_addr and cfg_wdata are stable from the cycle before
       cfg_req until the next request
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - one-cycle response, exactly one for each request
   * - ``cap_start``
     - out
     - 1
     - capture start pulse to every slice
   * - ``cap_busy``
     - in
     - 1
     - a capture is being written
   * - ``cap_rd_en``, ``cap_rd_slice``, ``cap_rd_word``, ``cap_rd_pos``
     - out
     - 1, 2, 6, 5
     - capture read request
   * - ``cap_rd_valid``, ``cap_rd_data``
     - in
     - 1, 14
     - capture read data, in request order
   * - ``upd_valid``, ``upd_index``, ``upd_data``
     - out
     - 2, 18, 40
     - live-value lanes to every slice

Registers
=========

The block decodes ``ahb_haddr[15:0]`` and ignores the upper bits, which the
interconnect uses to select it. Every register is 32 bits wide. Signed fields
read back sign-extended to 32 bits, and write data above a field is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5645_0402 at SPAN = 4
     - 31:16 0x5645, 15:8 SPAN, 7:0 revision 2 (1 before the release 1.2
       ECO)
   * - 0x0004
     - CTRL
     - WO, reads 0
     - 0
     - 0 CAP_START, 1 PASS_START, 2 LOAD; a 1 sets the request pending
   * - 0x0008
     - STATUS
     - RO
     - 0x8 while the banks are cleared, then 0
     - 0 CAPTURE_BUSY, 1 PASS_BUSY, 2 LOAD_BUSY, 3 CLEARING,
       4 CAP_PENDING, 5 PASS_PENDING, 6 LOAD_PENDING
   * - 0x000C
     - MU
     - RW
     - 0x0000_0804
     - 3:0 MU_LIN, 11:8 MU_PAIR
   * - 0x0010 + 4t, t < 3
     - THR[t]
     - RW
     - -4096, 0, 4096
     - 19:0 signed threshold
   * - 0x0020 + 4l, l < 4
     - LVL[l]
     - RW
     - -6144, -2048, 2048, 6144
     - 19:0 signed level
   * - 0x0030
     - PASS_COUNT
     - RO
     - 0
     - 12:0 positions read by the running or the last pass, 0 to 4608
   * - 0x0040 + 4w, w < 3
     - CLIP[w] (added by the release 1.2 ECO)
     - RW1C
     - 0
     - bit j is the clip flag of position 32w + j; CLIP[2] holds positions 64
       to 71 in bits 7:0, and bits 31:8 read 0 and ignore writes
   * - 0x0100 + 4k, k < 72
     - OFFSET[k]
     - RW
     - 0
     - 5:0 signed offset of sub-ADC k
   * - 0x0300 + 4k, k < 72
     - GAIN[k]
     - RW
     - 128
     - 7:0 unsigned gain of sub-ADC k
   * - 0x0800 + 4k, k < 9
     - TAP[k]
     - RW
     - 0x0020_0000 for k = 0, else 0
     - 23:0 signed master tap H[k]
   * - 0x1000 + 64p + 4a, p < P
     - PAIR[p][a]
     - RW
     - 0
     - 23:0 signed master pair entry M[p][a]
   * - 0x4000 + 4i, i < 4608
     - CAPTURE[i]
     - RO
     - undefined
     - 13:8 sample, 7:6 decision, 5:0 error of capture index i

A TAP or PAIR write changes the master only. The slices see it after the next
load or pass.

A write of 1 to a CLIP bit clears that flag, and a write of 0 leaves it.
Read CLIP, then write back the value read: that clears exactly the flags that
were seen set.

Every register belongs to the rx domain and takes its reset value at an rx
reset. The tx and AHB resets leave the registers unchanged. The capture RAMs
have no reset, so CAPTURE reads back whatever the last capture, or the part of
it written before an rx reset, left there.

Transfers and responses
=======================

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - IDLE or BUSY transfer, or ``ahb_hsel`` low
     - OKAY with no wait state
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
     - ERROR at once, in the first cycle of the data phase, without crossing
   * - address that names no register, write to ID, STATUS, PASS_COUNT or
       CAPTURE
     - ERROR
   * - TAP or PAIR access while PASS_BUSY, LOAD_BUSY or CLEARING
     - ERROR, nothing changes
   * - CAPTURE read while CAPTURE_BUSY or PASS_BUSY
     - ERROR
   * - any access while the rx domain is in reset, or not yet ready after it
     - ERROR
   * - an access in flight when an rx reset arrives
     - ERROR, or OKAY with the true data if the acknowledge had already
       passed the first synchronizer stage
   * - any other access
     - OKAY, after wait states for the crossing

At the rated clocks every access that crosses ends, OKAY or ERROR, after at
most 20 wait states. ERROR is the two-cycle response of AHB-Lite:
``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. Write data is taken in the data phase.
Bursts are accepted as a sequence of single transfers. ``ahb_hburst`` and
``ahb_hprot`` are not used.

Resets
======

The three resets are independent, and a reset of one domain leaves the
others running. ``rx_rst_n`` and ``tx_rst_n`` are asynchronous at the pins and
pass a two-stage synchronizer on their own clock, so their effect starts and
ends two rising edges after the pin changes. ``ahb_hresetn`` is sampled at the
rising edge of hclk. The edges below are counted from the pin's release, the
first rising edge after it being edge 1. Where the pin changes within the
synchronizer's resolution window of an edge, the effect comes one edge later.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First traffic after the release
     - First register access after the release
   * - ``rx_rst_n``
     - 6.1 ns, the longer of three hclk cycles and nine rx_clk cycles
     - ``dec_valid`` rises with the block launched at edge 2 of rx_clk
     - ERROR until the rx half of the crossing is ready again, and an access
       whose address phase is at the fifth rising edge of hclk after the
       release, or later, is served. TAP and PAIR accesses also end with ERROR while CLEARING
       is set, for 32 rx_clk cycles.
   * - ``tx_rst_n``
     - three tx_clk cycles
     - ``tx_in_valid`` sampled at edge 3 of tx_clk is the first to pass,
       and the one sampled at edge 2 leaves as not valid
     - not affected
   * - ``ahb_hresetn``
     - three hclk cycles
     - not affected
     - an address phase at the first rising edge of hclk at which
       ``ahb_hresetn`` is sampled high is accepted, and completes with OKAY
       after wait states

During an rx reset the decisions still flow, but ``dec_valid`` is 0 within
four rx_clk edges of the pin falling, and every register access ends with
ERROR. During a tx reset ``tx_out_valid`` is 0 from the third tx_clk edge
after the pin falls. An access that an AHB reset cuts is dropped, and the
interface launches no new request for three hclk edges, so the first access
after the release takes a few more wait states than usual.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - capture request while a pass or load runs
     - the capture waits until it ends
   * - pass request while a capture is busy or a load runs
     - the pass waits, and then trains on the complete capture
   * - load request while a pass runs
     - the load waits until the pass ends
   * - several requests pending at once
     - they start in the order in which they were requested, and requests
       set by one CTRL write in the order capture, pass, load
   * - capture request while a capture runs
     - the request stays pending and starts when the capture ends
   * - MU write while a pass runs
     - the pass keeps the MU_LIN and MU_PAIR that it read when it started, and
       the new values take effect from the next pass
   * - rx reset while a capture, pass or load runs or waits
     - the work and every pending request are dropped, the masters and the
       live tables return to their reset values, and the banks are cleared
   * - a host write to THR or LVL during a broadcast
     - sent to the slices on a cycle with no broadcast beat, and the slices
       end with the value that the register holds
   * - both lanes of one broadcast beat name the same live entry
     - lane 1 wins
   * - a broadcast while the slices equalize
     - each live entry holds its old or its new value and changes once, in
       any order against the others, so the decisions of the cycles during
       a broadcast may use a mix of old and new entries
   * - a host write to OFFSET or GAIN while the slices equalize
     - every position of one block uses either the old or the new value
   * - a capture window read and a capture or pass on the capture RAMs
     - cannot meet, because the read ends with ERROR while CAPTURE_BUSY or
       PASS_BUSY is set. Reads during a load or the clearing are served.
   * - a table window access (TAP, PAIR) and a pass, load or clearing on the
       masters and banks
     - cannot meet, because the access ends with ERROR while PASS_BUSY,
       LOAD_BUSY or CLEARING is set, and no pass or load starts while a host
       access is being served
   * - two pairs of one position on one bank
     - see *Master banks* below
   * - rx reset and an access in the crossing
     - see *Transfers and responses*
   * - ahb_hresetn and an access in the crossing
     - the access is dropped, but the rx half may still serve it once. The
       next access is launched only after that acknowledge has cleared.
   * - a clip and a CLIP read (added by the release 1.2 ECO)
     - the rx half takes the request at an rx_clk edge T, the third rising
       edge after ``req`` rises (the fourth where ``req`` changes within the
       synchronizer's resolution window). The read returns the flags as they
       stand after edge T, so it includes the clips of the cycles that end
       at or before T.
   * - a clip and a CLIP write of 1 (added by the release 1.2 ECO)
     - the write clears at edge T+2. A clip of the same position in the
       cycle that ends at edge T+2 leaves the flag set, and so does any later
       clip. A clip between a read's edge T and a later clear's edge T+2 is
       cleared with it when its bit is written with 1, so firmware that writes
       back the value that it read loses only clips of positions that it has
       already seen flagged.
   * - an rx reset and the clip flags (added by the release 1.2 ECO)
     - the flags are 0 from the edge at which the reset reaches the rx
       domain until its release, and collect again from the first cycle
       after it, whose samples were taken during the reset.
   * - ahb_hresetn and a CLIP write in the crossing (added by the release
       1.2 ECO)
     - the rx half may still complete the write once without a response, so
       after the AHB reset each flag holds either its old value or the
       cleared one.

Master banks
------------

The master pair entries are kept in eight banks, each with one read and one
write port. The host sees the entries at their PAIR addresses whatever bank
holds them, and reaches them only while no pass runs. A pass updates the pair
entries of one position over two cycles. At SPAN 4 the entries are placed as
follows (a is the entry address, 4*q[n-i] + q[n-j]):

.. list-table::
   :header-rows: 1

   * - Pair
     - Bank of entry a
     - Updated in the position's
   * - p = 0 to 3
     - 2p + a[3]
     - first cycle
   * - 4
     - 2 * a[3:2] (an even bank)
     - second cycle
   * - 5
     - 2 * a[3:2] + 1 (an odd bank)
     - second cycle

In the first cycle each of pairs 0 to 3 uses a bank of its own. In the second
cycle pair 4 uses an even bank and pair 5 an odd one, so they never meet. Pair
4 shares bank 2k with pair k, and pair 5 shares bank 2k+1 with pair k (k = a[3:2]
of the pair 4 or pair 5 entry), but the two update in different cycles of a
position. Every read of a bank is compared, word by word, with every write in
flight to that bank, and takes the newest value, so each position sees every
update of the positions before it, also where consecutive positions update the
same entry. The bank count is not visible at the ports or in any register.
