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

Figures from the third whole sign-off run (runs/r05_first_signoff.rst and runs/signoff.csv) on the layout of commit 9dc58fc, unless noted.

| target | limit | measured |
|---|---|---|
| core clock, slow corner with 5% OCV, 235 ps | 7.843 ns | setup +0.67 ns in func (slow), hold +0.06 ns (fast) |
| test modes (shift, capture) | no negative slack | hold -0.14 ns at the register port (fast), open |
| core-net transition | 1.2 ns | 32 pins over in sign-off's extraction (worst 1.72 ns), open |
| hold buffers | under 2% of cell area | 0.03% (scripts/check_hold_share.py) |
| static IR drop | 2% per rail | pass |
| DRC, LVS, routing, antennas | clean | clean |
| outline | L within 7 mm2 | 5.70 mm2 of L, 3,150 x 2,102 um die |
| utilization | 62% at the start | 62.0% at the floorplan, 68.6% routed |
| block period (bench_block_cycles) | 26,000 cycles (stated for 12 lanes) | 49,530 at LANES 6, open |
| branch coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.8%; 29 of 30 and 18 of 20 |

## Status

The design is not signed off. RTL, testbench, model, constraints and the flow to GDS are in place, and CI runs the function checks, the flow through the final stage, the early sign-off run, equivalence of the routed netlist, the scan shift and four-state reset simulations and the floorplan check. Open: slew in sign-off's extraction, test-mode hold at the register port (a flow fix is committed but not re-run through sign-off), the structure and crossing listings added after the last run, and the throughput goal, which the lock states for 12 lanes while LANES is 6 (doc/plan.rst, Size). The RTL is frozen at commit 54e4a40. The cold-grade ECO is not started.

## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- runs/: the table of runs and a record of each run that decided something.

## Building and testing

The tools the project needs are the installed `signoff` command (the project's
sign-off), a synthesis tool, a place-and-route tool that takes OpenROAD's Tcl, a
simulator, an equivalence checker, OpenROAD, KLayout, Verilator and Python 3.
tools/README.rst names the tools, their versions and which one runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the flow at full size, the early sign-off run on the placed design, equivalence of the last netlist, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, each rerun only when its inputs change |
| `make signoff` | every stage to GDS from a clean checkout, then the whole sign-off run and the project's own checks |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
