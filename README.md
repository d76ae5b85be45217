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

Release 1.4 delivers the two revisions again, laid out from RTL in which a
host write of `CTRL` during the last block of an acquisition stands against
the change to tracking (doc/interface.rst, Operation; doc/plan.rst, RTL
freeze). The base revision `ppc_rx_14` runs release 1.3's stages unchanged
on the new netlist: base 1.2's spares, shared ties and chain ends, and the
clock tree built from the floorplan (doc/plan.rst, Clock tree from the
floorplan). The cold-grade revision `ppc_rx_cold_14` is the cold-grade ECO
on base 1.4's routed database with the tree held (hold uncertainty 60 ps,
transition 0.8 ns), which now takes back a resize that legalization would
move over 10 um. Both keep release 1.1's outline, pins and pin order, SRAM
places and grid. doc/release.rst gives every release.

Release 1.4's sign-off figures come from `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit abbf029 (runs/r33); release 1.3's from runs/r31
(layouts of commit 245294b). Skew, insertion, hold cells and touched cells
come from the flow's reports and the project's checks of the same layouts.

| target | limit (base / cold) | base 1.3 (r31) | base 1.4 (r33) | cold 1.3 (r31) | cold 1.4 (r33) |
|---|---|---|---|---|---|
| func setup, slow corner, 5% OCV, 235 ps (sign-off) | no negative slack; +0.30 ns from release 1.3 | +0.416 ns | +0.484 ns | +0.416 ns | +0.482 ns |
| func hold, fast corner (sign-off) | 40 / 60 ps uncertainty | +0.076 ns | +0.081 ns | +0.069 ns | +0.066 ns |
| core_clk gate-group skew, slow / fast (flow) | 150 ps; 110 ps from release 1.3 | 119.7 / 120.2 ps | 110.0 / 84.2 ps | 122.0 / 119.9 ps | 106.9 / 84.5 ps |
| core_clk mean insertion, slow / fast (flow) | below base 1.2's 2.188 / 1.015 ns from release 1.3 | 2.229 / 0.969 ns | 2.226 / 0.961 ns | 2.236 / 0.972 ns | 2.229 / 0.962 ns |
| hold cells (share of cell area) | 2%; 300 cells on the base from release 1.3 | 161 (0.06%) | 92 (0.03%) | 793 (0.30%) | 484 (0.18%) |
| standard-cell area | 1,952,819 um2 from release 1.3 | 1,949,444 um2 | 1,944,801 um2 | 1,956,061 um2 | 1,949,310 um2 |
| cells touched by the ECO | 3,000 | | | 1,107 (762 added, 345 resized) | 787 (513 added, 274 resized); 0 spares and ties; largest move 9.96 um |
| power on the workload, typical (sign-off) | 147.1 mW from release 1.3 | 151.96 mW | 149.70 mW | 151.99 mW | 149.74 mW |
| of it clock network / registers / combinational / SRAMs | clock below base 1.2's 38.6 mW | 36.0 / 82.4 / 13.6 / 20.0 mW | 34.1 / 82.2 / 13.4 / 20.0 mW | 36.1 / 82.4 / 13.6 / 20.0 mW | 34.2 / 82.2 / 13.4 / 20.0 mW |
| sign-off verdict, release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Gate-group skew and mean insertion of each group from the flow's clock
report. Each cell gives skew (slow / fast), then mean insertion (slow / fast).

| group | base 1.3 | base 1.4 | cold 1.3 | cold 1.4 |
|---|---|---|---|---|
| core_clk (registers behind no gate) | 119.7 / 120.2 ps, 2.229 / 0.969 ns | 110.0 / 84.2 ps, 2.226 / 0.961 ns | 122.0 / 119.9 ps, 2.236 / 0.972 ns | 106.9 / 84.5 ps, 2.229 / 0.962 ns |
| pair 0 lanes | 98.0 / 34.2 ps, 2.298 / 0.925 ns | 51.1 / 32.7 ps, 2.241 / 0.908 ns | 102.0 / 35.8 ps, 2.310 / 0.929 ns | 55.4 / 34.3 ps, 2.249 / 0.910 ns |
| pair 1 lanes | 58.6 / 50.4 ps, 2.294 / 0.966 ns | 76.1 / 40.3 ps, 2.191 / 0.931 ns | 59.1 / 50.4 ps, 2.304 / 0.970 ns | 73.8 / 40.6 ps, 2.201 / 0.935 ns |
| pair 2 lanes | 65.4 / 41.9 ps, 2.267 / 0.987 ns | 30.2 / 17.0 ps, 2.166 / 0.947 ns | 65.5 / 41.9 ps, 2.268 / 0.987 ns | 28.0 / 17.0 ps, 2.168 / 0.948 ns |
| pair 3 lanes | 41.3 / 21.3 ps, 2.236 / 0.982 ns | 43.1 / 22.7 ps, 2.169 / 0.948 ns | 39.8 / 20.9 ps, 2.243 / 0.985 ns | 44.6 / 22.3 ps, 2.173 / 0.949 ns |
| pair 4 lanes | 67.3 / 29.0 ps, 2.245 / 0.939 ns | 37.7 / 24.1 ps, 2.204 / 0.926 ns | 65.7 / 27.9 ps, 2.252 / 0.942 ns | 38.2 / 23.8 ps, 2.207 / 0.927 ns |
| pair 5 lanes | 68.1 / 37.8 ps, 2.273 / 0.958 ns | 31.6 / 15.6 ps, 2.168 / 0.935 ns | 65.1 / 37.9 ps, 2.285 / 0.962 ns | 32.3 / 15.1 ps, 2.169 / 0.936 ns |
| reg_clk | 18.0 / 10.0 ps, 2.415 / 1.013 ns | 13.2 / 15.7 ps, 2.208 / 0.886 ns | 15.5 / 9.1 ps, 2.415 / 1.013 ns | 13.1 / 15.6 ps, 2.209 / 0.886 ns |
| SRAM clock pins (15 groups), insertion | 0.665 to 1.087 / 0.290 to 0.503 ns | 0.691 to 1.069 / 0.301 to 0.487 ns | 0.668 to 1.094 / 0.292 to 0.507 ns | 0.693 to 1.072 / 0.302 to 0.488 ns |

The SRAM gates drive one clock pin each and have no skew. In the test modes
the two clock ports may see the tester's clock up to 0.27 ns apart with
`reg_clk` first, or up to 0.18 ns apart with `core_clk` first
(doc/integration.rst, Clocks).

## Status

In one `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
abbf029, both 1.4 revisions ended SIGNOFF PASS under the release bars, and
every own check of both passed (runs/r33). Release 1.4 is not closed: its targets for
insertion at slow and for power are missed, and each stands in
signoff/pending with its figure. Release 1.2 (release commit ab55442) stays
the last release with every target met.

What is closed:

- A host write of `CTRL` during the last block of an acquisition stands
  (commit 2cdae4a). The bench run `acquire_end` fails on release 1.3's RTL
  and passes on release 1.4's, and the reference model follows the same rule
  (runs/r33).
- Func setup of +0.484 / +0.482 ns at slow (sign-off), over the +0.30 ns
  kept since release 1.3.
- `core_clk` skew of 110.0 / 84.2 ps on base 1.4 and 106.9 / 84.5 ps on cold
  1.4 at slow / fast, within 110 ps; base 1.4 at slow is exactly on the
  target, with no margin (runs/r33).
- 92 hold cells on base 1.4 (0.03% of cell area), under 300.
- The cold ECO touches 787 cells, 0 spares and ties, with its largest move
  9.96 um.
- The skew that the chip may leave between the two clock ports in the test
  modes: the tester's clock may reach `reg_clk` up to 0.27 ns before
  `core_clk`, or up to 0.18 ns after it (doc/integration.rst, Clocks).
- Power breakdown of both 1.4 revisions by unit and by class from sign-off's
  own power results, summing to its `power_mw`: the clock network falls from
  36.0 to 34.1 mW.
- The kit's extra DRC rules, 862 KLayout rules with
  `signoff/ppc_rx_14_extra_drc.toml` and `signoff/ppc_rx_cold_14_extra_drc.toml`
  and `--only drc`, found no marker on either 1.4 revision's release GDS
  (1 h 0 min each, side by side). The density rules and the SRAMs' insides
  were not checked.
- The hand-off views of both 1.4 revisions, read back by `make check-views`
  (worst model arc 11.0 ps off at slow, 20 ps allowed).
- CI passed all 37 steps on a fresh clone of commit 340eada, alone, in 27.0
  minutes, under the 40 minutes kept since release 1.3, and both of its
  final DEFs equal the release checkout's (tools/README.rst); the run on
  973ab3d, with 35 steps, took 17.2 minutes.
- The 12-lane build runs the bench: all twelve runs pass at 12 lanes
  (24,880 cycles a block on `workload`, limit 26,000), and fail with
  `bank_pair.sv` line 157's `&&` turned into `||`, a line that the 6-lane
  bench, the sign-off command's only build, does not build (runs/r34).
What is open, each listed in signoff/pending:

- Mean insertion at slow of 2.226 ns (base) and 2.229 ns (cold), above base
  1.2's 2.188 ns; at fast (0.961 ns) and for the SRAMs it is below. The
  tree is release 1.3's.
- Power of 149.70 mW (base) and 149.74 mW (cold) against the 147.1 mW
  target, after release 1.3's three attempts. The registers (82.2 mW, nearly
  all of it their clock pins) and the SRAM accesses (20.0 mW) are set by the
  RTL.
Weak points: base 1.4's skew meets 110 ps with no margin; the sign-off
command's mutant draw left three survivors, which change no output (runs/r03,
r33) but have no formal proof; band A's second spine buffer drives no load
and the base stages hold the trunk's wires without their neighbouring
tracks (runs/r31, r32); the wire-order rule is drawn from one case, the
density check was not run, and the spare trial was not rerun. The sign-off
command draws mutants and counts coverage on the 6-lane build only; of the
12-lane arms one fault is tested, and their coverage is not measured
(runs/r34).

Releases 1.0 to 1.3 were laid out from the RTL of commit 54e4a40 and are
rebuilt on a checkout of commit 5963ce1 (doc/release.rst, Earlier
releases). The RTL is frozen at commit 2cdae4a (doc/plan.rst, RTL freeze).


## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories, power,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/release.rst: releases 1.4, 1.3, 1.2, 1.1 and 1.0, their contents,
  figures, how the earlier ones are rebuilt and what was not run.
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
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the four-state check with traffic on the RTL, base 1.4 from synthesis to the final stage and the early sign-off run on its placement, the cold-grade ECO on it, and on both 1.4 revisions the layout gate in every mode, hold-buffer share, floorplan check with spares against their list and ties, touched cells, split-net wiring, equivalence, scan shift from the chain view and the four-state check idle and with traffic, the bench's runs on the 12-lane build, then the self-tests of the own checks and the wire order case; steps run side by side as a graph (tools/README.rst) |
| `make bench-lanes12` | the sign-off bench's twelve runs (design.json) on the 12-lane build, with the model's cases at 12 lanes, in `build/ppc_rx/checks/bench_lanes12`; `make test-bench-lanes12` needs it to fail on faults that only the 12-lane build holds (runs/r34) |
| `make synth`, `make floorplan` | synthesis and base 1.0's floorplan, which base 1.4 starts from |
| `make place-14`, ... `make final-14`, `make gds-14` | base 1.4 stage by stage (place, cts, route, repair, trim, final) in `build/ppc_rx_14`, each rerun only when its inputs change; `make spare-list-14` copies the place stage's spare list to `signoff/ppc_rx_14.spares` |
| `make eco-14`, `make eco-14-gds` | the cold-grade ECO on base 1.4, to `build/ppc_rx_cold_14` |
| `make domain-slack-14` | the slack of the paths between the two clock trees in shift and capture, on both 1.4 revisions (doc/integration.rst, Clocks) |
| `make signoff` | release 1.4 from a clean checkout: base 1.0's final DEF (the frozen start), base 1.4, cold 1.4 and their GDS, then each revision's whole sign-off run and the project's own checks (`make signoff-base-14`, `make signoff-cold-14`); every check runs even when one fails, and the target fails at the end if any did (`build/signoff_failed.txt`) |
| releases 1.0 to 1.3 | on a checkout of commit 5963ce1: `make releases` rebuilds releases 1.0 to 1.2 and compares their six final DEFs, `make final-13` and `eco-13` build release 1.3, and `signoff-13`, `signoff-12`, `signoff-base`, `signoff-cold`, `signoff-base-11`, `signoff-cold-11` sign them off; the spare trial (`make spare-trial`) and the power recovery trial (`make recover-13-trial`) run there too |
| `python3 scripts/power_breakdown.py build/signoff/REV build/REV` | sign-off's power of a revision by unit and by class, checked to sum to its `power_mw` (runs/r26) |
| `signoff run signoff/ppc_rx_14_extra_drc.toml --only drc --out DIR` | the kit's extra DRC rules on base 1.4 (and `ppc_rx_cold_14_extra_drc.toml` on cold 1.4), which the release run leaves out (runs/r29) |
| `make views` | the hand-off views of release 1.4's revisions in `build/views` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, scan chain view), read back by `make check-views` |
| `make timer-compare TIMER_REV=...` | the flow's worst slack per mode and corner beside the revision's last sign-off run |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
