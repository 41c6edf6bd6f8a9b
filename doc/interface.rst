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
equals ``tx_in_*`` sampled at edge t. ``dec_valid`` rises after an rx reset
with the first block that enters the front end after the release, and stays
high until the next rx reset.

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
     - 0x5645_0401 at SPAN = 4
     - 31:16 0x5645, 15:8 SPAN, 7:0 revision 1
   * - 0x0004
     - CTRL
     - WO, reads 0
     - 0
     - 0 CAP_START, 1 PASS_START, 2 LOAD; a 1 sets the request pending
   * - 0x0008
     - STATUS
     - RO
     - 0x8 during clearing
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

Transfers and responses
=======================

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - IDLE or BUSY transfer, or ``ahb_hsel`` low
     - OKAY with no wait state
   * - ``ahb_hsize`` other than word, or ``ahb_haddr[1:0]`` not zero
     - ERROR, without crossing
   * - address that names no register, write to ID, STATUS or CAPTURE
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

ERROR is the two-cycle response of AHB-Lite: ``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high. Write data is taken in the data phase.
Bursts are accepted as a sequence of single transfers. ``ahb_hburst`` and
``ahb_hprot`` are not used.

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
     - they start in the order capture, pass, load
   * - a host write to THR or LVL during a broadcast
     - sent to the slices on a free cycle; the order against the broadcast's
       beats is free, since they write other entries
   * - a broadcast while the slices equalize
     - each live entry is old or new; decisions in the cycles of a broadcast
       may use a mix
   * - a capture window read and a pass on the capture RAMs
     - cannot meet: the read ends with ERROR while a pass or capture runs
   * - AHB table access and the adaptation on the banks
     - cannot meet: the access ends with ERROR while the banks are in use
   * - rx reset and an access in the crossing
     - see the table above
   * - ahb_hresetn and an access in the crossing
     - the access is dropped; the rx half may still serve it once, and the
       next access is launched only after that acknowledge has cleared
