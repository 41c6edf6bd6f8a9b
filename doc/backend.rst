========
Back end
========

Each level is taken from its placement to a GDS in four more stages: scan
stitching (inside placement), the clock tree with its timing repair, routing,
and the finish with the GDS. An ECO stage follows on the routed database. The
partitions are run first, because the top reads their views and merges their
GDS.

.. image:: images/veq_top_route.png
   :alt: The routed top, with the four slices, the adaptation and the ADC

Running the flow
================

You run a whole level with ``make flow-LEVEL``, or one stage at a time. Every
stage starts from the database that the stage before it saved, so you can
repeat a stage without repeating the ones before it.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes (in ``build/LEVEL/flow/results/asap7/LEVEL/base/``)
   * - ``floorplan-LEVEL``
     - the synthesized netlist
     - ``2_floorplan.odb``, ``2_floorplan.def``
   * - ``place-LEVEL``
     - ``2_floorplan.odb``
     - ``3_place.odb``, ``3_place.def``, ``scan_chains.tsv``
   * - ``cts-LEVEL``
     - ``3_place.odb``
     - ``4_cts.odb``, ``4_cts.def``
   * - ``route-LEVEL``
     - ``4_cts.odb``
     - ``5_route.odb`` (filled)
   * - ``finish-LEVEL``
     - ``5_route.odb``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``,
       ``6_final.gds``
   * - ``eco-LEVEL``
     - ``6_final.odb``
     - the same files, where the ECO kept a change
   * - ``views-LEVEL``
     - ``6_final.odb``, ``6_final.spef``
     - ``build/LEVEL/views/``: LEF, one Liberty file per corner, GDS

The sign-off command reads ``6_final.def``, ``6_final.v`` and
``6_final.gds``. A partition's views must be written again whenever its final
database changes, and the top must then be floorplanned again:

.. code-block:: sh

   make flow-veq_slice
   make flow-veq_adapt
   make flow-veq_top

The partitions can run side by side. Each run uses four threads
(``LAYOUT_THREADS``). ``make image-LEVEL IMAGE_STAGE=6_final`` draws the
routed level.

Scan
====

Every flop is on a scan chain. The platform keeps the scan flops away from
synthesis, so the floorplan stage (``flow/hooks/scan_swap.tcl``) replaces
each flop by its scan twin of the same drive and threshold voltage:
``DFFHQNx*`` by ``SDFHx*`` and ``DFFLQNx*`` by ``SDFLx*``. Both kinds have
only QN, so every register keeps its polarity. The ADC's falling-edge
capture flops are ``DFFHQN`` cells behind one clock inverter in the netlist,
and become ``SDFH`` cells behind the same inverter.

After global placement, ``flow/hooks/scan_stitch.tcl`` stitches the chains
by location. Each chain stays in one clock domain of one level and runs
between the existing ports ``scan_in[k]`` and ``scan_out[k]``. The buffers
that tied ``scan_out`` low are rewired to the last flop of the chain, and the
tie cell is removed. Every SE pin is joined to ``scan_en``, whose buffer tree
the placement repair then builds. The clock gates already take ``scan_en``
on their own SE pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain
   * - ``veq_slice``
     - 0 to 3
     - ``rx_clk``
     - 2,796
   * - ``veq_adapt``
     - 0 to 3
     - ``rx_clk``
     - 626
   * - ``veq_top``
     - 20, 21
     - ``rx_clk``, 252 falling-edge capture flops first
     - 2,895 and 2,896
   * - ``veq_top``
     - 22
     - ``tx_clk``
     - 437
   * - ``veq_top``
     - 23
     - ``hclk``
     - 104

The top's ports ``scan_in[0]`` to ``scan_in[19]`` and ``scan_out[0]`` to
``scan_out[19]`` pass straight to the four chains of each slice and of the
adaptation. A domain's flops are split into chains of equal length by their
x position, west to east. Each chain is ordered by nearest neighbour from its
``scan_in`` port. In the top's ``rx_clk`` chains the falling-edge flops come
first, and the rising-edge ones follow from the last of them. No chain ends
on the first stage of a ``veq_sync`` synchronizer. Each scan flop's QN
drives the next flop's SI, so the shifted data is inverted at every stage.

The chain list is written to ``scan_chains.tsv`` in the level's results
folder, one line per flop after a header line. It has four tab-separated
columns: chain index (the port index ``k``), position (0 next to
``scan_in[k]``), instance name as in the netlist without the escape
backslash, and the clock edge (``rise`` or ``fall``).

Clock tree
==========

The tree is built by the clock tree stage's command with the flow's settings
(``flow/hooks/cts_pre.tcl`` and ``cts_post.tcl`` around it). Clock wires are
estimated on M5, where the tree is routed, and not with the platform's
default wire, which has nearly three times M5's resistance.

Memories
--------

The clock pins of the slice's capture RAM and of the adaptation's six
register files are taken off the clock before the tree is built, because the
tree builder would give them a macro tree of their own, clocked well ahead of
the registers. After the tree they are joined to the leaf net of the nearest
register that the same root clocks without a gate or an inversion.

Receive clock at the top
------------------------

``rx_clk`` starts at ``u_adc/clk_div`` and passes the root multiplexer
(``scan_mode`` selects ``scan_clk`` in shift mode). The multiplexer is held
by a placement region just north of the ADC's clock pin. Left free, it was
placed at the scan ports on the north edge, and the divided clock ran 290 um
north before the tree came back south.

The tree balances the top's registers against the registers inside the
partitions, using the insertion delay in the partitions' Liberty views
(``max_clock_tree_path`` of their ``rx_clk`` pin). The partitions' clock pins
are therefore reached about one partition insertion earlier than the top's
registers.

The falling-edge capture flops are aimed at the middle of the ADC's data eye,
150 ps (``CAPTURE_LATENCY`` in ``flow/veq_top/config.mk``; the eye allows 0
to about 325 ps). The tree builder balances them with every other sink, so
``flow/hooks/capture_branch.tcl`` cuts their branch off where it joins the
rest of the tree and hangs it on a buffer of its own at the multiplexer.

The strips' placement regions are lifted while the tree is built and
legalized, and put back after it, with every clock buffer that stands
inside a strip joined to it. The legalizer keeps a cell of no group out of
a region, and it had pushed the leaf buffers of the gather registers 60 um
into the middle channel, where their clock pins saw 64 ps of slew at TT.
Because the ADC's capture flops count in the mean arrival that the port
budgets take, that mean lies about 22 ps below the other registers, and
the gather registers at the far east edge came out 1.9 ps over the bound
of the port skew (run record "The top's last misses"). The first ECO step
gives their leaves a branch of their own (see "ECO" below, and the
floorplan's clock section for the structure and its latencies).

.. list-table:: Clock latency at the slow corner after global routing (ps)
   :header-rows: 1

   * - Sinks
     - Mean
     - Range
   * - ``veq_slice`` registers
     - 266
     - 256 to 288
   * - ``veq_adapt`` registers
     - 202
     - 195 to 243
   * - top ``rx_clk`` rising-edge registers
     - 462
     - 214 to 487
   * - top falling-edge capture flops
     - 159
     - 154 to 169
   * - ``u_slice0`` to ``u_slice3`` clock pins
     - 215
     - 214 to 216
   * - ``u_adapt`` clock pin
     - 234
     -
   * - ``tx_clk`` registers
     - 451
     - 440 to 462
   * - ``hclk`` registers
     - 122
     - 106 to 136

The lowest top latencies are those of the partitions' clock pins, which are
counted among the rising-edge sinks.

Timing after the tree
---------------------

The port budgets of the constraints count from the mean clock arrival at the
port registers, so the clock tree stage sets ``::clock_tree_built`` and reads
the level's functional constraints again (``LEVEL_SDC``). Setup and hold are
then repaired at the slow and fast corners together, with a hold margin of
10 ps (``HOLD_SLACK_MARGIN``). A second hold pass without the margin follows,
because the window between setup and hold on the port paths is narrower than
the margin. Global routing repeats both passes on the routed estimates.

Routing
=======

Signals are routed on M2 to M6 in the partitions and on M2 to M7 at the top,
clocks from M4 up. M8 and M9 carry only the top's supply mesh. The router's
own repair is kept from buffering nets into and over the partitions against
crosstalk, which no limit asks for (see ``tools/``). At the top it added
7,000 buffers at global routing and flooded the channels.

The top's global route keeps 400 to 800 tracks over the derated capacity
after its iterations, nearly all on edges that still have free tracks, at
the two ends of the middle channel where it meets the strips. It is
therefore run with ``-allow_congestion``, and the detailed router is left to
clear it. Where a detailed route leaves violations, the route stage calls it
again with another seed, up to three times, and keeps the sound wires.

.. image:: images/veq_slice_route.png
   :alt: The routed slice, with the capture RAM in the north-east corner

.. image:: images/veq_adapt_route.png
   :alt: The routed adaptation, with its eight register files

After detailed routing the rows are filled with filler and decap cells, and
the finish stage writes the final database, DEF, netlist and extracted
parasitics, and streams the GDS. The memories and the ADC have no layout and
stay empty cells (``GDS_ALLOW_EMPTY``). The top's GDS merges the partitions'
GDS from their views folders.

ECO
---

``make eco-LEVEL`` runs three steps on the routed level, each reading the
final database with its parasitics for each corner, and the finish stage
writes the final files again after each step that changed it.

The first step sets the clock of the port registers
(``flow/hooks/eco_clock.tcl``, at the top only, where
``CLOCK_BRANCH_TARGET`` is set). It measures every register's clock arrival
as sign-off does (``flow/hooks/clock_arrivals.tcl``). Where a port register
lies more than the target (28 ps) after the mean at SS, it follows that
register's clock path up to the run of single-load delay buffers that the
tree builder put above its branch. The leaves below, whose registers are
mostly port registers, get a branch of their own: each node above them is
copied, the copy fed from above as many padding stages as bring the port
registers within the target, and the leaves move onto the copies. The other
leaves, which clock the registers that exchange data with the slices, stay
where they were, and a channel register on a port leaf joins the nearest of
them. A stage is skipped only while the port leaves still arrive after the
rest of the tree. Only the touched nets are routed again, and the change is
kept where the route is clean, the port registers came nearer the mean, no
corner exceeds 5% of the period and setup did not fall.

The second step is the functional repair. Where setup or hold still
fail, it removes the fillers, repairs on the extracted parasitics, drops the wires of every net on a new, moved or resized cell,
routes again and fills the rows. The change is kept only if it routed clean
and the worst setup and hold misses together shrank (or held while their
total shrank), and the finish stage then writes the final files again. With
nothing to repair it leaves the final database as it is.

The flow repairs hold in the functional mode only, where the scan inputs are
held still. The third ECO step therefore times the routed level under its
shift constraints and puts delay buffers ahead of each chain head that
meets shift-mode hold at FF by less than ``ECO_SHIFT_HOLD_MARGIN`` (5 ps at
the top, none in the partitions). It runs after the functional repair,
since it routes only the few nets that it touches and leaves the clock tree
as it is.

Partition views
---------------

``make views-LEVEL`` writes the abstract LEF and one Liberty file per corner
from the final database and its parasitics, with propagated clocks, each
corner in a session of its own. The constraints are read without their
``set_driving_cell`` lines, which would be counted into every arc. The
Liberty files carry the partition's insertion delay, which the top's tree
uses.
