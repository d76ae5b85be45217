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

Two revisions are delivered. The base revision `ppc_rx` ships with the
current stepping. The cold-grade revision `ppc_rx_cold` is an ECO on the
base's routed database (hold uncertainty 60 ps, transition 0.8 ns; plan,
Cold-grade ECO), with the same outline, pins, grid and clock tree.

Base figures are from the whole sign-off run of a clean checkout of commit
9fef8ef (runs/r10_clean_signoff_base.rst), cold figures from that of commit
f9bff6b, whose ECO rebuilt the same cold layout (runs/r11_clean_signoff_cold.rst).
Both ended `SIGNOFF PASS`. Skew and utilization come from the flow's own
reports of those builds.

| target | limit (base / cold) | base `ppc_rx` (r10) | cold `ppc_rx_cold` (r11) |
|---|---|---|---|
| func setup, slow corner, 5% OCV, 235 ps | no negative slack | +0.579 ns | +0.357 ns |
| func hold, fast corner | 40 / 60 ps uncertainty | +0.076 ns | +0.056 ns |
| shift and capture setup, slow / hold, fast | no negative slack | +17.779 / +0.098 ns | +17.793 / +0.076 ns |
| core-net transition | 1.2 / 0.8 ns | worst 1.073 ns, 0 over | worst 0.752 ns, 0 over |
| clock-pin slew at typical | 150 ps | 89.3 ps | 89.8 ps |
| skew within a gate group, slow / fast | 150 ps | 137.4 / 128.4 ps | 144.3 / 124.4 ps |
| hold buffers | under 2% of cell area | 0.03% (84 cells) | 0.03% (89 cells) |
| static IR drop, fed at TopMetal2 crossings | 2% per rail | VDD 0.042%, VSS 0.041% | VDD 0.042%, VSS 0.041% |
| DRC, LVS, routing, antennas | clean | clean | clean |
| cells added plus resized by the ECO | 3,000 | | 710 (294 added, 416 resized, 0 removed) |
| outline, die bounding box | L within 7 mm2; 6,650,000 um2 | 5.70 mm2 of L; 6,619,788 um2 | frozen (0 changes) |
| utilization over the L | 62% at the start | 62.0% floorplan, 68.8% placed | 70.0% final |
| block period (bench_block_cycles) | 52,000 cycles at six lanes | 49,530 | 49,530 |
| power on the workload, typical | | 151.9 mW | 151.9 mW |
| line and branch coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% and 99.8%; 29 of 30 and 18 of 20 | same RTL |

Worst setup and hold margin of each path group on the base layout, from the
flow's timer on the extracted final layout (runs/r07_path_groups.rst); no
group has less than 0.25 ns of setup margin.

| path group | setup margin, slow | hold margin, fast |
|---|---|---|
| core_clk register to register | +0.599 ns | +0.109 ns |
| SRAM read (A_DOUT to flop) | +1.071 ns | +1.245 ns |
| SRAM inputs | +5.250 ns | +0.139 ns (+0.259 ns at slow) |
| s_axis in / out | +1.042 / +3.464 ns | +0.097 / +0.215 ns |
| m_axis in / out | +0.871 / +1.028 ns | +0.218 / +0.378 ns |
| reg_* in / out | +14.519 / +15.756 ns | +0.075 / +0.154 ns |
| scan_* in / out (func) | +0.637 / +1.024 ns | +0.074 / +0.231 ns |
| reg_clk register to register | +27.784 ns | +0.185 ns |
| crossings, core to reg / reg to core (7.843 ns bound) | +6.594 / +5.827 ns | |
| recovery / removal | +1.606 ns | +0.334 ns |
| test modes, register to register / outputs | | +0.109 / +0.022 ns (sign-off +0.100 / +0.098 ns) |

## Status

Both revisions are signed off. `make signoff-base` and `make signoff-cold`
from clean checkouts each ended `SIGNOFF PASS` (runs/r10, runs/r11), and every
own check passed except one listed miss: the four-state check reads
`scan_out` unknown after reset on either layout netlist, because the chains
end on data registers without a reset. It passes on the RTL and the
synthesized netlist, and the cold revision's run of it on its layout netlist
stands in signoff/pending. `signoff run --release` then passed on both configurations
(runs/r12), and release 1.0 is named in doc/release.rst. Weak points: the cold revision keeps 5.7 ps of gate-group skew margin at
slow, and its slew repair took 0.22 ns of setup from a lane multiplier path
(runs/r09_cold_eco.rst). The RTL is frozen at commit 54e4a40 (doc/plan.rst,
RTL freeze).

## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/release.rst: release 1.0, its contents, figures and what was not run.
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
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the flow at full size to the final stage, the layout gate and hold-buffer share, the early sign-off run on the placed design, equivalence of the last netlist, the floorplan check and its self-test, the scan shift and the four-state reset check, then the cold-grade ECO through its routing with its layout gate, touched-cell check, hold-buffer share and equivalence |
| `make synth`, `make floorplan`, `make place`, ... `make final` | the flow stage by stage (synth, floorplan, place, cts, route, repair, final), each rerun only when its inputs change |
| `make signoff` | both revisions to GDS from a clean checkout, then each one's whole sign-off run and the project's own checks (`make signoff-base`, `make signoff-cold`) |
| `make eco` | the cold-grade ECO on the base's final database, to `build/ppc_rx_cold` |
| `make views` | the hand-off views of both revisions in `build/views` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC), read back by `make check-views` |
| `make path-groups` | the worst path of each path group on the final layout, per mode |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
