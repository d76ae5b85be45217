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

Release 1.2 delivers two revisions for the next stepping, a full-mask spin.
The base revision `ppc_rx_12` is laid out again from the frozen RTL with 153
spare-cell clusters, 3,062 shared tie cells in place of 15,368, and scan
chains that end on control registers, and its flow times the test modes
(plan, Next stepping). The cold-grade revision `ppc_rx_cold_12` is the
cold-grade ECO, unchanged, on base 1.2's routed database (hold uncertainty
60 ps, transition 0.8 ns). Both keep release 1.1's outline, pins and pin
order, SRAM places and grid. doc/release.rst gives every release.

Release 1.2's sign-off figures come from `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 1428a88, which built and signed off both
revisions (runs/r25). Release 1.1's come from runs/r18 (commit eae9e0e).
Skew, hold cells, spares, ties and touched cells come from the flow's reports
and the project's checks of the same builds.

| target | limit (base / cold) | base 1.1 (r18) | base 1.2 (r25) | cold 1.1 (r18) | cold 1.2 (r25) |
|---|---|---|---|---|---|
| func setup, slow corner, 5% OCV, 235 ps | no negative slack | +0.579 ns | +0.753 ns | +0.347 ns | +0.750 ns |
| func hold, fast corner | 40 / 60 ps uncertainty | +0.076 ns | +0.076 ns | +0.056 ns | +0.056 ns |
| shift and capture setup, slow / hold, fast | no negative slack | +17.779 / +0.098 ns | +17.480 / +0.080 ns | +17.793 / +0.078 ns | +17.521 / +0.065 ns |
| core-net transition | 1.2 / 0.8 ns | worst 1.073 ns, 0 over | worst 1.046 ns, 0 over | worst 0.688 ns, 0 over | worst 0.692 ns, 0 over |
| clock-pin slew at typical | 150 ps | 89.3 ps | 85.3 ps | 92.2 ps | 85.4 ps |
| skew within a gate group, slow / fast (flow) | 150 ps | 138.3 / 126.1 ps | 145.0 / 123.8 ps | 125.4 / 117.1 ps | 147.2 / 117.2 ps |
| hold buffers | under 2% of cell area | 0.03% (84 cells) | 0.39% (1,046 cells) | 0.03% (86 cells) | 0.41% (1,086 cells) |
| static IR drop, fed at TopMetal2 crossings, VDD / VSS | 2% per rail | 0.042% / 0.041% | 0.057% / 0.038% | 0.042% / 0.041% | 0.057% / 0.038% |
| DRC, LVS, routing, antennas | clean | clean | clean | clean | clean |
| parasitics on every loaded net | every net | pass | pass (1 net split in r22, before the wire order) | pass | pass (the same) |
| four-state reset check, layout netlist | no unknown control output | pass | pass | pass | pass |
| scan shift from the chain view | every chain | pass | pass, 8 chains | pass | pass, 8 chains |
| spare clusters / tie cells | | none / 15,368 | 153 (2,142 cells, 1.49%) / 3,062 | none / 15,368 | the base's, untouched |
| cells touched by the ECO | 3,000 | | | 726 | 818 (409 added, 409 resized) |
| cell area (standard cells) / placed cells | | 2.005 mm2 / 125,758 | 1.953 mm2 / 115,603 | 2.008 mm2 / 126,053 | 1.957 mm2 / 116,012 |
| utilization of the L (cells and SRAMs over the core) | | 60.1% | 59.3% | 60.2% | 59.4% |
| power on the workload, typical | | 151.9 mW | 154.9 mW | 151.9 mW | 154.9 mW |
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| outline, die bounding box | L within 7 mm2; 6,650,000 um2 | 5.70 mm2 of L; 6,619,788 um2 | frozen (0 changes against base 1.0) | frozen | frozen |
| block period (bench_block_cycles) | 52,000 cycles at six lanes | 49,530 | 49,530 | 49,530 | 49,530 |
| line and branch coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% and 99.8%; 29 of 30 and 18 of 20 | same RTL | same RTL | same RTL |

Gate-group skew of each group, slow / fast, from the flow's clock report:

| group | base 1.1 | base 1.2 | cold 1.1 | cold 1.2 |
|---|---|---|---|---|
| core_clk (registers behind no gate) | 138.3 / 126.1 ps | 145.0 / 123.8 ps | 125.4 / 117.1 ps | 147.2 / 117.2 ps |
| pair 0 lanes | 50.7 / 48.6 ps | 29.5 / 28.9 ps | 57.5 / 50.0 ps | 30.2 / 28.9 ps |
| pair 1 lanes | 60.9 / 49.3 ps | 32.1 / 17.1 ps | 60.4 / 49.1 ps | 31.1 / 17.0 ps |
| pair 2 lanes | 64.3 / 34.6 ps | 53.2 / 26.7 ps | 63.5 / 34.4 ps | 53.2 / 27.2 ps |
| pair 3 lanes | 39.3 / 27.9 ps | 38.5 / 30.0 ps | 39.4 / 28.0 ps | 38.8 / 29.9 ps |
| pair 4 lanes | 50.8 / 37.2 ps | 62.7 / 34.1 ps | 52.7 / 37.2 ps | 62.9 / 33.7 ps |
| pair 5 lanes | 104.3 / 34.6 ps | 63.1 / 31.0 ps | 101.0 / 33.7 ps | 64.6 / 31.6 ps |
| reg_clk | 14.0 / 11.7 ps | 7.0 / 3.1 ps | 13.9 / 11.7 ps | 6.9 / 3.2 ps |

The SRAM gates drive one clock pin each and have no skew.

The flow's timer and sign-off's agree within 2 ps on every worst setup and
hold that ends at a register or an SRAM on release 1.1's layouts (runs/r13,
commit 304e2d2) and within 3 ps on its release run (runs/r18, eae9e0e). From
base 1.2 the flow corrects the hold budget of each output port whose
reference pin it takes late, and then reads within 1 ps of sign-off at fast
on base 1.0 (plan, Test modes in the flow); on base 1.2 it reads test-mode
hold +0.078 ns where sign-off reads +0.080 ns (runs/r19, r22).

## Status

Release 1.2 is signed off. A clean checkout of commit 1428a88 built both
revisions and ran `make signoff SIGNOFF_FLAGS=--release` (runs/r25): base 1.2
and cold 1.2 each ended SIGNOFF PASS under the release bars, with
signoff/pending empty, and every own check passed on both layout netlists:
the layout gate in every mode, the hold-buffer share, the floorplan check
with spares and ties, the touched-cell check, the TopMetal2 check,
equivalence, the scan shift from the chain view and the four-state check.

The first clean-checkout run of these layouts (runs/r22) failed parasitics
on both revisions: OpenRCX, which the sign-off command runs for its
parasitics, left one pin of a spare cluster's tie net (`spare_138_inv0/A` on
`tie_low_479_net`) on a node of its own, although the wires join. It reads a
net's paths in the order the DEF lists them, and the same paths in another
order extract whole (runs/r24). The final DEFs now list each net with a
four-way junction in connection order (doc/plan.rst, Wire order), which
changes no shape; `make test-wire-order` shows the split as routed and the
joined net in order.

`make views` built both revisions' views from the development build, whose
layouts are byte-identical to the clean checkout's, and `make check-views`
passed (worst model difference 11.2 ps against 20 ps). `make releases`
rebuilt releases 1.0 and 1.1 with byte-identical DEFs (runs/r23, and again
in the clean checkout of runs/r25). `.ci/run`
on a fresh clone of commit 1428a88, with an empty HOME, passed all 33 steps in
21.3 minutes (tools/README.rst).

Weak points: the core_clk gate group's skew at slow is 145.0 ps on base 1.2
and 147.2 ps on cold 1.2, margins of 5 and 2.8 ps against 150 ps. Base 1.2
has 1,046 hold cells against 84 in release 1.1, 619 of them added by the
routed repair in func; we did not trace which clock arrivals they answer. A removed spare cluster is found
by the floorplan check only through the gap in the cluster numbers. The
four-state check holds the streams idle. The wire order's rule is drawn from
the one split net seen; a net that the extractor misreads in another pattern
would show first in the sign-off command's parasitics check, since the flow
does not test its own extraction for split nets. The kit's extra DRC rules and the
density check were not run. The RTL is frozen at commit 54e4a40 (doc/plan.rst,
RTL freeze).


## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/release.rst: releases 1.2, 1.1 and 1.0, their contents, figures, how the earlier ones are rebuilt and what was not run.
- doc/integration.rst: integration notes for the chip (outline and keep-outs,
  pins, supplies and IR share, clocks, resets, test, scan chains, views, the
  revisions).
- runs/: the table of runs and a record of each run that decided something.

## Building and testing

The tools the project needs are the installed `signoff` command (the project's
sign-off), a synthesis tool, a place-and-route tool that takes OpenROAD's Tcl, a
simulator, an equivalence checker, OpenROAD, KLayout, Verilator and Python 3.
tools/README.rst names the tools, their versions and which one runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, base 1.2 from synthesis to the final stage and the early sign-off run on its placement, the cold-grade ECO on it, and on both 1.2 revisions the layout gate in every mode, hold-buffer share, floorplan check with spares and ties, touched cells, split-net wiring, equivalence, scan shift from the chain view and the four-state check, then the self-tests of the own checks and the wire order case; steps run side by side as a graph (tools/README.rst) |
| `make synth`, `make floorplan` | synthesis and base 1.0's floorplan, which base 1.2 starts from |
| `make place-12`, ... `make final-12`, `make gds-12` | base 1.2 stage by stage (place, cts, route, repair, final) in `build/ppc_rx_12`, each rerun only when its inputs change |
| `make eco-12`, `make eco-12-gds` | the cold-grade ECO on base 1.2, to `build/ppc_rx_cold_12` |
| `make signoff` | release 1.2 from a clean checkout: base 1.0's final DEF (the frozen start), base 1.2, cold 1.2 and their GDS, then each revision's whole sign-off run and the project's own checks (`make signoff-base-12`, `make signoff-cold-12`) |
| `make releases` | releases 1.0 and 1.1 rebuilt in this checkout, their four final DEFs compared with the released ones; `make signoff-base`, `signoff-cold`, `signoff-base-11` and `signoff-cold-11` sign them off |
| `make spare-trial`, `spare-trial-layers`, `spare-trial-equiv` | the spare-cell trial, a metal-only ECO on base 1.2 that is not released, its layer comparison and equivalence |
| `make views` | the hand-off views of release 1.2's revisions in `build/views` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, scan chain view), read back by `make check-views` |
| `make timer-compare TIMER_REV=...` | the flow's worst slack per mode and corner beside the revision's last sign-off run |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
