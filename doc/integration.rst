=================
Integration notes
=================

The equalizer reaches the DSP's top level as one hard block, ``veq_top``,
498.776 x 293.760 um, with the ADC macro ``rx_adc`` as a black box on its
south edge. Inside it are four placements of the slice partition
(``veq_slice``), the adaptation partition (``veq_adapt``) and the top's own
logic. Signals use M1 to M7 and a power grid on M8 and M9 covers the whole
block. This page tells you how to place, clock, reset, test and supply the
block from the hand-off package alone.

The package
===========

``make handoff`` collects the package in ``build/handoff/`` from the finished
layouts in ``build/``, writing the top's abstract and timing views first if
they are missing or older than its layout, and then checks it. Give the name
of the run that built the layouts as ``HANDOFF_RUN=NAME``, so that the tables
name it. The package contains a copy of this page (``README.rst``) and of the
Interface page (``interface.rst``), one folder for each level and one for the
ADC:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - layout. The top's GDS holds the partitions. The ADC and the memories
       inside the partitions (``fakeram7_64x256``, ``fakeregfile_32x46``)
       are empty cells, to be filled with the layouts of those macros.
   * - ``LEVEL.lef``
     - abstract, with obstructions on every layer from M1 to M9
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL.def``
     - final netlist with the scan chains stitched, its parasitics and the
       final layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of mode ``func`` or ``shift`` at corner ``slow`` or
       ``fast``, which read no other file
   * - ``LEVEL_budgets.csv``
     - every port with its clock, clock edge, budget and the slack it met
   * - ``LEVEL_pins.csv``
     - every signal pin with its edge, layer and position
   * - ``LEVEL_scan_chains.tsv``
     - the level's scan chains, flop by flop
   * - ``veq_top_bumps.csv``, ``veq_top_power_sources.csv``,
       ``veq_top_power.csv``
     - supply bumps, the feed points of the drop analysis, and the power
       and drop share of each part
   * - ``rx_adc/``
     - the ADC's abstract, Liberty views at SS, TT and FF, simulation model,
       RTL stub and pin order, as the project wrote them

Every table is comma-separated. Its first line says how it was generated and
which run its figures come from, and the second line names the columns.
Lengths are in um and times in ps.

``make check-handoff`` checks the package again. Every file must be there and
readable, and the pin table, the abstract, the netlist and the three timing
views of each level, and of the ADC, must name the same pins with the same
directions. The GDS must hold its level with nothing empty but the ADC and the
memories, and no SDC file may source another file. ``make
check-handoff-selftest`` runs the check on a small planted package, which must
pass, and on copies of it with a missing pin, a renamed pin, a cut table line
and an empty file, each of which must fail with exactly its fault.

Placing the block
=================

The views describe the block in orientation R0. Place its origin on your
routing grid, so that its pins land on your tracks. The pins lie on three
edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - north
     - M5
     - scan chain ends, the AHB-Lite port with ``hclk`` and
       ``ahb_hresetn``, ``rx_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
   * - east
     - M4, M6
     - decisions and ``fec_clk`` in the south half, the transmit input,
       ``tx_clk`` and ``tx_rst_n`` in the north half
   * - west
     - M4, M6
     - the transmit output, in the north half

The south edge has no pins. The ADC (140 x 90 um) sits flush with it, with
its origin at x = 179.424 um, and its pins face north into the block. The ADC
needs 10 um of placement keep-out on its west, south and east sides and 3 um
on its pin side. The block holds the west, east and north keep-outs inside
its outline. The south one lies outside it, so you must keep a strip 10 um
deep south of the block edge free of placement from x = 169.424 um to
x = 329.424 um.

No signal of the chip may cross the block, because the abstract obstructs
every layer up to M9.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ps)
     - Captures
   * - ``rx_clk``
     - the ADC's ``clk_div`` pin inside the block
     - 677.5
     - the ADC samples (falling edge), the equalizer and the partitions
       (rising edge)
   * - ``fec_clk``
     - output port, ``rx_clk`` forwarded
     - 677.5
     - nothing inside. The FEC decoder captures ``dec_data`` and
       ``dec_valid`` with it
   * - ``tx_clk``
     - input port, east
     - 677.5
     - the transmit bus, in and out
   * - ``hclk``
     - input port, north
     - 2000
     - the AHB-Lite port
   * - ``scan_clk``
     - input port, north
     - 5000
     - everything on ``rx_clk``, in shift mode only

The three functional clocks are mutually asynchronous. ``rx_clk`` is no port
of the block, so you do not drive it.

The block launches ``dec_data`` and ``dec_valid`` on the rising edge of
``rx_clk`` and forwards that edge as ``fec_clk``. Capture them in the decoder
on the next rising edge of ``fec_clk``. At the block's pins the data settles
at most 387.5 ps after the ``fec_clk`` edge that launched it (the 677.5 ps
period less the 270 ps budget and 20 ps of uncertainty), and it does not
change until 8 ps after that edge. The 270 ps are yours for the wire to the
decoder, its clock skew and its setup time.

The transmit bus is sampled and launched on the rising edge of ``tx_clk``.
Each input may arrive up to 300 ps after the edge, and each output leaves you
300 ps before the next edge. AHB-Lite has 1.0 ns each way. These budgets
count from the mean arrival of the clock at the block's port registers, not
from the clock pin (about 400 ps later for ``tx_clk`` at SS), and the timing
views and the SDC files include that arrival.

Using the constraints
---------------------

The project's own constraints count port budgets from the mean clock arrival
of the built clock tree. The package's SDC files give the same budgets as
plain delays from the ideal clock edge, with that arrival added, so each
file holds only at its corner. Its header states the arrival of each clock.
Each file was read back on the final layout, and every port's worst setup
and hold slack came out within 0.5 ps of the project's constraints.

``write_sdc`` drops the comments, so the reasons for the exceptions are
given here:

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - case analysis on ``scan_mode``, ``scan_en``, ``scan_clk`` (func) and
       on ``u_adc/clk_div`` (shift)
     - each mode's setting of the root clock multiplexer, the scan flops and
       the clock gates, and the idle clock of the mode
   * - 54 ps of setup and 42 ps of hold uncertainty between the rising and
       falling edges of ``rx_clk`` in func (270 and 258 ps in shift)
     - 5% duty-cycle allowance, because the ADC's divided clock has no
       specified duty cycle
   * - ``set_max_delay 677.5 -ignore_clock_latency`` between ``hclk`` and
       ``rx_clk``, with no hold check
     - the register crossing, whose held words must settle before the
       synchronized flag that qualifies them
   * - ``set_max_delay 677.5`` from ``rx_rst_n`` and ``tx_rst_n``, with no
       hold check
     - asynchronous reset pins, each taken by a two-stage synchronizer

Budgets and pin order
---------------------

``veq_top_budgets.csv`` has a row for each port in each mode. ``min_ps`` and
``max_ps`` are the budgets as the specification gives them. The slack columns
come from the sign-off timing reports when ``build/signoff/`` held them at
packaging time, and otherwise from the final layout timed by the packaging
step (column ``slack_from``). A port without a budget carries a note that
says why: a clock, a pin held by case analysis, or an asynchronous reset
bounded by ``set_max_delay``. An input that reaches no register has a budget
and no slack. The
partitions' tables give the budgets that the top was closed against (inputs
0 to 500 ps, with 25 ps least, outputs 0 to 460 ps).

In ``LEVEL_pins.csv`` the position runs west to east on the north and south
edges and south to north on the east and west edges. ``rx_adc_pins.csv``
gives the ADC's pin order in its own frame.

Scan
====

Every flop is on one of 24 chains. A chain stays within one clock domain and
one level, and both of its ends are top-level ports (``scan_in[k]``,
``scan_out[k]``). SDFH has only an inverted output, so the data inverts at
every stage of a chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Level
     - Flops a chain
   * - 0 to 15
     - ``scan_clk``
     - slice s holds chains 4s to 4s+3
     - 2,805
   * - 16 to 19
     - ``scan_clk``
     - adaptation
     - 633 (634 in chain 19)
   * - 20, 21
     - ``scan_clk``
     - top, through the falling-edge ADC capture flops
     - 2,966 and 2,934
   * - 22
     - ``tx_clk``
     - top
     - 437
   * - 23
     - ``hclk``
     - top
     - 104

The counts are those of release 1.5's layouts (``rel-8``), which the
recovery leaves as release 1.4 laid them out. Each level's
``LEVEL_scan_chains.tsv`` lists its chains flop by flop, from the scan input
on (chain, position, instance, clock edge), and its netlist holds them as
stitched.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - ``rx_clk`` from the ADC, ``tx_clk``, ``hclk``. Hold ``scan_clk`` at 0.
   * - shift
     - 1
     - 1
     - ``scan_clk``, ``tx_clk`` and ``hclk`` at 200 MHz. The ADC's clock is
       deselected at the root multiplexer.

In func the scan ports keep 100 ps outside the block, and in shift 2000 ps.
Every chain takes its ``scan_in`` on the rising edge of the shift clock.
Chains 20 and 21 begin with a rising-edge flop and a falling-edge lockup flop
ahead of the falling-edge capture flops above the ADC.

Resets
======

All three resets are active low. ``rx_rst_n`` and ``tx_rst_n`` may be
asserted and released at any time, because each passes a two-stage
synchronizer on its own clock. ``ahb_hresetn`` is synchronous to ``hclk``.
No order between the three is required, and a reset of one domain leaves the
others running. Keep each reset low for at least its minimum length, with its
clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
     - First transfer after release
   * - ``rx_rst_n``
     - 6.1 ns, the longer of three ``hclk`` cycles and nine ``rx_clk`` cycles
     - ``rx_clk`` (the ADC's ``clk_div``) and ``hclk``
     - ``dec_valid`` rises with the first block that enters the front end
   * - ``tx_rst_n``
     - three ``tx_clk`` cycles
     - ``tx_clk``
     - ``tx_in_valid`` at the third rising edge of ``tx_clk`` after the
       release (the fourth if the synchronizer resolves late)
   * - ``ahb_hresetn``
     - three ``hclk`` cycles
     - ``hclk``
     - an address phase at the first rising edge of ``hclk`` at which
       ``ahb_hresetn`` is high

During an rx reset, every register access ends with ERROR and ``dec_valid``
is 0. During a tx reset ``tx_out_valid`` is 0. The data outputs have no
reset and carry whatever flows while their valid is 0.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V. Its grid runs on M8
and M9 over the whole outline (1.6 um straps, 5.6 um pitch a rail, 28.6% of
each layer a rail) and expects its supply at bumps on M9. The bumps lie on a
30 um lattice centred on the block, 16 columns by 10 rows, with VDD and VSS
alternating along every row and column and the first row 11.88 um from the
south edge. Each has a 16 um pad. ``veq_top_bumps.csv`` lists them, and
``veq_top_power_sources.csv`` lists the points under the pads at which the
drop analysis fed the grid. The ADC's VDD and VSS strips on M7 join the M8
straps above it inside the block.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Current at 0.7 V (mA)
     - Run
   * - each of four slices
     - 75.5 (10.1 of it the capture RAM, an estimate)
     - 107.9
     - ``rel-8``
   * - adaptation
     - 79.6 (72.6 of it the bank register files, an estimate)
     - 113.7
     - ``rel-8``
   * - top's own cells
     - 38.6
     - 55.1
     - ``rel-8``
   * - ADC
     - 105
     - 150
     - the ADC's own figures
   * - block
     - 525.3 (527.4 before the recovery)
     - 750.4
     - ``rel-8``, the top's power analysis, which adds the parts

The static drop limit of 2% a rail is shared out as 1.5% (10.5 mV) for the
top's grid and 0.5% (3.5 mV) inside each partition. Your chip's grid must
hold the supply at the bumps, because its own drop adds to these.
``veq_top_power.csv`` takes these figures from the sign-off reports that
``build/signoff/`` holds at packaging time, and marks a level without one as
not measured. Its columns ``leakage_tt_mw``, ``leakage_ss_mw`` and
``leakage_ff_mw`` give each level's leakage on the sign-off's workload and
parasitics: at TT from the level's own sign-off run, at SS and FF from power
runs of the packed layout (``build/power/RUN_CORNER/``, written by ``make
vt-power-RUN-CORNER``). ``make handoff`` stops if one of them is missing or
read another layout. The memories' leakage has one typical view, so it is
the same at every corner. The
ADC's own figures give no leakage, so its row reads n/a.

Metal fill
==========

The block draws filler and decap cells in its rows and no metal fill on any
layer. You must add the metal fill that the chip's density rules need, over
the whole block from M1 to M9, after you merge the layouts of the ADC and the
memories.

Sign-off status
===============

Release 1.5 was made by ``make signoff`` on a clean checkout of the design
at commit dd7c0ed (run ``rel-8``), with the specification's lock beside it,
and the package is made from that run:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Result
   * - ``veq_slice`` recovered (``veq_slice_vt``)
     - ``rel-8``
     - SIGNOFF OPEN: 28 checks pass, and the leakage goal of the recovery
       is missed and listed (0.1458 mW at TT against 0.14435). Setup
       +7.0 ps, hold +5.3 ps. The layout is release 1.3's.
   * - ``veq_adapt`` recovered (``veq_adapt_vt``)
     - ``rel-8``
     - SIGNOFF OPEN: 28 checks pass, and the leakage goal is missed and
       listed (1.0349 mW against 1.03394). Setup +17.3 ps, hold +11.1 ps.
   * - ``veq_top`` with the clip-flag ECO, recovered (``veq_top_vt``)
     - ``rel-8``
     - SIGNOFF OPEN: 28 checks pass; the leakage goal is missed and listed
       (0.0124 mW against 0.00888), and the levels check is open with the
       partitions' runs. Setup +23.4 ps, hold +5.0 ps, the port registers
       within 28.0 ps of the mean clock arrival at SS against 33.875 ps,
       clock slew 49.4 ps at TT against 60 ps, static drop 1.13%.
   * - flat timing
     - ``rel-8``
     - setup +3.5 ps and hold +31.7 ps at SS, hold +8.4 ps at FF in both
       modes. The clock skew across the partition ports is 30.2 ps at SS
       and 23.0 ps at FF against 33.875 ps. The ADC window's margins are
       108.7 ps (late) and 151.6 ps (early) at SS.

Every limit of the specification is met at every level, and every goal of
the recovery but leakage. The leakage misses are the open items of
``signoff/pending`` and, at SS, of ``checks.pending``. The levels are not
signed off until those goals are met or changed.

Release 1.4 (commit 530dfb3, run ``rel-7``) is packed at commit ded4953;
release 1.3 (commit ef4e07d, run ``rel-6``), release 1.2 (commit 025de21,
run ``rel-5``, ``SIGNOFF PASS`` at every level) and release 1.1 (commit
8055bf9, run ``rel-4``) at commit 9892978.

Scheduler order and ADC abstract (release 1.4)
==============================================

Release 1.4 changes the adaptation's scheduler: pending requests start in
the order in which they were requested, and requests set by one CTRL write
in the order capture, pass, load (the specification, *Scheduling*). Firmware
that asks for a pass and then a capture now gets the pass trained on the
capture that was the last when it asked, and a stream of capture requests
no longer holds a pending pass or load back. The adaptation gains three
order flops, and its layout is new, so its abstract keeps its pins and
outline and its timing views, netlist and GDS change. The top is laid out
again with the new adaptation views and the mended ADC abstract, and the
clip-flag ECO of release 1.2 is applied to it as before; the top's abstract
keeps its pins and outline.

The ADC abstract ``rx_adc.lef`` now obstructs M1 to M7 over the whole
outline but for the pin shapes on M5, which each net reaches from the north
along its own track. Use this abstract when you route over or next to the
ADC: the earlier one left a band 0.64 um deep along the north edge open on
M5 and M6. The block's own routing has no signal shape below M8 inside the
ADC's outline.

The threshold-voltage recovery (release 1.3)
============================================

Release 1.3 swaps cells of every level from LVT to the RVT cell of the same
footprint where the setup slack at SS allows, on the routed layouts that it
starts from, and releases 1.4 and 1.5 do the same on release 1.4's new
layouts; in release 1.5 each swapped path keeps the level's setup goal at
SS, its start's worst slack less 2 ps, plus 1 ps. No cell moves
and no wire changes, so the abstracts are those of the starts, byte for
byte, and the function is the same. The netlists name the RVT masters, the
GDS carries their threshold layers, and the timing views of the partitions
and the top differ from the starts' by about a tenth of a picosecond. The clock network, the clock gates, the
synchronizers, every port register with the logic between it and its port,
and the ADC's capture registers were not swapped; at the top neither were
the registers at the partitions' pins (the ring and the gather among them)
nor the logic into and out of any of these registers.
``make handoff`` packs release 1.5; the package of release 1.4 is made at
commit ded4953, those of release 1.3 and earlier at commit 9892978.

The clip flags (release 1.2)
============================

Release 1.2 adds the registers CLIP[0] to CLIP[2] at 0x0040 to 0x0048 and
raises the ID's revision to 2, by an ECO of the routed top. The Interface
page gives the registers, and the cycles at which your firmware reads and
clears the flags, under *Registers* and *Where requests meet*. Read a CLIP
word and write back the value that you read: that clears the flags that you
saw set and keeps any that a later clip set.

The ECO keeps every pin, its order and shape, the outline, the placement of
every cell of release 1.1 and the clock tree, as the sign-off's frozen check
shows, so the top's abstract is unchanged (the abstract LEF written from
``rel-5``'s ECO'd top equals that of the base top, byte for byte) and no
placement or routing around the block needs to change. The top's timing
views, netlist, parasitics, scan chain table and GDS do change: chains 20
and 21 take the new flops, each after the rising-edge flop nearest it, and
grow from 2,896 to 2,966 and from 2,897 to 2,934 entries of
``veq_top_scan_chains.tsv``; a test program must take their new lengths.
At commit 9892978, ``make handoff HANDOFF_RELEASE=1.2`` packs release 1.2's
ECO'd top, with its own timing views written from its routed database one
corner a session, and adding ``HANDOFF_TOP=base`` packs release 1.1's top.
The package's ``release.tsv`` names the release, the run, the commit and
which top it carries.
