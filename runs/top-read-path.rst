========================================
Register read and trim stages at the top
========================================

The top was synthesized and placed at the SS corner with ideal clocks, as in
place-4, after two RTL changes: a register stage in the read path of the top
registers and unsigned rows in the stage-2 trim multiply. The flow and the
constraints were unchanged from place-4.

Cause
=====

The rx half of the register crossing answered a read of a top register in
the cycle after it took the word. The path ran from the word through the
decode of 145 addresses and an AND-OR over the 144 trim registers and the ID
into ``response_data``, about 560 ps of logic::

    Startpoint: u_register_rx.word[9]$_DFFE_PP_
    Endpoint: u_register_rx.response_data[5]$_DFFE_PP_
                             -71.8   slack (VIOLATED)

The same path also fed the local hit into the state, ``dropped``, ``ack``
and ``cfg_req``. Placement repair closed it once (+36.7 ps, with many
upsized and remapped gates) and left it at -99.2 ps in another run of the
same RTL, so placement cannot be relied on for it.

The trim misses were in stage 2, from a gain register to a partial product::

    Startpoint: u_top_registers.gen_trim[40].gain_k[1]$_SDFF_PP0_
    Endpoint: u_front_end.gen_trim[40].product_low[10]$_DFF_P_
                              -9.6   slack (VIOLATED)

Stage 3 kept at least 30 ps in every run. Stage 2 multiplies the signed 8-bit d by each 4-bit half of GAIN. Synthesis
built most of these products in radix 4 with the sign of d extended through
every row, which left stage 2 near a whole cycle (-18.6 ps in the synthesis
estimate).

Fix
===

The top registers answer in two levels with a register between them. The
first level picks the entry given by ``word[3:0]`` in each bank of 16 words
(five banks of offsets and five of gains, the last of each 8 words long) and
registers the bank decode. The second level selects one bank or the ID. Both
bases are multiples of 16, so the banks follow the address bits. The rx half
spends the extra cycle in a new state, SELECT, ahead of DECODE. It still
raises ``ack`` at the edge that stores the response, so the crossing works as
before, and a local access now takes two rx_clk cycles instead of one. A
request that falls during SELECT is marked dropped, as in the other states.

Stage 2 now forms one unsigned row for each gain bit, with the sign bit of d
inverted. This adds 128 to every row, so each partial product is held 1920
above its value, and stage 3 takes the bias of 17 x 1920 off with its
rounding constant, which becomes 0x8100 in place of 0x0080 (modulo 2^16). The
latency from the ADC launch to ``dec_data`` stays at 15 edges. The new
arithmetic matched the specification's formula for all 2^21 combinations of
r, OFFSET and GAIN.

The unit testbench passes with Verilator and with the four-state simulator.
It now also checks that a local access is answered two rx_clk edges after its
word is taken, that the response holds while ``ack`` is high, and the trim at
the corners of OFFSET and GAIN. The first two checks were seen to fail on the
old crossing and on a response that changes while ``ack`` is high.

Results
=======

The partitions' views were rewritten after place-4, so the runs fall in two
sets. The first used the views of place-4, and the second used the later
views, with which the decision outputs miss at the east edge whatever the
RTL. Slacks are in ps at placement.

.. list-table::
   :header-rows: 1

   * - Views
     - RTL
     - WNS
     - TNS
     - Register read
     - Trim stage 2
     - Trim stage 3
   * - place-4
     - before (place-4)
     - -71.8
     - -1736.4
     - -71.8
     - -9.6
     - 45.9
   * - place-4
     - before, synthesized again
     - -99.2
     - -1990.9
     - -99.2
     - -6.4
     - 39.9
   * - place-4
     - read stage only
     - 19.1
     - 0.0
     - above 20
     - 19.6
     - 34.1
   * - place-4
     - read stage and rows
     - 14.3
     - 0.0
     - above 20
     - 14.3
     - 36.1
   * - later
     - before
     - -69.6
     - -872.3
     - 36.7
     - 19.8
     - 30.6
   * - later
     - read stage and rows (place-5)
     - -45.8
     - -547.2
     - 95.2
     - 28.3
     - 52.4

In place-5 the first read level has 95.2 ps of slack and the second 97.5 ps.
With both changes the synthesized top has 24735 cells instead of 26785, and
the placed cells take 4108 um2 instead of 4317 um2. The rows account for 1400
cells and 160 um2 of this, as the runs with the views of place-4 show, and
they raise the synthesis estimate of stage 2 by 4 ps to 7 ps (to -14.3 ps
with the later views). The placed slack of stage 2 moves by about 10 ps from
run to run either way. Global routing of place-5 overflowed by 108 tracks,
against 136 for the old RTL with the same views.

What remains
============

With the later views the top misses only at its ports: ``dec_data`` by
45.8 ps and ``tx_out_data`` by 15.7 ps. In each of these paths the output
inverter is placed far from the flop and from its port buffer::

    Startpoint: u_gather.dec_data[12]$_DFF_P_
    Endpoint: dec_data[12] (output port clocked by fec_clk)
         1   16.8  262.0  118.4  187.7 ^ _29501_/Y (INVx1_ASAP7_75t_R)
         1   28.9  233.4  174.3  362.0 ^ output296/Y (BUFx2_ASAP7_75t_R)
                              -45.8   slack (VIOLATED)

This is a matter for the floorplan regions, not the RTL. Placed with scan
stitching at placement, the same RTL misses by 110.7 ps at ``dec_data``, by
80.4 ps at ``tx_out_data``, by 68.9 ps from ``scan_in`` to the capture flops
and by 6.9 ps from the ADC to the capture flops, while the register read and
the trim stages keep 60 ps and 30 ps.

The netlist of place-5 was proved equal to its RTL. Hold, the clock tree,
routing and flat timing with the partitions' netlists were not run.
