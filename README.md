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

## Targets and results

Figures come from the clean-clone CI build at commit 1499f03 (`ci-8` in
[runs/table.csv](runs/table.csv)), which is the layout of every level at
commit a7a5a60, and from sign-off runs with `--only` on the same layouts
(`route-22`, `grid-2`), unless the row names another run. No level has a
whole sign-off run on these layouts, so none is signed off at this commit.
The slice's `SIGNOFF PASS` (`signoff-slice-1`) was on the six-bank layout
before this round.

| Target | Limit | Measured | Run |
|---|---|---|---|
| rx_clk, tx_clk | 677.5 ps (1.476 GHz) | slice +5.2 / +5.2 ps (SS setup / hold), FF hold +9.7; adaptation +6.0 / +11.1, FF hold +11.2; top +12.0 / +3.7, FF hold +1.9 in the flow; top sign-off slack +15.3 / +0.7 ps | ci-8, route-22 |
| Flat timing across both levels | no negative slack | SS setup +6.2 ps, SS hold +4.1 ps; shift mode at FF misses hold by 4.21 ps at the head of chain 21 (open) | ci-8, `make check-flat-timing` |
| Clock skew across the partition ports | at most 33.875 ps | within the bound at SS and FF | ci-8 |
| ADC window, both bounds at both corners | 60 to 237 ps after clk_div | met; margins 106.7 ps (late) and 129.3 ps (early) at SS | ci-8 |
| Decisions per cycle | 72 | 72 | bench workload |
| LMS cycles per position | at most 2.0 | 2.0, also in the four directed streams and during a MU write | bench workload, lms_directed |
| ADC pins to decisions | at most 16 cycles | 15 | bench workload |
| Transmit feedthrough | exactly 3 cycles | 3 in simulation; 145 of 145 bits pass three one-cycle stages in timing | bench workload, ci-8 |
| Coverage | 90% of lines and branches | slice 100% / 100%, adaptation 98.9% / 98.8%, top 98.9% / 98.3% | function runs before the directed LMS runs were merged |
| SLVT share | at most 25% of cells | 0% | `make check-slvt` |
| Master banks | eight at every SPAN, 12 SRAMs in the block | eight banks, 12 SRAMs | synthesis at c1cc218 |
| Outline | 146,520 to 146,521 µm² | 498.776 x 293.760 um (146,520 µm², 1.70:1) | `flow/floorplan.py` |
| Routing | partitions M1-M6, top M1-M7 | held; 0 router violations at every level | `make check-routing-layers` |
| Static IR drop | 1.5% top, 0.5% a partition | top 1.35% VDD / 1.32% VSS, slice 0.25%, adaptation 0.46%, on the six-bank layouts with the cut supply pins; not measured on the eight-bank adaptation | grid-2, ir-2 (runs/power-grid.rst) |
| Hold buffers at the top | as few as the paths need | 887 (5,619 in ci-6) | route-21 |
| Sign-off | SIGNOFF PASS at every level | no whole run on these layouts; the top's `--only` runs pass slack and clocks and fail electrical on one scan slew | route-22 |

SPAN is 4. The first synthesis of the slice gave 44,595, 49,637, 57,792,
67,588 and 80,803 cells at SPAN 2 to 6, and SPAN 4 is nearest the planned
58,000 ([runs/tree-trial.rst](runs/tree-trial.rst)). Synthesis of the frozen
RTL gives 58,534 cells a slice; after scan, the clock trees and repair the
slice holds 69,047 placed cells, the adaptation 14,644 and the top
36,923 (5,619 of them hold buffers), about 327,800 in all with four slices.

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
specification's limits, the unit benches, the testbench and function checks
of each level, synthesis and equivalence, the layout of every level at full
size, early sign-off on every placed level, and the floorplan and flow
checks. It ends with a line `N passed, N failed`.

## Make targets

| Target | What it does |
|---|---|
| `make synth-LEVEL` | synthesize a level (`veq_slice`, `veq_adapt`, `veq_top`) |
| `make flow-LEVEL` | floorplan, placement, clock tree, routing and GDS of a level |
| `make views-LEVEL` | a partition's abstract LEF and Liberty views |
| `make equiv-LEVEL` | prove the level's netlist equal to its RTL |
| `make function-LEVEL` | testbench and function checks of the sign-off command |
| `make check-reset`, `check-slvt`, `check-flat-timing`, `check-scan`, `check-scan-chains`, `check-routing-layers`, `check-floorplan`, `check-power-sources`, `check-pin-feeds`, `check-handoff` | the project's own checks |
| `make handoff` | the integration package and its check |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off |
| `make ci` | the CI steps |

## What is closed and what is open

The RTL was frozen at commit 1df69b4 and reopened for the adaptation at
commit c1cc218, which builds all eight master banks and takes MU when a pass
starts. The die outline is derived from the measured partition areas in the
specification (section Outline) and is unchanged. Closed, in the layouts
built at commit 1499f03:

- the specification, the interface, the reference model and its vectors;
- the RTL of every level, its unit benches and the top-level testbench, whose
  runs pass on the RTL of every level, with coverage and mutants in CI; the
  bench reads back a whole capture, judges the decisions inside register
  change windows, tests every reset at its minimum length with an access in
  the first cycle after it, and trains four directed symbol streams;
- synthesis of every level, proved equal to its RTL;
- floorplan, power grids, scan, clock trees, routing, fill and GDS at full
  size for every level, with no router violation and timing met at SS and
  FF in the flow; every scan input has a port buffer, and the partitions'
  supply pins are cut to the top's strap crossings;
- the integration package with its check;
- flat timing across the levels in both modes at SS and FF (one listed miss),
  the skew across the partition ports, the ADC window and the three-cycle
  transmit path, the scan shift, the chain structure, the routing layers,
  the reset check, the SLVT share, the bump feed points and the supply
  pieces, each with a planted case that it fails on.

Open, each listed in [signoff/pending](signoff/pending) or
[checks.pending](checks.pending):

- no whole sign-off run has been made on the eight-bank layouts, at any
  level. The top's earlier whole run was stopped by the machine's memory
  limit after its lvs check, with other jobs running, so the top has no
  figures in runs/signoff.csv;
- the top's electrical check fails on one scan input: the SI pin of
  u_ring_close.carry_out[31] in the west strip sees 0.38 ns of slew at FF
  against 0.32 ns;
- the flat timing misses shift-mode hold by 4.21 ps at FF at the head of
  chain 21, where the sign-off's own slack check gave +0.7 ps;
- the static drop has not been measured on the eight-bank adaptation;
- surviving mutants: adaptation 97 (the step register's enable, which
  reloads a value that cannot change before use, because the error is held
  for both cycles of a position and MU is fixed for the pass), top 17 (the
  capture multiplexer's reset, which changes nothing that the interface
  defines) and 91 (a broadcast lane select bit that is always 0 at SPAN 4).
  The adaptation's write-stage compare is never reached in a pass, since
  reads of one word are an even number of cycles apart;
- the release 1.0 tag waits for the whole sign-off runs;
- no metal fill beyond the fill cells is drawn (doc/integration.rst says what
  the chip must add).

The integration package is built by `make handoff` into build/handoff and
checked by `make check-handoff`; see [doc/integration.rst](doc/integration.rst).
