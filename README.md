# Receive-lane Volterra equalizer

This repository implements the receive-lane equalizer of a 1.6T PAM4 optical
DSP in ASAP7 at 1.476 GHz. Every rx_clk cycle it takes 72 seven-bit samples
from the ADC macro, trims each sub-ADC's offset and gain, equalizes the 72
positions with a second-order Volterra filter (nine linear taps by
offset-binary distributed arithmetic, and pair tables of quantized symbols)
in four placements of one slice partition, and sends 72 PAM4 decisions to the
FEC decoder. An adaptation partition runs LMS on 64-cycle captures and writes
the new coefficients back. Registers are reached over AHB-Lite. The design is
held at full size, about 300,000 cells, from its first synthesis.

![The routed top level: four slices, the adaptation, and the ADC on the south edge](doc/images/veq_top_route.png)

## Status

Release 1.5 carries the figures of `rel-8`, the `make signoff` run on a
clean checkout of commit dd7c0ed placed beside the specification's lock,
with an empty HOME (see [Release 1.5](#release-15)). It runs release 1.3's
threshold-voltage recovery again on release 1.4's layouts with the swap's
setup guard at each level's goal plus 1 ps, and at least 10 ps, so that no
recovered level's worst slack falls more than 2 ps below its start's. Every
recovered level meets every limit of the specification, passed 28 sign-off
checks and meets every goal of its recovery but leakage, which each level
misses and which is listed: `veq_slice_vt`, `veq_adapt_vt` and `veq_top_vt`
are `SIGNOFF OPEN` (the top's levels check is open with its partitions'
runs). Every project check on the recovered levels (flat timing at SS and
FF, scan, scan chains, reset, reset on the netlist, SLVT share, floorplan,
flow, ring hand-off) passed. The leakage table at SS failed in the run,
since the adaptation's power run at SS lost its build to the memory limit;
that run alone, repeated in the same checkout, passed, and the table then
passed with its misses listed. `make signoff` exited with FAIL for that
step. Nothing is signed off in this release. The hand-off package was made
from `rel-8` with its release checks.

## Targets and results

Every figure comes from `rel-8` (commit dd7c0ed), with the recovered levels,
unless the row names another run; `rel-7` (commit 530dfb3) is release 1.4,
`rel-6` (commit ef4e07d) release 1.3 and `rel-5` (commit 025de21) release
1.2. Levels were timed in both modes (functional and scan shift) at
SS, TT and FF by the sign-off command; the flat timing is the project's
`make check-flat-timing`, which `make signoff` runs after the sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| rx_clk, tx_clk | 677.5 ps (1.476 GHz) | sign-off setup / hold: slice +7.0 / +5.3 ps, adaptation +17.3 / +11.1 ps, recovered top +23.4 / +5.0 ps (the starts: slice +7.4 / +5.7, adaptation +17.8 / +11.2, top +24.3 / +5.0 ps) | rel-8 |
| Flat timing across both levels | no negative slack, and no more than 2 ps under the recovery's start | SS setup +3.5 ps, hold +31.7 ps; FF hold +8.4 ps; shift mode hold +31.7 ps at SS and +8.4 ps at FF (the start: +3.2, +32.1 and +8.4 ps) | rel-8, `make check-flat-timing` |
| Clock skew across the partition ports | at most 33.875 ps | 30.2 ps at SS, 23.0 ps at FF in the flat timing (25.7 and 17.2 ps in rel-6, before the top was laid out again) | rel-8 |
| Port skew of the top's port registers | at most 33.875 ps | 28.0 / 24.0 / 22.2 ps at SS / TT / FF (a gather register); the gather registers have their own clock branch | rel-8 |
| Clock slew | at most 60 ps at TT | 49.4 ps at the top, at the read-sample flops of the clip words, which the ECO hangs on one existing clock leaf (53.3 ps in rel-6) | rel-8, the top's sign-off |
| Threshold-voltage mix, LVT share of the cells with signal pins | none set | slice 14.7%, adaptation 14.4%, top 24.2% (32.9%, 28.7% and 40.6% at the starts); the rest RVT, no SLVT | rel-8, `make vt-measure-LEVEL` on the start and the swap's lists |
| Leakage at TT / SS / FF, sign-off's power check on the workload | the estimate from the start: TT 0.14435, 1.03394 and 0.00888 mW; SS 0.30812, 1.06441 and 0.10095 mW | slice 0.1458 / 0.3212 / 0.1401 mW, adaptation 1.0349 / 1.0733 / 1.0335 mW, top's own cells 0.0124 / 0.1334 / 0.0074 mW; missed at every level, listed (the starts: slice 0.1564 / 0.4199 / 0.1455, adaptation 1.0368 / 1.0908 / 1.0345, top 0.0177 / 0.1835 mW, FF not run) | rel-8; the starts' from power runs of their layouts |
| Decision outputs (`dec_data`, `dec_valid`) | 270 ps of output delay against `fec_clk` at its pin | met: every output meets setup by at least +53.6 ps at SS; the worst output hold is `dec_data[119]`, +28.3 ps at FF | rel-8, the top's sign-off (worst output path of each corner) |
| Transmit ports (`tx_in_*` in, `tx_out_*` out) | 300 ps of input and of output delay on `tx_clk` | met: outputs +53.6 ps setup at SS (`tx_out_data[89]`, the worst output); inputs +5.0 ps hold at FF (`tx_in_data[122]`, the worst hold of the top) | rel-8, the top's sign-off |
| AHB-Lite ports, both ways | 1.0 ns of input and of output delay on `hclk` | met; no AHB port is on a corner's worst path, so each has more than the figures above; per-port figures were not drawn from this run (rel-5: inputs +467.3 ps setup, +14.6 ps hold; outputs +491.0 ps setup, +102.7 ps hold) | rel-8, the top's sign-off |
| ADC window, both bounds at both corners | 60 to 237 ps after clk_div | met; margins 108.7 ps (late) and 151.6 ps (early) at SS, 82.0 ps and 232.9 ps at FF | rel-8, `make check-flat-timing` |
| Decisions per cycle | 72 | 72 | rel-8, bench workload |
| LMS cycles per position | at most 2.0 | 2.0, also in the five directed streams | rel-8, bench workload and lms_directed |
| ADC pins to decisions | at most 16 cycles | 15 | rel-8, bench workload |
| Transmit feedthrough | exactly 3 cycles | 3 in simulation; 145 of 145 bits pass three one-cycle stages in timing | rel-8, bench workload and flat timing |
| Ring hop from slice to slice | register to register in one cycle, no logic between | all 240 bits of each of the four hops run register to register with only buffers between (up to 3 on the top's wire) and the one inverter behind each register's QN; timed in one cycle by the flat timing, which meets setup and hold at every endpoint | rel-8, `make check-slice-handoff` and `make check-flat-timing` |
| Coverage | 90% of lines and branches | slice 100% / 100%, adaptation 99.0% / 98.8%, top 98.9% / 98.3% | rel-8 |
| Mutants caught | at least 85% of all, 70% of control mutants | all / control: slice 100% / 100%, adaptation 100% / 95% (97 survives), top 96.7% / 95% (18 and 91 survive; rel-7 numbered the first of these, the same mutation, 17) | rel-8 |
| SLVT share | at most 25% of cells | 0% | rel-8, `make check-slvt` |
| Master banks | eight at every SPAN, 12 SRAMs in the block | eight banks, 12 SRAMs | synthesis at c1cc218 |
| Outline | 146,520 to 146,521 µm² | 498.776 x 293.760 um (146,520 µm², 1.70:1) | `flow/floorplan.py` |
| Start utilization of the partitions | 62% of the core | slice 61.8%, adaptation 61.3% | rel-8, floorplan and `make check-floorplan` |
| Channel widths | 12 um, none wider | middle 11.88, beside the adaptation 11.66 and 11.66, beside the ADC halo 11.72 (west) and 11.45 (east) um | rel-3, `make check-floorplan` on the placed top; rel-4's floorplan gives 11.71 and 11.46 um beside the ADC, and its check passes |
| Placed cells, all levels | about 300,000 | 323,228: four slices of 68,649, the adaptation 15,636 and the ECO'd top 32,996, without macros and the ADC | rel-8, final layouts |
| Routing | partitions M1-M6, top M1-M7, none over the ADC below M8 | held; 0 router violations at every level, the ECO's reroute included; no signal shape inside the ADC's outline below M8 | rel-8; `make check-routing-layers` on its recovered DEFs, run in its checkout after it |
| Static IR drop | 1.5% top, 0.5% a partition | top 1.13%, slice 0.25%, adaptation 0.46% | rel-8 |
| Power at TT on the workload | none set, and not above the recovery's start | block 525.3 mW: each slice 75.5, adaptation 79.6, top's own cells 38.6, ADC 105.1 (its stated figure); estimates where the memories' Liberty views give their power (the start 527.4 mW) | rel-8 |
| Sign-off | SIGNOFF PASS at every level | every limit met and 28 checks passed at each level; every goal of the recovery met but leakage, which is listed, so the recovered slice, adaptation and top are `SIGNOFF OPEN` (the top's levels check open with them); `make signoff` exits 1, since its leakage table failed on a power run lost to the memory limit, which passed when repeated | rel-8 |

The memories (the slice's capture RAM and the adaptation's eight bank
register files) are abstract models: their power is what their Liberty views
state, so the slice's 10.1 mW and the adaptation's 72.6 mW of memory power,
and the block's total, are estimates.

SPAN is 4. The first synthesis of the slice gave 44,595, 49,637, 57,792,
67,588 and 80,803 cells at SPAN 2 to 6, and SPAN 4 is nearest the planned
58,000 ([runs/tree-trial.rst](runs/tree-trial.rst)). In `rel-8` synthesis
gives 58,535 cells a slice, 13,039 for the adaptation from the patched
sources and 24,908 for the base top; after scan, the clock trees and repair
the slice holds 68,649 placed cells, the adaptation 15,636 and the base top
31,550. Synthesis of the patched top gives 25,261 cells; the ECO'd top holds
32,996 placed cells, 323,228 in all with four slices.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: function, pipeline, clocks, resets, crossing |
| [doc/interface.rst](doc/interface.rst) | ports of every level, registers, responses, where requests meet |
| [doc/timing.rst](doc/timing.rst) | constraints and budgets |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, channels, power grid, back end |
| [doc/adc.rst](doc/adc.rst) | the ADC's black-box views |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | hand-off views and notes for chip integration |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, with versions |

## Tools you need

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD with
its flow scripts (`$FLOW_HOME`) and the ASAP7 platform, OpenSTA, Verilator,
KLayout, Python 3.11 with pytest, and the sign-off command `signoff`, which is
the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

## Test command

    bash .ci/run

It installs pytest and runs `make ci`: the model's tests, the lock of the
specification's limits, the unit benches, the patched sources, the testbench
and function checks of each level, synthesis and equivalence, the layout of
every level at full size, the top's clip-flag ECO, the recovery of every
level with the design and bench checks of its configurations and the own
checks on the recovered levels, early sign-off on every placed level, and
the floorplan and flow checks. It ends with a line `N passed, N failed`. CI makes no
sign-off run or power run, so its hand-off package leaves out the release
checks and the leakage columns, and says so.

## Make targets

| Target | What it does |
|---|---|
| `make synth-LEVEL` | synthesize a level (`veq_slice`, `veq_adapt`, `veq_top`) |
| `make flow-LEVEL` | floorplan, placement, clock tree, routing and GDS of a level |
| `make views-LEVEL` | a partition's abstract LEF and Liberty views |
| `make equiv-LEVEL` | prove the level's netlist equal to its RTL |
| `make function-LEVEL` | testbench and function checks of the sign-off command |
| `make check-reset`, `check-slvt`, `check-flat-timing`, `check-scan`, `check-scan-chains`, `check-routing-layers`, `check-floorplan`, `check-power-sources`, `check-pin-feeds`, `check-slice-handoff`, `check-table`, `check-handoff` | the project's own checks |
| `make handoff` | the integration package and its check, with release 1.5's recovered levels (release 1.4's package is made at commit ded4953, those of earlier releases at commit 9892978) |
| `make eco-views` | the ECO'd top's abstract, timing views and GDS for the package |
| `make eco-source` | the patched copy of the sources in `build/veq_top_clip/src`: the clip flags and the scheduler's order, applied in that order |
| `make eco-layout` | the clip-flag ECO: the patched top's synthesis, the cone patch and the ECO stage on the routed top (layout variant `clip`) |
| `make eco-function`, `make eco-model`, `make eco-signoff` | the ECO's bench and design checks, its model's tests, and its whole sign-off |
| `make signoff-base-top` | sign-off of the base top alone, as release 1.1 signed it off; its configuration reads the base RTL, whose adaptation is not the one laid out here, so run it at commit 9892978 |
| `make vt-start-check`, `make vt-measure-LEVEL` | the recovery's start held to its final DEFs, and each cell's flavour, slack at SS and hold at FF with the estimate |
| `make vt-swap-LEVEL`, `make vt-views-LEVEL`, `make vt-layout` | the threshold-voltage swap of a level (layout variant `vt`), its views, and all three in order |
| `make vt-power-NAME-CORNER`, `make vt-power-table` | sign-off's power check of a level at TT, SS or FF, and the leakage table with its bounds at SS |
| `make vt-function-LEVEL`, `make vt-map-LEVEL` | design and bench checks of a recovered level's configuration, and its picture by flavour |
| `make CHECK TOP_VARIANT=vt PARTITION_VARIANT=vt` | a project check on the recovered levels |
| `make CHECK TOP_VARIANT=clip` | a project check on the ECO'd top in place of the base top |
| `make signoff` | every level from a clean checkout to GDS, the ECO and the recovery, then the whole sign-off of the recovered slice, adaptation and top, their leakage at SS and FF, and the project's checks on them |
| `make ci` | the CI steps |

## What is closed and what is open

The RTL was frozen at commit 1df69b4 and reopened for the adaptation at
commit c1cc218, which builds all eight master banks and takes MU when a pass
starts. The die outline is derived from the measured partition areas in the
specification (section Outline) and is unchanged. Since release 1.1 the
base RTL and bench are locked; release 1.2 changes the top by a patch and a
functional ECO of its routed layout, release 1.3 recovers leakage on the
routed layouts of every level without changing the function, and release
1.4 changes the adaptation's scheduler by a second patch, lays the
adaptation out anew from the patched sources and the top anew with the
mended ADC abstract, and release 1.5 runs the recovery again with the
swap's setup guard at each level's goal plus 1 ps, and at least 10 ps. No
ECO script or patch became unused: the top's clip ECO and the recovery run
on the new layouts. Closed, in the layouts of `rel-8`:

- the specification, the interface, the reference model and its vectors;
- the RTL of every level, its unit benches and the top-level testbench, whose
  runs pass on the RTL and the netlist of every level, with coverage and
  mutants; the bench reads back a whole capture, judges the decisions inside
  register change windows, tests every reset at its minimum length with an
  access in the first cycle after it, and trains five directed LMS streams;
- synthesis of every level, proved equal to its RTL;
- floorplan, power grids, scan, clock trees, routing, fill and GDS at full
  size for every level, with no router violation;
- the scheduler's start order (the specification, *Scheduling*), with a
  bench test that fails on the unmended RTL;
- the ADC's abstract, with no signal routing over the ADC below M8, and a
  routing check that fails on a signal shape inside its outline;
- the clip-flag ECO of the top, applied by its scripted stage to the new
  top; its own sign-off (`make eco-signoff`, frozen table and size goals)
  was not run on this layout, whose recovered variant the whole sign-off
  judges;
- the threshold-voltage recovery of every level, each with its frozen table
  against its start's final DEF (nothing moved, nothing rerouted), every
  worst slack within 2 ps of the start's, port skew within 2 ps of it and
  power not above it, with the swap's setup guard at each level's goal
  plus 1 ps, and at least 10 ps;
- whole sign-off of every recovered level, with every limit met, 28
  checks passed and every goal of the recovery met at each but leakage,
  which is listed (see below), so no level is `SIGNOFF PASS`; the top's port registers are on a
  clock branch of their own ([runs/clock-branch.rst](runs/clock-branch.rst)),
  and the flow's clock arrivals are measured as sign-off measures them
  ([runs/clock-arrivals.rst](runs/clock-arrivals.rst));
- the integration package with its check and its release checks, made from
  `rel-8` at commit 6ab0d45;
- flat timing across the levels in both modes at SS and FF,
  the skew across the partition ports, the ADC window and the three-cycle
  transmit path, the scan shift, the chain structure, the routing layers,
  the reset check, the SLVT share, the bump feed points and the supply
  pieces, each with a planted case that it fails on.

Three mutants survive at the levels above the slice, and no test can kill
them, because each changes nothing that a run can reach. This was found by
reading the RTL, not by a proof:

- adaptation 97, the enable of the step register. The error changes only
  when a sample arrives, which is every second cycle in a pass, and the step
  sizes change only when a pass starts, so the value that the register would
  reload in the second cycle of a position is the one that it already holds;
- top 18 (numbered 17 in `rel-7`), the capture multiplexer's reset of
  `adapt_busy`. Without it the
  flag follows the slices' busy for up to three cycles into a reset, but the
  adaptation, whose reset comes one register later, is in reset in each
  cycle that reads it, and clears the register that took it;
- top 91, bit 2 of the broadcast's count of pair couples. At SPAN 4 the
  count stops at 3.

The adaptation's write-stage compare is never reached in a pass either,
since reads of one word are an even number of cycles apart.

Open, and known weaknesses:

- `make signoff` exited with FAIL in `rel-8`: its leakage table lost the
  adaptation's power run at SS to the memory limit, beside the top's
  sign-off; the run, repeated alone, passed, and the release script now
  runs the partitions' power runs one at a time, a schedule that no whole
  run has tried yet;
- every level misses its leakage goal: the estimate counts the cells with
  40 ps of setup slack at SS, and the swap keeps fewer (12,542, 2,694 and
  5,412 against 15,004, 3,404 and 9,289), because paths of mostly LVT cells
  lose more than the 30 ps allowed, and at the adaptation and the top the
  guard holds each swapped path within 1 ps of the start's worst slack;
  the misses are listed with their figures;
- the guard's 1 ps allowance for paths that the layout tool reads with more
  slack than sign-off rests on the levels' worst paths, not on a
  comparison of every path; sign-off's goals check is what holds it;
- the order test of the scheduler does not reach three kinds pending at
  once in other orders, requests behind a running load, a repeated request
  of a pending kind, a request in the cycle in which its pending one
  starts, nor a host access or the clearing at the moment of a start, and
  in its case behind a running capture it compares no masters;
- the skew across the partition ports rose from 25.7 to 30.2 ps at SS and
  from 17.2 to 23.0 ps at FF with the new top's clock tree, within the
  limit; not traced;
- the clip ECO's own sign-off (`make eco-signoff`) and the sign-offs of the
  unrecovered adaptation and top were not run on the new layouts;
- the partitions cannot halve their leakage by any swap: the memories give
  82% (slice) and 99% (adaptation) of it at TT;
- the kit's high-threshold (SRAM) flavour is timed by sign-off but not used:
  the layout flow's platform set-up has no library list for it;
- no metal fill beyond the fill cells is drawn (doc/integration.rst says what
  the chip must add);
- the port skew at SS has 5.9 ps left, at a gather register;
- the recovered top's flat timing at SS has 3.5 ps of setup left, and its
  clock slew at TT 10.6 ps (the 32 read-sample flops of the clip words on
  one existing leaf);
- the layout tool reads the slice's worst shift path (to `scan_out[0]`)
  8 ps lower after the swap with no swapped cell on it, since its budget
  counts from a reference register picked near the mean clock arrival;
  sign-off's shift slack of the slice did not fall;
- the ECO's size goal (at most 1,390 cells added) was set after an earlier
  ECO run, not before any run as the plan's estimate of 600 cells was;
- the patched bench's twelve runs took 134 s in all in the adaptation's
  sign-off and 168 s in the top's in `rel-8`, against the 40 s that the
  sign-off advises, so the adaptation's sign-off takes about an hour;
- the flow reads the strips' clock arrivals about 5 ps earlier than sign-off,
  on the long clock wires into the strips, and the constraints' mean arrival
  inside the layout tool still leaves out the falling-edge capture flops, so
  the flow's port budgets count from a register about 22 ps later than
  sign-off's ([runs/clock-arrivals.rst](runs/clock-arrivals.rst)); sign-off
  passes all the same;
- the clock-branch step picks its leaves by rule (port registers at least
  half of a leaf) and was tried on this one layout; the flow counts 150
  port registers of `rx_clk` where sign-off counts 149, and the difference
  was not traced.

The integration package is built by `make handoff` into build/handoff and
checked by `make check-handoff`; see [doc/integration.rst](doc/integration.rst).

## Release 1.5

Release 1.5 is commit dd7c0ed, made by the release run `rel-8`: `make
signoff` on a clean checkout with the specification's lock beside it and an
empty HOME ([runs/release-7.rst](runs/release-7.rst)). It took 228.8
minutes. It rebuilt every level, checked the starts against their committed
digests, recovered them and signed off the recovered levels: each
`SIGNOFF OPEN`, with 28 checks passed and the leakage goal as the only miss
(the top's levels check open with its partitions' runs). Every project
check passed. The leakage table failed, since the adaptation's power run at
SS lost its gate-level build to the memory limit beside the top's sign-off;
that one run, repeated alone in the same checkout, passed, and `make
vt-power-table` then passed with its misses listed. A later commit runs the
partitions' power runs one at a time beside the top's sign-off. The
hand-off package was made from that run by `make -j4 handoff
HANDOFF_RUN=rel-8` in its checkout, brought to commit 6ab0d45 (which
changes documents, run records and that schedule, none of which the
package's layouts or views are built from), and its check, with the
release checks, passed; its `release.tsv` names that commit. Later commits
add the run records, the pictures and documents.

What changed since 1.4: the swap keeps every path through a swapped cell at
a setup guard at SS, in the layout tool's timing, of the level's goal (the
start's worst slack at sign-off less 2 ps) plus 1 ps, and at least 10 ps
([recovery.mk](recovery.mk), `scripts/vt_guard.py`, which reads the goal
from the recovered level's configuration). That is 16.807 ps at the
adaptation and 23.254 ps at the top, where it was 10 ps; the slice keeps
10 ps, so its recovered layout is release 1.3's and 1.4's. The starts, the
goals, the RTL, the patches and every other stage are unchanged.

Figures of `rel-8` beside each level's start (the slice's is release
1.2's; the adaptation's and the top's were timed by sign-off and their power
runs in the working build, on the same layouts):

| Figure | Slice | Adaptation | Top |
|---|---|---|---|
| Guard at SS, ps | 10 | 16.807 | 23.254 |
| Cells swapped to RVT | 12,542 | 2,694 (544 tie cells) | 5,412 |
| LVT share, start / recovered | 32.9% / 14.7% | 28.7% / 14.4% | 40.6% / 24.2% |
| Leakage at TT, mW (goal) | 0.1564 / 0.1458 (0.14435) | 1.0368 / 1.0349 (1.03394) | 0.0177 / 0.0124 (0.00888) |
| Leakage at SS, mW (bound) | 0.4199 / 0.3212 (0.30812) | 1.0908 / 1.0733 (1.06441) | 0.1835 / 0.1334 (0.10095) |
| Leakage at FF, mW | 0.1455 / 0.1401 | 1.0345 / 1.0335 | not run / 0.0074 |
| Power at TT, mW | 75.948 / 75.497 | 79.599 / 79.579 | 527.379 / 525.296 (block) |
| Setup at SS, worst, ps (goal) | +7.43 to +7.02 (5.43) | +17.81 to +17.32 (15.81) | +24.25 to +23.45 (22.25) |
| Hold, worst, ps | +5.68 to +5.33 | +11.15 to +11.15 | +5.01 to +5.01 |
| Port skew at SS, ps (limit 33.875) | 11.72 to 11.67 | 7.65 to 7.65 | 27.93 to 27.98 |
| Clock slew at TT, ps (limit 60) | 26.7 | 28.5 | 49.4 |
| Frozen against the start's final DEF | 6 of 6, no exception; 0 moved, 0 rerouted | the same | the same |
| Sign-off verdict | SIGNOFF OPEN (goals) | SIGNOFF OPEN (goals) | SIGNOFF OPEN (levels, goals) |

Every worst slack of every mode and corner is within 2 ps of the start's,
as the goals require. The top's worst setup path at SS is the trim's gain
register to its product. The swap keeps 100 fewer cells at the adaptation
and 523 fewer at the top than release 1.4's 10 ps guard did, so the
leakage goals, already missed, are missed by a little more; the misses are
listed with their figures. Flat timing gives setup +3.5 ps and hold
+31.7 ps at SS and hold +8.4 ps at FF (the start: +3.2, +32.1 and +8.4 ps).

![The recovered adaptation](doc/images/veq_adapt_vt.png)
![The recovered top](doc/images/veq_top_vt.png)

The pictures show the cells by flavour (swapped to RVT green, LVT kept red,
RVT from the start grey, macros dark), written by `make vt-map-LEVEL` from
the working build's final DEFs, which `rel-8` repeats by sha256. No ECO
script or patch became unused: the clip ECO, the ECO stages and the
recovery all run on release 1.4's layouts, as before. The targets of
earlier releases that name their own layouts run at their commits: release
1.4's package at commit ded4953, and `make signoff-base-top` and the
packages of releases 1.2 and 1.3 at commit 9892978. The sections below
describe each release at its own commit.

## Release 1.4

Release 1.4 is commit 530dfb3, made by the release run `rel-7`
([runs/release-6.rst](runs/release-6.rst)). Its recovered slice was
`SIGNOFF OPEN`; its recovered adaptation and top were `SIGNOFF FAIL` on the
recovery's setup goal at SS, which release 1.5 meets. No hand-off package
was made from that run.

What changed since 1.3:

- Scheduler. Pending requests start in the order in which they were
  requested, and requests of one CTRL write in the order capture, pass,
  load; a repeated request of a pending kind keeps its place. The change is
  the patch [eco/sched_order.patch](eco/sched_order.patch), applied after the
  clip patch to the copy in `build/veq_top_clip/src`, with the bench's order
  test (`+test=order`, run inside `+test=lms_order`), which fails on the
  unmended RTL. The adaptation is synthesized, proved and laid out from that
  copy (`designs/veq_adapt_sched.json`); it gains three order flops.
- ADC abstract. `rx_adc.lef` obstructs M6 over the whole outline and M5
  everywhere but the pin shapes, so no signal can be routed over the ADC
  below M8. `make check-routing-layers` fails on any signal wire, via or
  patch below M8 inside the ADC's outline but for a net's landing on its own
  pin; on the routed top it finds none, so no net was routed again.
- Layouts. The adaptation is laid out anew, the top anew with the new
  abstract and the new adaptation views and then with release 1.2's clip
  ECO, and the recovery of release 1.3 runs on these starts. The slice's
  layouts are release 1.2's and 1.3's, byte for byte. `make vt-start-check`
  holds the three starts by sha256, and the recovered levels' goals follow
  release 1.3's rules from the new starts' measurements (run record, sections
  Start and Estimate).
- The adaptation's unread-input waiver names `cfg_wdata[24]` to
  `cfg_wdata[31]` one by one, so an unread bit 23:0 would fail the
  structure check.

The pictures of release 1.4's recovered adaptation and top are at commit
ded4953.

## Release 1.3

Release 1.3 is commit ef4e07d, made by the release run `rel-6`: `make
signoff` on a clean checkout with the specification's lock beside it and an
empty HOME, which rebuilt release 1.2's three layouts (their final DEFs equal
`rel-5`'s by sha256, as `make vt-start-check` requires), recovered them and
signed off the recovered levels ([runs/release-5.rst](runs/release-5.rst)).
Each level's only miss is its leakage goal, an estimate that the swap fell
short of; those misses are listed in [signoff/pending](signoff/pending) and
[checks.pending](checks.pending) with their figures, so the levels are
`SIGNOFF OPEN`. The hand-off package was made from that run by
`make -j4 handoff HANDOFF_RUN=rel-6`, and its check passed. Later commits add the flavour pictures' script, let `check-handoff` take
a run that is open, fix two faults that only CI's parallel runs show (its
bench checks ran out of memory side by side, and `make -j2 vt-layout` merged
a GDS before its DEF was written), and change documents and run records.

What changed since 1.2: on release 1.2's routed layouts, cells are swapped
from LVT to the RVT cell of the same footprint where the setup slack at SS
allows, with no cell moved and no wire changed
([recovery.mk](recovery.mk), `flow/hooks/vt_swap.tcl`). The base RTL and
bench, the clip patch and release 1.2's flow are unchanged and locked, and
make still rebuilds release 1.2's layouts and signs each off by its own
target. The recovery, its measurements, the estimate and every try are in
[runs/recovery.rst](runs/recovery.rst); its plan was reviewed before the
configurations were committed (rows R6-01 to R6-11 of
doc/design_review.rst).

- Held, never swapped: the clock network and clock gates, the port cones
  (the port and ring registers among them), the synchronizers, registers
  with less than 15 ps of hold slack at FF, and at the top the cones at the
  partitions' and the ADC's pins (the ADC's capture registers among them)
  with the logic into and out of all these registers.
- Guard band: every swapped cell keeps 10 ps of setup slack at SS in the
  layout tool's timing, which reads less slack than sign-off at every level;
  swaps on shift-mode paths under the start's worst go back.
- Order: the partitions from their final layouts, their views (one corner a
  session), then the top from the ECO'd top, timed with those views.
- Configurations: [signoff/veq_slice_vt.toml](signoff/veq_slice_vt.toml),
  [signoff/veq_adapt_vt.toml](signoff/veq_adapt_vt.toml) and
  [signoff/veq_top_vt.toml](signoff/veq_top_vt.toml), each with its level's
  locked limits and release 1.2's synthesized netlist, a frozen table
  against `rel-5`'s final DEF (logic, placement, pins, pin order, outline,
  clock tree, no exception), and goals: no cell moved, no net rerouted,
  leakage and power within the estimate committed before the first swap
  run, every worst slack within 2 ps of release 1.2's, port skew within
  2 ps.

The picture shows the slice's cells by flavour: swapped to RVT green, LVT
kept red, RVT from the start grey, macros dark. It is written by
`make vt-map-LEVEL` (`scripts/vt_map.py`) from `rel-6`'s final DEF, which
`rel-7` repeats; the pictures of release 1.3's adaptation and top are at
commit 9892978, those of release 1.4 at commit ded4953, and those of release 1.5 under
[Release 1.5](#release-15).

![The recovered slice](doc/images/veq_slice_vt.png)

Figures of `rel-6` beside release 1.2's (`rel-5`, and for leakage the power
runs of the same layouts):

| Figure | Slice | Adaptation | Top |
|---|---|---|---|
| Cells swapped to RVT | 12,542 | 3,192 (544 tie cells) | 5,841 |
| LVT share, before / after | 32.9% / 14.7% | 31.0% / 13.4% | 40.5% / 23.0% |
| Leakage at TT, mW | 0.1564 / 0.1458 | 1.0372 / 1.0347 | 0.0181 / 0.0120 |
| Leakage at SS, mW | 0.4199 / 0.3212 | 1.0943 / 1.0718 | 0.1874 / 0.1303 |
| Leakage at FF, mW | 0.1455 / 0.1401 | 1.0347 / 1.0334 | 0.0103 / 0.0071 |
| Cells' own leakage at TT | -39% | -41% | -34% |
| Leakage goal at TT (set before the swap) | 0.14435, missed | 1.03403, missed | 0.00784, missed |
| Power at TT, mW | 75.948 / 75.497 | 79.577 / 79.552 | 528.036 / 525.917 (block) |
| Setup / hold, worst, ps | +7.43 / +5.68 to +7.02 / +5.33 | +7.20 / +11.01 to +7.93 / +10.85 | +10.14 / +2.53 to +9.73 / +2.53 |
| Port skew at SS, ps (limit 33.875) | 11.72 to 11.67 | 7.59 to 7.59 | 28.08 to 28.14 |
| Clock slew at TT, ps (limit 60) | 26.7 | 27.7 | 53.3 |
| Frozen against rel-5's final DEF | 6 of 6, no exception; 0 moved, 0 rerouted | the same | the same |
| Sign-off verdict | SIGNOFF OPEN (goals) | SIGNOFF OPEN (goals) | SIGNOFF OPEN (levels, goals) |

Every worst slack of every mode and corner stays within 2 ps of release
1.2's, as the goals require; flat timing gives setup +1.8 ps and hold
+26.1 ps at SS and hold +7.7 ps at FF (+1.5, +26.4 and +7.7 ps in `rel-5`).
The memories give 82% (slice) and 99% (adaptation) of the partitions'
leakage at TT, and no swap touches them. The kit's SRAM flavour, one step
above RVT, is timed by sign-off (a trial with one cell) but not used in this
release. The ECO'd top's mutants were run twice on the working build with
the same result (96.7% / 95%, 17 and 91 survive), after the make steps that
rebuild a folder came to build it beside its place and rename it in.

`make signoff` signs off the recovered levels; `make eco-signoff` and
`make signoff-base-top` sign off release 1.2's and 1.1's tops, and the
partitions' own configurations release 1.2's partitions. CI runs each
level's recovery, the recovered configurations' `signoff run --only
lock,design,bench`, the project's own checks on the recovered levels and
the hand-off package of release 1.3.

## Release 1.2

Release 1.2 is commit 025de21, signed off by the release run `rel-5`:
`make signoff` on a clean checkout with the specification's lock beside
it and an empty HOME, which exited 0 in 135.6 minutes with `SIGNOFF PASS`
for the slice, the adaptation and the ECO'd top and every project check
passing ([runs/release-4.rst](runs/release-4.rst)). The hand-off package was
made from that run by `make -j4 handoff HANDOFF_RUN=rel-5`, and its check
passed. The base top rebuilt to release 1.1's final DEF, and the ECO to
that of `eco-clip-13`. Later commits change only documents and run
records.

What changed since 1.1: the top gained 72 sticky clip flags, one for each
position, set in every rx_clk cycle in which stage 3 of the trim clamps;
CLIP[w] at 0x0040 + 4w (w < 3), write 1 to clear, reset by an rx reset only;
ID revision 2. The specification (doc/plan.rst, *Clip flags*) and the
interface (doc/interface.rst, *Registers* and *Where requests meet*) mark
what the ECO added. The plan was reviewed before any RTL was written; its
findings are rows R5-01 to R5-13 of doc/design_review.rst. The slice, the
adaptation, and the top's pins, outline, the placement of every release 1.1
cell and its clock tree, but for the new flops on existing leaves, are
unchanged.

The base RTL and bench stay as they are and locked. The change is the patch
[eco/clip_flags.patch](eco/clip_flags.patch), which make applies to a copy
in `build/veq_top_clip/src`, synthesizes there with the base's synthesis
script, and copies into the base top's routed database by register name:
`scripts/eco_cones.py` finds the changed cones, and
`flow/hooks/eco_patch.tcl` creates the cells, joins the new flops to existing
clock leaves and scan chains 20 and 21, legalizes them with every start cell
LOCKED and routes only the touched nets. The base's clock-branch step, a
repair held to the change (`flow/hooks/eco_repair.tcl`) and the shift step
follow. The ECO's sign-off configuration is
[signoff/veq_top_clip.toml](signoff/veq_top_clip.toml): the top's locked
limits unchanged, the patched netlist as `files.synth`, a frozen table
against the base's final layout, and the size of the change as goals. The
record of the ECO's runs is [runs/eco-clip.rst](runs/eco-clip.rst).

![The ECO'd top](doc/images/veq_top_clip_route.png)

The picture is of release 1.4's ECO'd top, on the top laid out again with
the mended ADC abstract (`rel-7`'s layout); that of `eco-clip-13`, whose
final DEF `rel-5` repeats, is at commit 9892978. Figures of
`rel-5` beside release 1.1's (`rel-4`):

| Figure | Release 1.1 (rel-4) | Release 1.2 (rel-5), ECO'd top |
|---|---|---|
| Cells added / removed by the ECO | none | 1,352 added (1,092 by the patch: 107 flops and 985 gates; 260 by the repair) / 136 swept; 2,675 nets routed again |
| Start cells moved | none | none |
| Flat timing at SS, functional mode | setup +6.2 ps, hold +30.5 ps | setup +1.5 ps, hold +26.4 ps |
| Flat timing at FF | hold +7.7 ps | hold +7.7 ps |
| Flat timing, shift mode | hold +30.5 ps at SS, +7.7 ps at FF | hold +26.4 ps at SS, +7.7 ps at FF |
| Skew across the partition ports | 25.4 ps SS, 17.0 ps FF | 25.7 ps SS, 17.2 ps FF |
| ADC window margins (late / early) | SS 104.9 / 160.3 ps, FF 78.1 / 231.4 ps | unchanged |
| Scan | 24 chains shift | 24 chains shift, 107 new flops on chains 20 and 21; `check-scan-chains` passes |
| Ring hop | register to register | unchanged; `check-slice-handoff` passes |
| Reset from unknown state, netlist | passes | passes on the patched netlist |
| Sign-off setup / hold, worst over modes and corners | +16.7 / +2.5 ps | +10.1 ps (SS) / +2.5 ps (FF) |
| Port skew of rx_clk at SS / TT / FF | 28.7 / 23.6 / 21.0 ps | 28.0 / 23.0 / 20.5 ps |
| Clock slew at TT | 30.0 ps | 53.3 ps (limit 60) |
| Static IR drop of the top | 1.01% VDD / 1.14% VSS | 1.01% VDD / 1.14% VSS |
| Top's cell area, placed cells | 4,951.4 µm², 32,096 | 5,089.4 µm², 33,312 |
| Power at TT on the workload | 527.4 mW (top's own cells 38.9) | 528.0 mW (top's own cells 39.6) |
| Frozen against the base's final layout | | pins, pin order, outline, placement and clock tree kept (6 of 6); 682 start cells moved to the low threshold voltage in place |
| Equivalence | with the synthesized netlist | with the patched synthesized netlist (6 of 6), and with the patched RTL |
| Coverage, mutants | top 98.9% / 98.3%, mutants 96.7% / 95% | 98.9% / 98.3%, mutants 96.7% / 95% (17 and 91 survive, as in rel-4) |
| Lock check | not applicable (no lock beside the checkout) | passes, 0 of 49 locked files changed |
| Sign-off verdict | SIGNOFF PASS (28 passed) | SIGNOFF PASS (30 passed) |

The patched bench keeps the base's twelve runs and adds the directed clip
tests inside them (`tb/veq_tb_clip.svh` of the patch): flags of each word set
by high and low clamps, W1C bit by bit, a clear swept against a clamp of the
same position around the clearing edge, rx, tx and AHB resets, accesses in
the first cycle after each reset, and ID revision 2. Its twelve runs take
about 158 s together against the 40 s that the sign-off advises, which
slows gate-level runs and mutants.

`make signoff` signs off the ECO'd top in place of the base top;
`make signoff-base-top` signs off the base top alone, as release 1.1 did.
CI runs the patched model's tests, the ECO's `signoff run --only
lock,design,bench`, the ECO stage on the routed top, the chain check of the
ECO'd top, and the hand-off package with the ECO'd top.

## Release 1.1

Release 1.1 is commit 8055bf9, on which `rel-4` ran: `make signoff` on a
clean checkout with an empty HOME, with nothing else running. It built every
level from its RTL, signed off the slice and then the adaptation while the
top was built, then the top, each whole and with `--record` (figures in
[runs/signoff.csv](runs/signoff.csv)), and ran the project's own checks. It
ended with `verdict make signoff: PASS` after 118.5 minutes. Later commits
leave its levels' build as it was: `rel-5` rebuilt the same final layouts
of the slice, the adaptation and the base top.

| Exit criterion | Result | Run |
|---|---|---|
| Every level passes sign-off in both modes with the ADC views | slice, adaptation and top `SIGNOFF PASS` | rel-4 |
| Flat timing meets the ADC window at both bounds and corners, and the feedthrough shows three cycles in simulation and timing | met at SS and FF; 3 cycles in the bench workload and 145 of 145 bits in the flat timing | rel-4 |
| The package, built by `make handoff` from a clean checkout, and its check | complete; `check-handoff` passes | rel-4 |

Changed since 1.0:

- the top's gather registers, whose outputs are the decision ports, have a
  clock branch of their own, built by the first ECO step on the routed
  layout; the top's port skew went from 35.8 ps (open) to 28.7 ps at SS, and
  the top is signed off;
- the flow measures clock arrivals as sign-off does, and the ECO steps read
  the parasitics for each corner;
- `make signoff` exits non-zero unless every level gives `SIGNOFF PASS` and
  every project check passes, ends with one verdict line per level and
  check, and records each level whole;
- new checks of the run table (`check-table`) and of the ring hand-off
  between slices (`check-slice-handoff`), each with a planted case;
- the targets table gives every target of the specification, and the
  floorplan describes the clock tree and the congestion at the middle
  channel's east end.

The records are [runs/clock-arrivals.rst](runs/clock-arrivals.rst),
[runs/clock-branch.rst](runs/clock-branch.rst) and
[runs/release-3.rst](runs/release-3.rst).

## Release 1.0

Release 1.0 is commit 3ecaba9, on which `rel-3` ran: `make signoff` on a
clean checkout with an empty HOME, which built every level from its RTL,
signed off the slice and the adaptation side by side and then the top, each
whole and with `--record`, and ran the project's own checks.

| Exit criterion | Result | Run |
|---|---|---|
| Every level passes sign-off in both modes with the ADC views | slice and adaptation `SIGNOFF PASS`; the top passes every check but clocks, which is open on the port skew of the gather registers (35.8 ps at SS against 33.875 ps), so it is not signed off | rel-3 |
| Flat timing meets the ADC window at both bounds and corners, and the feedthrough shows three cycles in simulation and timing | met at SS and FF; 3 cycles in the bench workload and 145 of 145 bits in the flat timing | rel-3 |
| The package, built by `make handoff` from a clean checkout, and its check | complete; `check-handoff` passes | rel-3 |

Open at that release: the top's port skew (35.8 ps at SS), closed in
release 1.1. The records of the last repairs and of the release run are
[runs/closure-2.rst](runs/closure-2.rst) and
[runs/release-2.rst](runs/release-2.rst).
