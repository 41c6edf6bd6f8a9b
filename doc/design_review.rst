=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show. A second review of the plan added four
cases (R2 rows), and a review of the change to eight master banks two more
(R3 rows). The clock plan for the top's strips was reviewed against the
requirements and the floorplan before it was built, and its findings are
the R4 rows; the runs named there are in the run record "The port
registers' own clock branch". The plan of the release 1.2 ECO (trim clip
flags) was reviewed against the requirements and the change request before
any RTL was written, and its findings are the R5 rows; the runs are in the
run record "Release 1.2 ECO: trim clip flags". The plan of the release 1.3
leakage recovery (which cells may swap, the guard bands, the order of the
levels, the configurations and their frozen tables), with the measurements
of release 1.2's layouts, was reviewed against the requirements and the
change request before the configurations were committed, and its findings
are the R6 rows; the runs are in the run record "Release 1.3 leakage
recovery". The R7 rows are faults found after a release was made, not by
a review: R7-01 and R7-02 in release 1.3, whose runs are in the run record
"Release 1.4 scheduler order and ADC abstract", and R7-03 in release 1.4,
whose runs are in the run record "Release 1.5 recovery guard". Every row names the test or run that
covers it. A row whose test or run does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Output 18 (slice 1, position 0) needs all bit planes of samples 16
       to 18 for tap group 0 to 2, but slice 1 had only the symbols of
       samples 16 and 17. Six of every 18 outputs were wrong.
     - smp_prev carries the previous slice's last max(2, S-1) full samples.
       A group with any local sample is looked up locally, and the ring
       carries only groups that lie wholly in the sender.
     - Testbench runs ``test=vectors`` (impulses at each slice's last two
       positions and at 70 and 71) and ``test=workload`` (every position
       against the reference under random taps).
   * - DR-02
     - serious
     - The plan gave the ADC a frame-clock input. The macro has only the
       divided-clock output, so no clock would reach the rx domain in shift
       mode.
     - rx_clk is created on u_adc/clk_div. veq_clock_mux selects scan_clk
       when scan_mode is 1. The ADC views have dout, clk_div and supplies
       only.
     - Early sign-off runs on both modes' constraints; the macros check of
       the ADC views; the scan shift simulation (``make check-scan``), which
       shifts all 24 chains of the routed top with the partitions'
       netlists, and the chain check (``make check-scan-chains``), which
       traces every chain through the final netlists.
   * - DR-03
     - serious
     - The master starts a write in the first cycle after ahb_hresetn rises,
       while a synchronized reset still holds the bridge, which drops the
       write and answers OKAY.
     - The AHB interface flops take ahb_hresetn directly as a synchronous
       reset. The specification gives each port's first accepted edge.
     - Testbench run ``test=resets``: a write and a read in the first cycle
       after each reset, alone and together.
   * - DR-04
     - serious
     - rx_rst_n falls with an access in flight. The acknowledge never comes,
       or a short one is missed and the write repeats after the reset.
     - The rx half keeps a not_ready flag that the reset sets and that
       clears only after the request has fallen. The hclk half ends such an
       access with ERROR. Both halves' flags are reset.
     - Testbench run ``test=resets``: rx_rst_n asserted in each cycle of a
       crossing access, checking the response and that no write repeats.
   * - DR-05
     - serious
     - A table read during a pass breaks the pass rate or waits thousands of
       cycles, and a capture in mid-pass overwrites unread words.
     - PASS_BUSY in STATUS. Table and capture window accesses during a pass
       end with ERROR. A capture request waits for the pass.
     - Testbench run ``test=lms``.
   * - DR-06
     - serious
     - The ends of the middle channel carry more nets than a 12 um channel
       has tracks when capture reads are 64 bits or wider.
     - Capture reads are 14 bits through the top's multiplexer in the middle
       channel. The floorplan document keeps a channel track budget.
     - Track budget in the floorplan document; global routing of the final
       top (commit 9459c09) ends with 10 overflowing edges of 9.46 million
       tracks, the tightest at the west end of the middle channel at 114% of
       what detailed routing can fill, and the detailed router leaves no
       violation; the floorplan checker's channel widths (11.46 to
       11.88 um).
   * - DR-07
     - serious
     - 550 ps of logic a stage leaves no room for the scan flop's
       clock-to-output and setup, and the one-stage gain multiply fails.
     - 450 ps of logic a stage, trim in three stages, slicer and error in a
       stage of their own.
     - Placed timing at SS with scan flops, clock gates, derate and
       uncertainty at every level (runs table).
   * - DR-08
     - serious
     - The ADC's 8.3 W/mm2 over its footprint gives several percent of drop
       on a uniform M8 and M9 mesh, against 1.5% at the top.
     - A dense M8 and M9 plate over the ADC with bumps on it, fed at the
       bump positions.
     - Sign-off ir at the top, fed at the bumps (run records of the power
       grid and the top's whole sign-off run 1): 4.03% on VDD and 4.52% on
       VSS at the adaptation's pins against 1.5%, open. The partitions' own
       drop is 0.18% (slice) and 0.42% (adaptation) against 0.5%.
   * - DR-09
     - serious
     - Without a correction, offset-binary tables put every output half the
       tap sum high.
     - A live correction constant C = -(sum of taps), added once per output.
     - Testbench runs ``test=vectors`` and ``test=workload`` with taps of
       both signs; the model's own test that the decomposition equals the
       direct form.
   * - DR-10
     - serious
     - A one-stage carry-save tree of 29 rows takes about 900 ps at SS.
     - Three tree stages with ring_in merged in the last. One output's tree
       was synthesized alone before the slice was written.
     - The tree trial run record; placed timing of the slice.
   * - DR-11
     - serious
     - A registered scan_en reaches the partition flops one edge late, so
       partition chains shift once too often.
     - Data ports are registered. rx_clk, scan_en and the chain ends are not.
     - Scan shift simulation through every chain of the top with the
       partitions' netlists (``make check-scan``).
   * - DR-12
     - minor
     - The kit's fakeregfile_32x46 model ORs each write into the old word,
       ignores the mask and does not compile.
     - The project's own model of the bank.
     - Testbench run ``test=lms``: master entries after a pass.
   * - DR-13
     - minor
     - The latest capture latency within the ADC eye is about 335 ps, not
       370.
     - Figure corrected. The aim stays at about 150 ps.
     - Flat timing of the ADC window with both bounds at both corners
       (``make check-flat-timing``).
   * - DR-14
     - minor
     - After an rx reset the pair masters keep old contents, and the next
       pass broadcasts them.
     - The adaptation clears all banks in 32 cycles after an rx reset.
     - Testbench run ``test=resets``: PAIR reads 0 after a reset between
       passes.
   * - DR-15
     - minor
     - The ADC centred on the die sat 2 um off the centre column, so its
       halo reached into the east channel.
     - Both side strips are 22 um.
     - Floorplan checker: keep-outs and channel widths.
   * - DR-16
     - minor
     - A 150 um wide adaptation partition leaves 17 um channels beside it.
     - The adaptation spans the full column width.
     - Floorplan checker: channel widths.
   * - DR-17
     - minor
     - The plan named a requirement that does not apply and cited documents
       by file name.
     - Both removed.
     - None needed.
   * - DR-18
     - minor
     - With both gather stages at the east edge, the west slices' decisions
       travel over 300 um in one cycle.
     - The first gather stage sits in the middle channel at the centre
       column.
     - Placed timing of the gather paths (runs table).
   * - R2-01
     - serious
     - A capture is still writing when a pass or a capture window read
       starts, so the pass trains on rows of two captures.
     - CAPTURE_BUSY from the accepted request to the last write. A pass
       waits for it, and capture window reads end with ERROR while it is
       set.
     - Testbench run ``test=lms``: CTRL written with capture and pass start
       back to back, and a window read during the capture.
   * - R2-02
     - serious
     - An rx reset clears the held read data while the acknowledge is
       still in the synchronizer, so the host gets OKAY with zero. An AHB
       reset can likewise clear a held write.
     - Only the handshake flags are reset. Address, data and read data are
       unreset and change only at launch or service. An access past the
       synchronizer may complete normally.
     - Testbench run ``test=resets``: the rx reset swept over a read's
       acknowledge, checking for the true data or ERROR.
   * - R2-03
     - serious
     - ring_out was due at the lookup edge, but twelve rows need five
       compressor levels and a carry-propagate adder.
     - ring_out is carry-save. The lookup stage takes two compressor levels
       and the first tree stage three. The slice has three tree stages, and
       the latency is 15 cycles.
     - The tree trial run record; placed timing of the slice.
   * - R2-04
     - serious
     - Host-written coefficients had no way into the live tables without an
       LMS pass that alters them.
     - A LOAD command derives and broadcasts the live values from the
       masters. The table window reaches the masters. Reset values of
       masters and live values are specified.
     - Testbench run ``test=lms``: masters written, LOAD, decisions checked.
   * - R3-01
     - serious
     - The requirements give the pair masters eight two-port banks
       interleaved by pair address, and the block 12 SRAMs. At SPAN = 4 the
       RTL built six banks with one pair each, so the block held 10 SRAMs and
       no two pairs ever met in a bank.
     - All eight banks are built at every SPAN. Each pair is spread over a
       set of banks by its entry address, and the two pairs that share a bank
       update in opposite cycles of a position (the specification, section
       Masters).
     - Model tests of the mapping at SPAN 2 to 6 (sets, cycles, words, one
       update a bank a cycle over every symbol history); unit bench of the
       adaptation at SPAN 2 to 6; testbench runs of the directed LMS streams
       with their FIGURE lines.
   * - R3-02
     - serious
     - If the pair that loses a bank conflict took the position's second
       cycle, the gap between two updates of one entry would depend on the
       data. At SPAN = 4 with symbols 0, 0, 0, 1, 0, 2 at positions n-3 to
       n+2, pair 4 would read an entry at position n+2 before position n's
       write landed, and that update would be lost.
     - Every pair has a fixed cycle, so two reads of one word are a whole
       number of positions apart. The read-to-write latency is given, and
       every bank read is compared by word with each write in flight to that
       bank, whichever pair made it.
     - The model's edge-by-edge bank pipeline against the sequential pass
       on the pattern and on random data; the unit bench's directed passes
       on the pattern and on zero symbols, which fail with the update-stage
       compare removed; testbench runs of the pattern and of constant
       symbols against the reference masters.
   * - R4-01
     - serious
     - Taking a padding stage out of the whole east branch also moves the
       207 middle-channel registers below it, which take the slices'
       decisions and feed their samples. In ``eco-branch-1`` the flat timing
       put ``u_gather.middle_data[111]`` 35.8 ps ahead of its slice register
       at SS, over the 33.875 ps bound across the partition ports.
     - The leaves whose registers are mostly port registers get a branch of
       their own, copies of the nodes above them fed from above the skipped
       stage; the channel's leaves stay on the padded branch, and a channel
       register on a port leaf joins the nearest channel leaf.
     - ``make check-flat-timing`` at SS and FF on the release run; the run
       record's ``eco-branch-4`` and ``eco-branch-5``.
   * - R4-02
     - serious
     - The stage acted on whatever port register came last. With the target
       below the bulk's own port registers, a second run of the ECO (the
       release runs it twice) would walk another branch, and the ring-close
       branch in the west has the same padded shape.
     - The target (28 ps) lies above the bulk's port registers (22 to 27 ps
       after the mean), the stage acts only where the port leaves come at
       least 5 ps after the rest of the tree, and a second run finds the
       target met.
     - The second ECO pass of ``eco-branch-5`` and of the release run, which
       log "every port register lies within 28 ps of the mean" and leave the
       layout as it was.
   * - R4-03
     - minor
     - How many stages come out depended on a 4 ps margin in the first
       script, and its lower guard allowed two stages, about 22 ps ahead of
       the bulk.
     - A stage is skipped only while the port leaves still arrive after the
       rest of the tree, so they end at most one stage ahead of it.
     - ``eco-branch-5``: one stage skipped; port leaves 6.3 ps after the
       rest before it.
   * - R4-04
     - minor
     - The keep rule looked only at the port registers' offsets, and setup
       and hold were printed only after the change.
     - Setup is read before and after and may not fall below the lesser of
       its old value and zero; hold is left to the functional ECO that
       follows; the other bounds are judged by sign-off and the flat
       timing.
     - Sign-off of the release run; ``make check-flat-timing``.
   * - R4-05
     - minor
     - The plan did not weigh listing the gather registers as registers
       clocked apart for pin timing in the sign-off configuration.
     - Not taken: the registers are not clocked apart on purpose, and the
       listing would exempt them from the bound instead of meeting it.
     - This row.
   * - R4-06
     - note
     - The 5 ps by which the flow reads the strips early against sign-off
       was not shown, and the flow counts 150 port registers where sign-off
       counts 149.
     - The comparison is recorded stage by stage; the flow's target lies
       6 ps inside the bound to allow for it. The difference of one port
       register was not traced.
     - The run record "Clock arrivals in the flow and in sign-off".
   * - R4-07
     - note
     - The plan called 60 to 237 ps the eye at the capture flops; it is the
       ADC's output window after clk_div, and the capture latency allows 0
       to about 325 ps.
     - Corrected in the floorplan's clock section.
     - This row.
   * - R5-01
     - serious
     - The base ECO's repair and shift steps legalize every cell, so one hold
       buffer on a new path can move start cells and fail the frozen
       placement.
     - The ECO's repair step holds every start cell and net as don't-touch
       and LOCKED; the clock-branch and shift steps run unchanged and must
       leave the layout as it stands.
     - The frozen check's ``placement`` and the ``cells_moved`` goal of the
       ECO's sign-off.
   * - R5-02
     - serious
     - A repair that reads the base's parasitics times the new nets without
       wires and finds nothing to fix.
     - The patch is routed and extracted (final report of the ECO variant)
       before the repair reads it.
     - The repair step's log against sign-off's timing of the same layout.
   * - R5-03
     - serious
     - The base bench writes to 0x0040 as an unmapped address and expects
       ERROR, and checks ID revision 1; the model test checks ID 0x56450401.
     - The patched bench uses 0x004C as its unmapped address and expects
       ID revision 2; the patched model test likewise.
     - The patched bench's ``test=ahb`` run and the patched model tests.
   * - R5-04
     - moderate
     - The bench cannot see the edge at which the rx half takes a request,
       so a clip aimed at the clearing edge may miss it, and a mutant in
       which the clear wins over a same-cycle clip survives.
     - The interface specification gives edge T from ``req``; the bench
       sweeps one clipping block over the cycles around the write and must
       see both outcomes.
     - The patched bench's W1C sweep in the ``test=ahb`` run; the mutant run
       on the patched top.
   * - R5-05
     - moderate
     - At reset trims raw 127 clips, so random traffic sets flags at random
       and "the other flags stay 0" cannot be checked on it.
     - The flag tests use streams that cannot clip, except where a clip is
       placed.
     - The patched bench's clip tests.
   * - R5-06
     - moderate
     - If the patched netlist maps stage 3 differently, copying the flags'
       cones gate by gate duplicates the stage-3 adders.
     - Nets are matched by structure and by their values under random
       register values, and the count of new cells is taken from the patch
       before the layout run as the estimate.
     - The ``cells_added`` goal of the ECO's sign-off; equivalence of the
       ECO'd layout with the patched netlist.
   * - R5-07
     - moderate
     - A new flop placed after a capture flop would sit inside the section
       of a chain that its lockup protects, and one placed last would have
       to move ``scan_out``.
     - A new flop follows only a rising-edge flop that is followed by
       another, never a lockup, capture flop or synchronizer's first stage.
     - ``make check-scan`` and ``make check-scan-chains`` on the ECO'd top.
   * - R5-08
     - moderate
     - The nearest rx_clk register may be behind a trim register's clock
       gate or on the capture branch.
     - A new register joins only the leaf of a start register that the
       synthesized netlist clocks from the same ungated clock net with the
       same edge.
     - The bench's CLIP reads on the netlist (gate-level runs of the ECO's
       sign-off) and the frozen ``clock_tree`` check.
   * - R5-09
     - minor
     - A new scan hop between two leaves gets no shift-mode hold repair.
     - Shift-mode hold is left to sign-off's shift mode.
     - Sign-off's hold in shift mode on the ECO'd top.
   * - R5-10
     - minor
     - Selecting ``flag[32w +: 32]`` for w = 2 reads past bit 71.
     - The flags are padded to 96 bits with zeros.
     - The patched bench reads CLIP[2] after clipping every position.
   * - R5-11
     - minor
     - The specification did not say when the flags collect again after an
       rx reset, nor what an AHB reset does to a CLIP write in flight.
     - Both are stated in the interface specification.
     - The patched bench's reset tests.
   * - R5-12
     - minor
     - The swept cells are known only after the copy, and fill placed again
       may read as moved cells.
     - The frozen exceptions are taken from the copy's list of swept cells.
     - The frozen check of the ECO's sign-off.
   * - R5-13
     - serious
     - Found by the ECO runs, not by the review. The flags sit beside the
       trim, whose clock leaves come about 70 ps before the register
       crossing's, and the clear and read paths of the reviewed RTL ran
       from the crossing's registers through the address decode to the
       flags and back within one cycle: -116 ps at SS in ``eco-clip-6``.
     - The word decode of CLIP is registered with the banks' decodes, so the
       clear reaches the flags from registers, and the addressed word is
       taken into a register at edge T+1 like the other banks, so a read
       returns the flags as they stand after edge T. The clearing edge T+2
       is unchanged.
     - The run record "Release 1.2 ECO: trim clip flags"; the patched
       bench's W1C sweep and reads.
   * - R6-01
     - serious
     - The plan took the cells' share of the Liberty leakage as the share of
       sign-off's leakage figure, which also counts the memories. At TT the
       adaptation's eight register files give 1.0312 of its 1.0372 mW and
       the slice's capture RAMs 0.129 of 0.156 mW, so a bound of the start
       times half could never be met, and neither partition can halve its
       leakage.
     - Each bound is the start run's leakage_power_mw less a saving summed
       cell by cell from that run's instance table times the Liberty ratio
       of the masters. The record states the memories' share and that the
       partitions cannot reach half.
     - The goals on leakage_power_mw of the three recovery configurations;
       the run record, section Estimate.
   * - R6-02
     - serious
     - Nothing held a level to 2 ps of release 1.2's slack: sign-off's
       slack check and the flat timing check fail only below zero, and the
       swap looked at setup at SS only. The top's hold could fall from
       +2.5 to +0.1 ps and every check would pass.
     - Goals bound every setup and hold slack of each mode at each corner
       to the start's less 2 ps, and the port skew to the start's plus
       2 ps. The flat timing check takes floors and ceilings, set to rel-5's
       flat figures less and plus 2 ps.
     - The goals of the recovery configurations; check-flat-timing at SS and
       FF, seen failing with a floor raised above its result.
   * - R6-03
     - serious
     - The own checks switched only the top to another layout, so flat
       timing, scan and the slice hand-off check would have read release
       1.2's partitions beside the recovered top.
     - PARTITION_VARIANT selects the partitions' layout. make signoff and CI
       run the own checks with TOP_VARIANT=vt PARTITION_VARIANT=vt.
     - check-flat-timing, whose log names the recovered parasitics of each
       partition copy.
   * - R6-04
     - moderate
     - The top's power run without the partitions' sign-off reports gives
       144.7 mW, not rel-5's 528.0 mW, so its figure is no baseline for
       the recovered top, whose sign-off counts the recovered partitions.
     - The top's power goal is rel-5's whole sign-off figure; the record
       says which runs count the partitions, and only leakage is read from
       the top's SS and FF runs.
     - The power goal of the recovered top's sign-off.
   * - R6-05
     - moderate
     - The leakage at SS, which the release is judged on, had no committed
       bound: sign-off's goals judge TT only.
     - Bounds at SS from the same estimate are committed with the goals,
       and make vt-power-table judges them on the recovered levels' SS
       runs.
     - make vt-power-table in make signoff; its selftest with a planted run.
   * - R6-06
     - moderate
     - The frozen start is the rebuilt DEF of the working build, so a drift
       of the rebuild would pass unseen.
     - make vt-start-check holds each start DEF to the sha256 of rel-5's,
       and the stage's measurement and swap call it.
     - vt-start-check in make signoff and CI; its selftest with a wrong
       digest.
   * - R6-07
     - moderate
     - The plan left out parts of the change request: the patched sources
       were still rewritten in place, the ECO'd top's mutants were not run
       twice, no power split at TT, no design and bench checks of the new
       configurations in CI, the order of the sign-offs, and the clip
       leaf's clock slew.
     - Rebuilt folders are renamed into place. The mutants ran twice. The
       record has the split. CI runs the configurations' design and bench
       checks. make signoff signs off the partitions before the top. The
       clock slew stays listed.
     - The run record; the CI steps ``vt-function-LEVEL``; make signoff.
   * - R6-08
     - moderate
     - CI would have run the swap before the configurations had their
       leakage and power goals.
     - The goals were committed before the first swap run and before CI
       ran the stage.
     - The order of the commits.
   * - R6-09
     - minor
     - The swap stopped taking cells back after 20 rounds and wrote the
       database without checking the guard again.
     - The stage fails if any swapped cell ends under the guard, and prints
       the least slack among them.
     - The log of make vt-swap-LEVEL.
   * - R6-10
     - minor
     - A comment said that the layout tool's timing reads within 2 ps of
       sign-off's; it read 1.5 against 10.1 ps at the top.
     - The guard's basis is stated against the three pairs of figures: the
       tool reads less slack than sign-off at every level.
     - The run record, section Start.
   * - R6-11
     - minor
     - The second stages of two synchronizers were open to the swap, and a
       higher threshold resolves metastability more slowly.
     - Every cell of a synchronizer instance is held.
     - No synchronizer is in any level's list of swapped cells.
   * - R7-01
     - serious
     - The scheduler kept one pending bit a kind and started them by a fixed
       priority, so a later request overtook an earlier pending one of
       another kind: a capture asked for during a pass after a second pass
       ran first and the second pass trained on it, a capture overtook an
       earlier load and ran beside it, and a second pass overtook an
       earlier load.
     - One order bit for each pair of kinds, set by whichever is asked for
       while the other waits; a request starts only when no earlier pending
       one of another kind waits (``eco/sched_order.patch``).
     - The bench's order test (``+test=order`` inside ``+test=lms_order``),
       which fails on the unmended RTL in its four cases.
   * - R7-02
     - serious
     - The ADC's abstract obstructed M5 and M6 only up to y = 89.36 um, so
       a band of about ten M6 tracks inside the outline, and M5 between the
       pins, lay open to signal wires below M8, and no check looked there.
     - M6 is obstructed over the whole outline and M5 everywhere but the pin
       shapes. The routing check fails on any signal shape inside the
       ADC's outline below M8.
     - ``make check-routing-layers`` and its selftest's planted wires, on
       the routed top.
   * - R7-03
     - serious
     - The swap held every swapped cell's paths to a fixed 10 ps of setup
       slack at SS in the layout tool's timing, while the recovery's goal
       allows 2 ps under the start's worst slack at sign-off. On starts
       with more slack than the guard the two disagree: release 1.4's
       recovered adaptation and top met the clock at SS by 13.2 and 10.0 ps
       against goals of 15.8 and 22.3 ps.
     - The guard is each level's goal at SS plus 1 ps for paths that the
       layout tool reads with more slack than sign-off, and at least 10 ps,
       read from the recovered level's configuration
       (``scripts/vt_guard.py``).
     - The working build's run ``guard-1`` (sign-off's timing of both
       recovered levels) and the goals check of the release run ``rel-8``.
