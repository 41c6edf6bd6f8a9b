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

Figures come from the CI build at commit 67ff4d5 (run `ci-3` in
[runs/table.csv](runs/table.csv)), unless the row names another run. The
design is **not signed off**: no level has given `SIGNOFF PASS` yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| rx_clk, tx_clk | 677.5 ps (1.476 GHz) | every level meets setup and hold at SS and FF in its final timing: slice +11.9 / +0.3 ps (SS setup / hold), adaptation +6.6 / +16.4, top +6.5 / +24.5; FF hold +6.2, +7.7, +7.7 | ci-3 |
| Flat timing across both levels, extracted parasitics | no negative slack | SS setup +6.5 ps, SS hold +16.6 ps, FF hold +4.4 ps, shift mode met | ci-3, `make check-flat-timing` |
| ADC window, both bounds at both corners | 60 to 237 ps after clk_div | met; least margin 76.6 ps (late bound at FF) | ci-3 |
| Decisions per cycle | 72 | 72 | bench workload |
| LMS cycles per position | at most 2.0 | 2.0 | bench workload |
| ADC pins to decisions | at most 16 cycles | 15 | bench workload |
| Transmit feedthrough | exactly 3 cycles | 3 in simulation; 145 of 145 bits pass three one-cycle stages in timing | bench workload, ci-3 |
| SLVT share | at most 25% of cells | 0% | ci-3, `make check-slvt` |
| Partition utilization at start | 62% | slice 61.9%, adaptation 61.4% | place-2 |
| Channels | at most 12 um | 11.46 to 11.88 um | ci-3, `make check-floorplan` |
| Outline | about 1.7:1, long side east-west | 498.776 x 293.760 um (1.70:1) | route-3 |
| Routing | partitions M1-M6, top M1-M7 | held; 0 router violations at every level | ci-3 |
| Static IR drop | 1.5% top, 0.5% a partition | adaptation 1.27% (fails); slice and top not analysed | signoff-adapt-1 |
| Sign-off | SIGNOFF PASS at every level | adaptation SIGNOFF FAIL (slack, DRC, LVS, bench, coverage, gate-level simulation and mutants pass); slice and top not run whole | signoff-adapt-1 |

SPAN is 4. The first synthesis of the slice gave 44,595, 49,637, 57,792,
67,588 and 80,803 cells at SPAN 2 to 6, and SPAN 4 is nearest the planned
58,000 ([runs/tree-trial.rst](runs/tree-trial.rst)). Synthesis gives 58,858
cells a slice, 12,636 for the adaptation and 25,982 for the top; after scan,
the clock trees and repair the final netlists hold 69,028, 15,419 and 33,716
cells, about 325,000 in all with four slices.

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
| `make check-reset`, `check-slvt`, `check-flat-timing`, `check-scan`, `check-floorplan` | the project's own checks |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off |
| `make ci` | the CI steps |

## What is closed and what is open

Closed, in the CI build at commit 67ff4d5:

- the specification, the interface, the reference model and its vectors;
- the RTL of every level, its unit benches and the top-level testbench, whose
  twelve runs pass on the RTL of every level;
- synthesis of every level, proved equal to its RTL;
- floorplan, power grid, scan, clock trees, routing and GDS at full size for
  every level, with no router violation and timing met at SS and FF;
- flat timing across the levels, the ADC window and the three-cycle transmit
  path, the scan shift through all 24 chains, the four-state reset check and
  the SLVT share;
- early sign-off of every placed level, with one listed item at the top.

Open, each listed in [signoff/pending](signoff/pending) where the sign-off
command reports it:

- whole sign-off runs of the slice and the top have not been made;
- the adaptation's static drop (1.27% against 0.5%), its clock slew at the
  gated bank registers (103 ps at TT against 60 ps) and port skew, and its
  recorded figures;
- 144 inputs of the top's ring-close register that the slice's timing view
  leaves without an arc;
- the benches catch enough mutants at every level, but the survivors still
  need better tests: in the adaptation the rounding clamp of a live value and
  a step register loaded outside a valid position, in the slice a live
  entry's clock-gate enable during reset, and at the top the capture
  multiplexer's reset, one broadcast lane select and a bank write enable. Two
  earlier mutant runs of the top failed once without any mutant, with 176 of
  192 impulse blocks compared in the vectors run, and the cause is not known;
- the top's static drop and the dense plate over the ADC have not been
  analysed, and no metal fill is drawn;
- coverage in CI and the RTL freeze, with the outline derived from the
  measured areas, have not been declared.
