======
Timing
======

The equalizer is timed at SS, 0.63 V and 100 C for setup, and at SS and FF
for hold, in two modes: ``func`` and scan ``shift``. Each level has one SDC
file for each mode, and both source a third file with the ports, crossings and
derates that the modes share. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1

   * - Level
     - Functional
     - Shift
     - Shared
   * - ``veq_top``
     - ``constraints/veq_top_func.sdc``
     - ``constraints/veq_top_shift.sdc``
     - ``constraints/veq_top_interfaces.sdc``
   * - ``veq_slice``
     - ``constraints/veq_slice_func.sdc``
     - ``constraints/veq_slice_shift.sdc``
     - ``constraints/veq_slice_interfaces.sdc``
   * - ``veq_adapt``
     - ``constraints/veq_adapt_func.sdc``
     - ``constraints/veq_adapt_shift.sdc``
     - ``constraints/veq_adapt_interfaces.sdc``

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional source
     - Period
     - Shift source
     - Period
   * - ``rx_clk``
     - pin ``u_adc/clk_div``
     - 677.5
     - port ``scan_clk``
     - 5000
   * - ``tx_clk``
     - port ``tx_clk``
     - 677.5
     - port ``tx_clk``
     - 5000
   * - ``hclk``
     - port ``hclk``
     - 2000
     - port ``hclk``
     - 5000
   * - ``fec_clk``
     - port ``fec_clk``, generated from ``rx_clk``, divide by 1
     - 677.5
     - the same, from ``scan_clk``
     - 5000

The clock names are the same in both modes. Case analysis on ``scan_mode``
sets the root multiplexer (``u_rx_clock_mux``), 0 in ``func`` and 1 in
``shift``, and ``scan_en`` takes the same value. In ``func`` the idle
``scan_clk`` is held at 0. In ``shift`` the ADC's ``clk_div`` pin is held at
0, since the multiplexer deselects it and the capture flops load their scan
input; otherwise the ADC would stand as a register without a clock. The partitions create ``rx_clk`` on their own
``rx_clk`` port, at 677.5 ps in ``func`` and 5000 ps in ``shift``.

Every clock has 20 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% both ways. The capture RAM (``fakeram7_64x256``) and the
master banks (``fakeregfile_32x46``) have only a typical view, so their
cells are derated by 10% both ways.

Stage budget
============

A register-to-register stage of ``rx_clk`` leaves about 450 ps for logic at
SS. The scan flop (SDFHx1) takes up to 125 ps from clock to output and up to
44 ps of setup:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 677.5
   * - Setup uncertainty
     - −20
   * - Clock to output and setup
     - −169
   * - 5% late derate on the data path
     - −24
   * - Skew between the launching and the capturing register
     - −15
   * - Logic
     - about 450

Synthesis reads the functional SDC of its level and aims at the full period,
so its netlists have no extra margin for layout.

ADC capture
===========

The ADC's data pins are valid from 60 to 237 ps after the rising edge at
``clk_div``, the root of ``rx_clk``. The front end captures them on the
falling edge, which reaches the capture flops 338.75 ps plus the capture
branch's latency L after the launching edge. The data of one edge is
therefore seen from 237 ps until the next edge's data starts to change at
677.5 + 60 = 737.5 ps, and the falling edge must lie inside that eye.

For setup, the late derate stretches the 237 ps to 248.9 ps, and the capture
edge loses the early derate on L, the 20 ps of uncertainty and the duty-cycle
allowance of 34 ps (see below)::

    248.9 + setup  <=  338.75 + 0.95 L - 54

With the capture flop's setup of about 30 ps this holds for any L from 0 up.
The synthesized top meets it with 6.7 ps to spare at L = 0.

For hold, the next edge's data, at 0.95 x 60 = 57 ps after its launch, must
come after the capture edge one half period earlier, stretched by the late
derate and by 8 ps of hold uncertainty and the 34 ps allowance::

    57  >=  -338.75 + 1.05 L + 42 + hold

With no hold time this gives L up to about 335 ps. The capture flop's own hold
time (13 ps at SS) takes that to about 325 ps. The capture branch, root
multiplexer included, is aimed at the eye's centre, about 150 ps, which
leaves more than 150 ps of margin on either side.

Duty-cycle allowance
====================

The half-cycle paths of ``rx_clk`` (rising to falling and falling to rising
edge, into and out of the falling-edge capture) get 5% of the period as
extra uncertainty, because the ADC's divided clock has no specified duty
cycle. In ``func`` that is 34 ps, so these paths carry 54 ps for setup and
42 ps for hold. In ``shift`` it is 250 ps, so they carry 270 ps and 258 ps.

Top-level ports
===============

The top's budgets are the specification's limits. Each input has a
``BUFx2_ASAP7_75t_R`` driver and each output a 4 fF load. Budgets count from
the mean arrival of the clock at the port registers, except those of the
decisions, which count from ``fec_clk`` at its pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (min, max)
     - Output (min, max)
   * - ``dec_data``, ``dec_valid``
     - ``fec_clk`` at the pin
     -
     - 0, 270
   * - ``tx_in_data``, ``tx_in_valid``
     - ``tx_clk``
     - 0, 300
     -
   * - ``tx_out_data``, ``tx_out_valid``
     - ``tx_clk``
     -
     - 0, 300
   * - ``ahb_*`` inputs, ``ahb_hresetn`` included
     - ``hclk``
     - 0, 1000
     -
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - ``hclk``
     -
     - 0, 1000
   * - ``scan_in``, ``scan_out``, func
     - the chain's clock
     - 0, 100
     - 0, 100
   * - ``scan_in``, ``scan_out``, shift
     - the chain's clock
     - 0, 2000
     - 0, 2000

In ``shift`` the functional ports keep the same numbers against the 5000 ps
clocks, and the decisions count from the mean arrival of ``rx_clk``, since the
forwarded clock carries no data then.

The scan chains shift on these clocks:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Level
   * - 0 to 15
     - ``rx_clk``
     - slices, four each
   * - 16 to 19
     - ``rx_clk``
     - adaptation
   * - 20, 21
     - ``rx_clk``
     - top, through the falling-edge capture flops
   * - 22
     - ``tx_clk``
     - top
   * - 23
     - ``hclk``
     - top

In ``func`` the scan ports carry nothing. They keep 100 ps outside, so a
stitched chain end stays timed without an exception. Every scan input meets
a buffer at its port before its chain. Chains 20 and 21 start at the
rising-edge flop of the main tree nearest their port, then pass a
falling-edge lockup flop on the main tree (``scan_lockup_20`` and
``scan_lockup_21``) before the falling-edge ADC capture flops, so their
``scan_in`` delays count from the rising edge like every other scan input.
The lockup is needed because the capture flops are clocked early on purpose,
and a half-cycle hop from a rising-edge flop would miss setup by some 130 ps
in ``func``. The lockup flops drive only scan inputs, so they take no part
in the function.

Partition ports
===============

Every data port of ``veq_slice`` and ``veq_adapt`` is registered next to its
pin, so the inside of a partition needs only a buffer, a short wire and the
register. The rest of the period belongs to the outside: the register at the
other end (in the top or in another partition) and the top's wire between
them. A partition budget is therefore the period less what the inside needs.

Take the longest hop of the top, about 220 µm (a ring hop across the centre
column, the west slices' decisions to the first gather stage, or the samples
to the north row), from a register in one level to a register in another:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 677.5
   * - Setup uncertainty
     - −20
   * - Derate on the clock paths that the two levels do not share
     - −40
   * - Sender inside: clock to output 125, port buffer 30, wire 10, derated
       to 173, with margin
     - −197.5
   * - Receiver inside: port buffer 30, enable or reset gate 40, wire 10,
       setup 44, derated to 130, with margin
     - −157.5
   * - Left for the top's wire and its repeaters
     - 262.5

The output delay of a partition is the period less the uncertainty and the
sender's inside, 677.5 − 20 − 197.5 = 460 ps. The input delay is the period
less the uncertainty and the receiver's inside, 677.5 − 20 − 157.5 = 500 ps.
A top register on the other end fits these too: its clock to output (131 ps
derated) and 262.5 ps of wire take 393.5 ps of the 500, and 262.5 ps of wire
and its setup take 309 ps of the 460. The minimum input delay of a data input
is 25 ps, because every data input is launched by a register in the top or in
another partition whose clock-to-output at FF is at least 26 ps (DFFHQNx1 in
LVT at its least load and slew). With a minimum of 0, the 5% derate on both
the launching and the capturing clock path of a 255 ps tree left no hold
window at the port registers, and hold missed by up to 21 ps at the slice's
inputs. Flat timing across the levels checks the real launch. Other minimum
delays are 0, drivers are
``BUFx2_ASAP7_75t_R`` and loads 4 fF, as at the top. Budgets count from the
mean arrival of ``rx_clk`` at the port registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Inputs, 0 to 500 ps
     - Outputs, 0 to 460 ps
   * - ``veq_slice``
     - ``rst_n``, ``smp_valid``, ``smp_data``, ``smp_prev``, ``ring_in_sum``,
       ``ring_in_carry``, ``cap_start``, ``cap_rd_en``, ``cap_rd_word``,
       ``cap_rd_pos``, ``upd_valid``, ``upd_index``, ``upd_data``
     - ``ring_out_sum``, ``ring_out_carry``, ``dec_valid``, ``dec_data``,
       ``cap_busy``, ``cap_rd_valid``, ``cap_rd_data``
   * - ``veq_adapt``
     - ``rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``cap_busy``, ``cap_rd_valid``, ``cap_rd_data``
     - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``, ``cap_start``, ``cap_rd_en``,
       ``cap_rd_slice``, ``cap_rd_word``, ``cap_rd_pos``, ``upd_valid``,
       ``upd_index``, ``upd_data``

The partitions' ``scan_in`` and ``scan_out`` cross the top unregistered
between the top's pin and the partition's. They get the top's scan budget and
200 ps more for that wire (about 300 µm): 300 ps in ``func`` and 2200 ps in
``shift``. ``scan_en`` is held by case analysis in both modes, as at the top.

Clock balance across the levels
==============================

These budgets hold only if both ends of a partition port are clocked
together. The top's tree takes each partition's clock pin as a sink with the
insertion that the partition's timing view gives (the largest of its
registers and memories), and the tree builder is held to 25 ps of skew.
After the tree, a step of the flow delays each partition's clock pin by
buffers until the pin's arrival plus that insertion meets the mean of the
top's own rising-edge registers. A memory clock pin inside a partition has a
buffer of its own, because on a register leaf it made that leaf and the
view's insertion some 45 ps late.

The flat timing tables the clock arrival at the registers on both sides of
every partition port and holds the skew between them to 33.875 ps (5% of the
period), the bound that the sign-off command sets for the registers at a
level's own ports. Its port budgets count from the mean arrival at the top's
own registers, as in the top's sign-off, where the partitions are views.

Crossings
=========

``rx_clk``, ``tx_clk`` and ``hclk`` are mutually asynchronous. Nothing crosses
between ``tx_clk`` and the other two. The register crossing between ``hclk``
and ``rx_clk`` passes ``req``, ``ack`` and ``not_ready`` through two-stage
synchronizers (``veq_sync``). The address, write data and direction are held
by the ``hclk`` half while ``req`` is high, and the read data and error flag
by the ``rx_clk`` half from before ``ack`` rises until ``req`` falls, so each
held word is read only after the synchronized flag that qualifies it.

Every path between the two clocks is bounded to one ``rx_clk`` period,
677.5 ps, without clock latency. A held word then settles before its flag can
pass the two synchronizer stages. Hold between the two clocks is not checked.

The two ``hclk`` synchronizers (``ack``, ``not_ready``) are cleared by
``ahb_hresetn``, the only signal that may gate them besides their data.

``rx_rst_n`` and ``tx_rst_n`` are asynchronous at their pins. Each reaches
only the first stage of its own domain's two-stage reset synchronizer. The
path to that stage is bounded to 677.5 ps, and its hold is not checked.
``ahb_hresetn`` is synchronous to ``hclk`` and has the AHB budget.

Exceptions
==========

Each exception has its reason in a comment above it in the SDC file.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``create_clock`` on ``u_adc/clk_div``
     - func
     - the ADC's divided-clock pin is the root of ``rx_clk``
   * - case analysis on ``scan_mode``, ``scan_en``, ``scan_clk`` (func),
       ``u_adc/clk_div`` (shift)
     - both
     - the mode's settings of the root multiplexer, the scan flops and the
       clock gates, and the idle clock of each mode
   * - extra uncertainty, ``rx_clk`` rising to falling and falling to rising
     - both
     - duty-cycle allowance
   * - ``set_max_delay 677.5 -ignore_clock_latency``, ``hclk`` and ``rx_clk``
       both ways
     - both
     - register crossing
   * - ``set_max_delay 677.5 -ignore_clock_latency`` from ``rx_rst_n``,
       ``tx_rst_n``
     - both
     - asynchronous reset pins
   * - ``set_false_path -hold`` on the same paths
     - both
     - no hold relation between asynchronous clocks, nor at an asynchronous pin
   * - 10% derate on ``fakeram7_64x256`` and ``fakeregfile_32x46``
     - both
     - only a typical view
