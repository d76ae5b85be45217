# ppc_rx

`ppc_rx` is the 24-element phase-conjugation array receiver of an underwater
acoustic modem SoC, in IHP SG13G2 at 127.5 MHz. Six bank pairs, each with a
512x64 delay-line SRAM and a 512x64 channel-estimate SRAM, feed complex MAC lanes
that convolve every hydrophone's samples with its time-reversed conjugate channel
estimate. An adder tree sums the 24 elements, a fractionally spaced DFE with a
second-order PLL slices QPSK, and after every 8-symbol block a re-estimator
predicts each element from the decisions and writes block-LMS corrections back.
Samples enter on a 64-bit AXI4-Stream, soft symbols leave on a 32-bit
AXI4-Stream, and a request/acknowledge register port on its own clock holds the
gains and status. The block is one flat level with an L-shaped outline.

![placed layout](doc/layout.png)

## Targets and results

Figures from the fourth whole sign-off run (runs/r06_routed_repair_signoff.rst
and runs/signoff.csv) on the layout of commit 5eb829f, unless noted. The
verdict was `SIGNOFF OPEN`: 28 checks pass, and only the throughput goal is
open.

| target | limit | measured |
|---|---|---|
| core clock, slow corner with 5% OCV, 235 ps | 7.843 ns | setup +0.579 ns in func (slow), hold +0.076 ns (fast) |
| test modes (shift, capture) | no negative slack | hold +0.100 ns (fast), output hold +0.098 ns |
| core-net transition | 1.2 ns | 0 pins over; worst 1.073 ns (slow) |
| clock-pin slew at typical | 150 ps | 89.3 ps |
| skew within a gate group, slow corner | 150 ps | 137.4 ps slow, 128.4 ps fast (flow's clock report, extracted) |
| hold buffers | under 2% of cell area | 0.03% (scripts/check_hold_share.py) |
| static IR drop | 2% per rail | VDD 0.039%, VSS 0.041% |
| DRC, LVS, routing, antennas | clean | clean |
| outline | L within 7 mm2 | 5.70 mm2 of L, 3,150 x 2,102 um die |
| utilization over the L | 62% at the start | 62.0% at the floorplan, 68.8% placed, 69.9% routed |
| block period (bench_block_cycles) | 26,000 cycles (stated for 12 lanes) | 49,530 at LANES 6, open |
| line and branch coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% and 99.8%; 29 of 30 and 18 of 20 |

## Status

The design is not signed off: the sign-off command passes every check but
the throughput goal, which the lock states for 12 lanes while LANES is 6
(doc/plan.rst, Size; listed in signoff/pending). RTL, testbench, model,
constraints and the flow to GDS are in place. The flow ends with a repair
stage on the routed database, timed on OpenRCX extraction, that mends slew,
hold and gate-group skew. The project's own checks pass on this layout:
layout gate, hold-buffer share, floorplan, TopMetal2 (TM2.bR), equivalence of
the final netlist, the scan shift through all eight chains of the final
netlist, the four-state reset check, and the clock report. The RTL is frozen at commit 54e4a40
(doc/plan.rst, RTL freeze). The cold-grade ECO is not started.

## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/integration.rst: integration notes for the chip (outline and keep-outs,
  pins, supplies and IR share, clocks, resets, test, views, the two revisions).
- runs/: the table of runs and a record of each run that decided something.

## Building and testing

The tools the project needs are the installed `signoff` command (the project's
sign-off), a synthesis tool, a place-and-route tool that takes OpenROAD's Tcl, a
simulator, an equivalence checker, OpenROAD, KLayout, Verilator and Python 3.
tools/README.rst names the tools, their versions and which one runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the flow at full size to the final stage, the layout gate and hold-buffer share, the early sign-off run on the placed design, equivalence of the last netlist, the floorplan check and its self-test, the scan shift and the four-state reset check |
| `make synth`, `make floorplan`, `make place`, ... `make final` | the flow stage by stage (synth, floorplan, place, cts, route, repair, final), each rerun only when its inputs change |
| `make signoff` | every stage to GDS from a clean checkout, then the whole sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
