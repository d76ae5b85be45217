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

Release 1.1 delivers two revisions. The base revision `ppc_rx_11` ships with
the current stepping: it is release 1.0's base with a metal-only ECO, in
which six scan links are rewired so that every scan chain ends on a register
with a reset (plan, Metal-only ECO). No cell changed, and only Metal1 to
Metal5 and Via1 to Via4 differ from release 1.0. The cold-grade revision
`ppc_rx_cold_11` is the cold-grade ECO on base 1.1's routed database (hold
uncertainty 60 ps, transition 0.8 ns), now with the clock tree's wires held
(plan, Cold-grade ECO). Both keep release 1.0's outline, pins, grid and clock
tree. doc/release.rst gives both releases.

The figures come from `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit eae9e0e (runs/r18_release_11.rst), whose whole sign-off
runs applied the release bars and ended `SIGNOFF PASS` on both
configurations. Skew and utilization come from the flow's own reports of
that build.

| target | limit (base / cold) | base `ppc_rx_11` (r18) | cold `ppc_rx_cold_11` (r18) |
|---|---|---|---|
| func setup, slow corner, 5% OCV, 235 ps | no negative slack | +0.579 ns | +0.347 ns |
| func hold, fast corner | 40 / 60 ps uncertainty | +0.076 ns | +0.056 ns |
| shift and capture setup, slow / hold, fast | no negative slack | +17.779 / +0.098 ns | +17.793 / +0.078 ns |
| core-net transition | 1.2 / 0.8 ns | worst 1.073 ns, 0 over | worst 0.688 ns, 0 over |
| clock-pin slew at typical | 150 ps | 89.3 ps | 92.2 ps |
| skew within a gate group, slow / fast | 150 ps | 138.3 / 126.1 ps | 125.4 / 117.1 ps |
| hold buffers | under 2% of cell area | 0.03% (84 cells) | 0.03% (86 cells) |
| static IR drop, fed at TopMetal2 crossings | 2% per rail | VDD 0.042%, VSS 0.041% | VDD 0.042%, VSS 0.041% |
| DRC, LVS, routing, antennas | clean | clean | clean |
| four-state reset check on the layout netlist | no unknown control output | pass | pass |
| cells changed by the ECO | 0 (metal only) / 3,000 | 0; 19 nets routed again | 726 (295 added, 431 resized, 0 removed) |
| outline, die bounding box | L within 7 mm2; 6,650,000 um2 | 5.70 mm2 of L; 6,619,788 um2 | frozen (0 changes) |
| block period (bench_block_cycles) | 52,000 cycles at six lanes | 49,530 | 49,530 |
| power on the workload, typical | | 151.9 mW | 151.9 mW |
| line and branch coverage, mutants | 90%; 26 of 30 and 14 of 20 | 99.7% and 99.8%; 29 of 30 and 18 of 20 | same RTL |

Release 1.0's figures (runs/r10, r11) stand beside these in
doc/release.rst. Base 1.1's sign-off figures equal base 1.0's, since the
rewired scan links changed no worst path.

The flow's timer and sign-off's agree within 2 ps on every worst setup and
hold that ends at a register or an SRAM (`make timer-compare`, runs/r13 and
r17). On hold to an output port in the test modes, the flow's timer is
104 ps pessimistic (tools/README.rst, Timer against sign-off).

Worst setup and hold margin of each path group on the base layout, from the
flow's timer on the extracted final layout of release 1.0 (runs/r07_path_groups.rst);
no group has less than 0.25 ns of setup margin. Base 1.1 reads the same but
for the scan outputs in func, +0.838 / +0.237 ns.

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

Release 1.1 is signed off. `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit eae9e0e built base 1.0, the metal-only ECO, the cold-grade
ECO and every GDS, and both 1.1 configurations ended `SIGNOFF PASS` under the
release bars, with every own check passing and signoff/pending empty
(runs/r18). The four-state check passes on both layout netlists, and the scan
shift simulation passes through all eight chains of each in the order of its
chain view. A first clean-checkout run of commit f44b971 had failed cold
1.1's grid check on fill cells left off the supplies (runs/r17). Release 1.1
is named in doc/release.rst. `.ci/run` on a fresh clone of commit eae9e0e passed all 34
steps in 81 minutes (tools/README.rst).

Weak points: chain 3 of release 1.1 ends on a DFE feedback tap, which has a
reset but follows the data once adaptation runs, not on a control register,
because chain 3's control registers lie too far from its output buffer
(plan, Metal-only ECO). The four-state check drives data inputs unknown with
the streams idle, so it does not show `scan_out[3]` known with unknown data
in flight. The release runs of 1.1 were the clean-checkout `make signoff`
runs themselves, with `--release`, rather than separate runs after it. The
flow's timer reads hold to output ports in the test modes 104 ps below
sign-off (runs/r13). The kit's extra DRC rules and the density check were
not run. The RTL is frozen at
commit 54e4a40 (doc/plan.rst, RTL freeze).

## Documents

- doc/plan.rst: the implementation plan (arithmetic, schedule, memories,
  clocking, floorplan, budgets).
- doc/interface.rst: ports, streams, registers, resets; what verification is
  written from.
- doc/design_review.rst: the review findings and what covers each.
- doc/release.rst: releases 1.1 and 1.0, their contents, figures and what was not run.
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
| `make ci` | the test command: model tests, algorithm check, case regeneration, the sign-off command's lock, design, bench, mutant and coverage checks, the flow at full size to the final stage, the layout gate and hold-buffer share, the early sign-off run on the placed design, equivalence of the last netlist, the cold-grade ECO of release 1.0 with its checks, the metal-only ECO with its layer comparison, layout gate, scan-link slack and equivalence, the cold-grade ECO of release 1.1 with its checks and equivalence, the floorplan check, the scan shift from the chain view and the four-state check on both 1.1 layout netlists, and the self-tests of the floorplan check, layer comparison, chain view and clock-wire comparison |
| `make synth`, `make floorplan`, `make place`, ... `make final` | the flow stage by stage (synth, floorplan, place, cts, route, repair, final), each rerun only when its inputs change |
| `make signoff` | release 1.1 from a clean checkout: base 1.0, the metal-only ECO, the cold-grade ECO and every GDS, then each 1.1 revision's whole sign-off run and the project's own checks (`make signoff-base-11`, `make signoff-cold-11`); `make signoff-base` and `make signoff-cold` sign off release 1.0 |
| `make metal-eco` | the metal-only ECO on base 1.0's final DEF, to `build/ppc_rx_11`; `make metal-eco-layers` compares its GDS with base 1.0's layer by layer |
| `make eco`, `make eco-11` | the cold-grade ECO on base 1.0 (`build/ppc_rx_cold`) or on base 1.1 (`build/ppc_rx_cold_11`) |
| `make views` | the hand-off views of release 1.1's revisions in `build/views` (GDS, LEF abstract, Liberty at three corners, netlists, SPEF, SDC, scan chain view), read back by `make check-views` |
| `make timer-compare TIMER_REV=ppc_rx_11` | the flow's worst slack per mode and corner beside the revision's last sign-off run |
| `make path-groups` | the worst path of each path group on the final layout, per mode |
| `python3 model/gen_cases.py` | writes the testbench's cases into tests/cases |

Build results go to build/, which may be a link to a cache folder.
