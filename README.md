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

Release 1.3 delivers two revisions for the next stepping, a full-mask spin.
The base revision `ppc_rx_13` is laid out again from the frozen RTL with base
1.2's spares, shared ties and chain ends, and with a clock tree built from
the floorplan: a spine in the channels and a rib along each logic band feed
11 taps and the six lane gates, whose trees have buf_2 leaves under the
fanout limit of 8, evened out on the global routes, in the routed repair and
in a trim stage on the repair's own wires (doc/plan.rst, Power recovery).
The cold-grade revision `ppc_rx_cold_13` is the cold-grade ECO, unchanged,
on base 1.3's routed database with the tree held (hold uncertainty 60 ps,
transition 0.8 ns). Both keep release 1.1's outline, pins and pin order,
SRAM places and grid. doc/release.rst gives every release.

Release 1.3's sign-off figures come from `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 44ad76c, whose layouts are those of commit
245294b (runs/r31); release 1.2's from runs/r25 (commit 1428a88). Skew,
insertion, hold cells and touched cells come from the flow's reports and the
project's checks of the same layouts.

| target | limit (base / cold) | base 1.2 (r25) | base 1.3 (r31) | cold 1.2 (r25) | cold 1.3 (r31) |
|---|---|---|---|---|---|
| func setup, slow corner, 5% OCV, 235 ps (sign-off) | no negative slack; +0.30 ns for release 1.3 | +0.753 ns | +0.416 ns | +0.750 ns | +0.416 ns |
| func hold, fast corner (sign-off) | 40 / 60 ps uncertainty | +0.076 ns | +0.076 ns | +0.056 ns | +0.069 ns |
| core_clk gate-group skew, slow / fast (flow) | 150 ps; 110 ps for release 1.3 | 145.0 / 123.8 ps | 119.7 / 120.2 ps | 147.2 / 117.2 ps | 122.0 / 119.9 ps |
| core_clk mean insertion, slow / fast (flow) | below base 1.2's for release 1.3 | 2.188 / 1.015 ns | 2.229 / 0.969 ns | 2.196 / 1.019 ns | 2.236 / 0.972 ns |
| hold cells (share of cell area) | 2%; 300 cells for base 1.3 | 1,046 (0.39%) | 161 (0.06%) | 1,086 (0.41%) | 793 (0.30%) |
| standard-cell area | 1,952,819 um2 for release 1.3 | 1,952,819 um2 | 1,949,444 um2 | 1,957,308 um2 | 1,956,061 um2 |
| cells touched by the ECO | 3,000 | | | 818 (409 added, 409 resized) | 1,107 (762 added, 345 resized); 0 spares and ties |
| power on the workload, typical (sign-off) | 147.1 mW for release 1.3 | 154.9 mW | 151.96 mW | 154.9 mW | 151.99 mW |
| of it clock network / registers / combinational / SRAMs | clock below base 1.2's for release 1.3 | 38.6 / 83.2 / 13.1 / 20.0 mW | 36.0 / 82.4 / 13.6 / 20.0 mW | 38.6 / 83.1 / 13.3 / 20.0 mW | 36.1 / 82.4 / 13.6 / 20.0 mW |
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS (record FAIL in the make run, PASS alone after the row was added) |

Gate-group skew and mean insertion of each group from the flow's clock
report. Each cell gives skew (slow / fast), then mean insertion (slow / fast).

| group | base 1.2 | base 1.3 | cold 1.2 | cold 1.3 |
|---|---|---|---|---|
| core_clk (registers behind no gate) | 145.0 / 123.8 ps, 2.188 / 1.015 ns | 119.7 / 120.2 ps, 2.229 / 0.969 ns | 147.2 / 117.2 ps, 2.196 / 1.019 ns | 122.0 / 119.9 ps, 2.236 / 0.972 ns |
| pair 0 lanes | 29.5 / 28.9 ps, 2.177 / 1.006 ns | 98.0 / 34.2 ps, 2.298 / 0.925 ns | 30.2 / 28.9 ps, 2.184 / 1.009 ns | 102.0 / 35.8 ps, 2.310 / 0.929 ns |
| pair 1 lanes | 32.1 / 17.1 ps, 2.150 / 0.965 ns | 58.6 / 50.4 ps, 2.294 / 0.966 ns | 31.1 / 17.0 ps, 2.158 / 0.969 ns | 59.1 / 50.4 ps, 2.304 / 0.970 ns |
| pair 2 lanes | 53.2 / 26.7 ps, 2.221 / 1.048 ns | 65.4 / 41.9 ps, 2.267 / 0.987 ns | 53.2 / 27.2 ps, 2.237 / 1.055 ns | 65.5 / 41.9 ps, 2.268 / 0.987 ns |
| pair 3 lanes | 38.5 / 30.0 ps, 2.190 / 1.015 ns | 41.3 / 21.3 ps, 2.236 / 0.982 ns | 38.8 / 29.9 ps, 2.199 / 1.019 ns | 39.8 / 20.9 ps, 2.243 / 0.985 ns |
| pair 4 lanes | 62.7 / 34.1 ps, 2.226 / 1.046 ns | 67.3 / 29.0 ps, 2.245 / 0.939 ns | 62.9 / 33.7 ps, 2.229 / 1.047 ns | 65.7 / 27.9 ps, 2.252 / 0.942 ns |
| pair 5 lanes | 63.1 / 31.0 ps, 2.206 / 1.035 ns | 68.1 / 37.8 ps, 2.273 / 0.958 ns | 64.6 / 31.6 ps, 2.236 / 1.051 ns | 65.1 / 37.9 ps, 2.285 / 0.962 ns |
| reg_clk | 7.0 / 3.1 ps, 2.378 / 1.012 ns | 18.0 / 10.0 ps, 2.415 / 1.013 ns | 6.9 / 3.2 ps, 2.377 / 1.012 ns | 15.5 / 9.1 ps, 2.415 / 1.013 ns |
| SRAM clock pins (15 groups), insertion | 1.060 to 1.177 / 0.488 to 0.591 ns | 0.665 to 1.087 / 0.290 to 0.503 ns | 1.055 to 1.175 / 0.484 to 0.590 ns | 0.668 to 1.094 / 0.292 to 0.507 ns |

The SRAM gates drive one clock pin each and have no skew.

## Status

In one `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
44ad76c (layouts of 245294b), base 1.3 ended SIGNOFF PASS under the release
bars and every own check of both revisions passed; cold 1.3 failed only
sign-off's record check, for want of its `eco_cells` row in
runs/signoff.csv. Commit 5a74423 adds that row from the run's own figure,
and cold 1.3's sign-off command, run again under the release bars on the
same checkout, ended SIGNOFF PASS (runs/r31). Release 1.3 is not
closed: its targets for skew, insertion, power and CI time are missed and
stand in signoff/pending with their figures. After the release, on its
layouts, the kit's extra DRC rules found no marker on either revision's GDS,
base 1.3's hold cells were traced, the third power attempt was measured and
not taken, and releases 1.0 to 1.2 were rebuilt byte for byte (runs/r32).
Release 1.2 (release commit ab55442) stays the last release with every
target met.

What is closed:

- Power breakdown of release 1.2 by unit and by class from sign-off's own
  power results, summing to its `power_mw` (runs/r26), and of both 1.3
  revisions (runs/r31): the clock network falls from 38.6 to 36.0 mW.
- Hold cells of base 1.2 traced (runs/r27): 444 answered the SRAM inputs and
  only 12 ends would miss the margin without them. Base 1.3 repairs only the
  ends under its margin and has 161 hold cells, traced on the release
  layout (runs/r32): 119 on scan links between gate groups whose mean
  arrivals differ by about 45 ps at fast, 27 on register-port paths, 9 on
  short paths across groups, 5 on skew within a group, 1 on a port budget,
  and none on an SRAM input.
- A clock tree built from the floorplan, under the fanout limit of 8
  (doc/plan.rst, Power recovery; runs/r28, r31); every SRAM keeps a lead of
  1.1 ns or more at slow.
- Func setup of +0.416 ns at slow on both revisions (sign-off), over the
  +0.30 ns that release 1.3 keeps.
- The cold ECO touches 1,107 cells, 0 spares and ties, with its largest move
  14.28 um.
- The floorplan check compares every spare with the list that the place
  stage writes (`signoff/ppc_rx_13.spares`), and fails on a copy without the
  highest-numbered cluster and on one with a spare moved by three sites.
- The four-state check also runs with both streams and the register port
  busy and each reset asserted mid-traffic: no unknown control output on the
  RTL or on the layout netlists, and it fails on two planted faults that the
  idle check passes.
- `make signoff` runs every check of both revisions and fails at the end if
  any failed.
- `make releases` on a fresh clone of commit 44e2152 rebuilt all six final
  DEFs of releases 1.0 to 1.2 byte for byte (runs/r32).
- The kit's extra DRC rules, 862 KLayout rules with
  `signoff/ppc_rx_13_extra_drc.toml` and `signoff/ppc_rx_cold_13_extra_drc.toml`
  and `--only drc`, found no marker on base 1.3's GDS (1 h 47 min) or on cold
  1.3's (4 h 0 min) (runs/r32). The density rules and the SRAMs' insides
  were not checked.

What is open, each listed in signoff/pending:

- core_clk skew of 119.7 / 120.2 ps (base) and 122.0 / 119.9 ps (cold) at
  slow / fast, against the 110 ps that release 1.3 aims at; every lane group
  and reg_clk are wider than on base 1.2 at slow. Band A's west tap reaches
  its registers through delay cells where the others go through trunk wire,
  so it runs 55 ps early at fast, and each routed evening-out moves leaves by
  10 to 20 ps once its cells are routed again (runs/r31).
- Mean insertion at slow of 2.229 ns (core_clk) and up to 2.298 ns (lanes),
  above base 1.2's 2.188 ns; at fast and for the SRAMs it is below.
- Power of 151.96 mW (base) and 151.99 mW (cold) against the 147.1 mW target,
  after three attempts. The registers' clock pins and the SRAM accesses,
  about 102 mW, are fixed by the frozen RTL. The third attempt, logic cells
  sized down where setup slack allows (runs/r32), saved 0.11 mW on base 1.3
  and cost setup (+0.352 / +0.286 ns) and skew (over the flow's 150 ps gate)
  on both revisions, so it was not taken.
- CI passed all 36 steps on a fresh clone of commit c48c5e6, alone on the
  machine, in 63.4 minutes, against the 40 minutes that release 1.3 keeps,
  on commit 62ee451 in 58.7 minutes beside one DRC run, and on commit
  454ed84 alone in 60.4 minutes (tools/README.rst). Both of its final DEFs equal the release checkout's.
  The route and trim stages, mostly skew loops, take 37 minutes of it; a
  session with the registers' clock-to-output arcs disabled ran a trial ten
  times faster but read 17 arrivals differently in the fourth decimal, so it
  waits for a layout that is made again (runs/r32).

Weak points of release 1.3: band A's second spine buffer drives no load
(runs/r31), and the base stages hold the trunk's wires without their
neighbouring tracks, so the nets that the routed repair routes again raise
the trunk's capacitance (by 0.071 pF, up to 18% on one tap net, runs/r32). Weak points from release 1.2 that remain: the wire-order rule is
drawn from one case, the density check was not run, and the spare trial was
not rerun.

The RTL is frozen at commit 54e4a40 (doc/plan.rst, RTL freeze).


## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories, power,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/release.rst: releases 1.3 (not signed off), 1.2, 1.1 and 1.0, their contents, figures, how the earlier ones are rebuilt and what was not run.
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
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the four-state check with traffic on the RTL, base 1.3 from synthesis to the final stage and the early sign-off run on its placement, the cold-grade ECO on it, and on both 1.3 revisions the layout gate in every mode, hold-buffer share, floorplan check with spares against their list and ties, touched cells, split-net wiring, equivalence, scan shift from the chain view and the four-state check idle and with traffic, then the self-tests of the own checks and the wire order case; steps run side by side as a graph (tools/README.rst) |
| `make synth`, `make floorplan` | synthesis and base 1.0's floorplan, which base 1.3 starts from |
| `make place-13`, ... `make final-13`, `make gds-13` | base 1.3 stage by stage (place, cts, route, repair, trim, final) in `build/ppc_rx_13`, each rerun only when its inputs change; `make spare-list-13` copies the place stage's spare list to `signoff/ppc_rx_13.spares` |
| `make eco-13`, `make eco-13-gds` | the cold-grade ECO on base 1.3, to `build/ppc_rx_cold_13`; `place-12` ... `eco-12` build release 1.2's revisions |
| `make signoff` | release 1.3 from a clean checkout: base 1.0's final DEF (the frozen start), base 1.3, cold 1.3 and their GDS, then each revision's whole sign-off run and the project's own checks (`make signoff-base-13`, `make signoff-cold-13`); every check runs even when one fails, and the target fails at the end if any did (`build/signoff_failed.txt`). `make signoff-12` signs off release 1.2 |
| `make releases` | releases 1.0, 1.1 and 1.2 rebuilt in this checkout, their six final DEFs compared with the released ones; `make signoff-base`, `signoff-cold`, `signoff-base-11`, `signoff-cold-11` and `signoff-12` sign them off |
| `make spare-trial`, `spare-trial-layers`, `spare-trial-equiv` | the spare-cell trial, a metal-only ECO on base 1.2 that is not released, its layer comparison and equivalence |
| `python3 scripts/power_breakdown.py build/signoff/REV build/REV` | sign-off's power of a revision by unit and by class, checked to sum to its `power_mw` (runs/r26) |
| `signoff run signoff/ppc_rx_13_extra_drc.toml --only drc --out DIR` | the kit's extra DRC rules on base 1.3 (and `ppc_rx_cold_13_extra_drc.toml` on cold 1.3), which the release run leaves out (runs/r29) |
| `make views` | the hand-off views of release 1.3's revisions in `build/views` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, scan chain view), read back by `make check-views` |
| `make timer-compare TIMER_REV=...` | the flow's worst slack per mode and corner beside the revision's last sign-off run |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
