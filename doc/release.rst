Release 1.4
===========

Release 1.4 lays both revisions out again from RTL in which a host write of
``CTRL`` during the last block of an acquisition stands against the change
to tracking (the interface specification, Operation; runs R33). Its base,
``ppc_rx_14``, runs release 1.3's stages unchanged on the new netlist, and
its cold-grade revision, ``ppc_rx_cold_14``, is the cold-grade ECO on base
1.4's routed database with the tree held. Nothing changes at the boundary:
base 1.4's frozen check proves the outline, ports, pins, pin order, TopVia1
and TopMetal1 unchanged against base 1.0's flow on the same netlist, and the
spares and shared ties are release 1.3's.

A clean checkout of commit abbf029 built both revisions and ran ``make
signoff SIGNOFF_FLAGS=--release`` (runs R33): base 1.4 and cold 1.4 each
ended SIGNOFF PASS under the release bars, and every own check passed on
both layout netlists. Base 1.4's final DEF is sha256 2d579365 and cold
1.4's f62d52b6; their GDS files are 855094d7 and 7d6064dc. On those GDS
files the kit's extra DRC rules, 862 KLayout rules run with ``--only drc``
from configurations of their own, found no marker (1 h 0 min each, side by
side), and ``make check-views`` passed both revisions' hand-off views. The
density rules and the SRAMs' insides were not checked.

What changed
------------

- RTL. ``reg_file`` keeps a flag that a host write of ``CTRL`` sets and the
  sequencer's ``START`` state clears, and takes the sequencer's change to
  tracking only while the flag is clear (commit 2cdae4a). The reference
  model does the same.
- Bench. The run ``acquire_end`` runs the ``acquire`` case whole and then
  writes idle, and later acquire, into the last block of an acquisition. It
  takes ``acquire``'s place, since the sign-off command allows twelve runs,
  and it fails on the RTL of release 1.3.
- Cold ECO. A resized cell that legalization would move over 10 um gets its
  old master and place back, and the transition repair buffers its net
  instead (runs R33).
- Test-mode skew. ``make domain-slack-14`` reports the slack between the two
  clock trees in shift and capture, and the integration notes (Clocks) give
  the skew that the chip may leave between the two clock ports.
- CI covers release 1.4 alone. Releases 1.0 to 1.3 are rebuilt and signed
  off on a checkout of commit 5963ce1, the last with the RTL of 54e4a40.

Figures
-------

Sign-off figures of the release run (runs R33) beside release 1.3's
(runs R31). Skew, insertion, hold cells and touched cells come from the
flow's reports and the project's checks of the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - base 1.3 (R31)
     - base 1.4 (R33)
     - cold 1.3 (R31)
     - cold 1.4 (R33)
   * - func setup, slow corner, 5% OCV, 235 ps
     - no negative slack; +0.30 ns from release 1.3
     - +0.416 ns
     - +0.484 ns
     - +0.416 ns
     - +0.482 ns
   * - func hold, fast corner (sign-off)
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.081 ns
     - +0.069 ns
     - +0.066 ns
   * - core_clk gate-group skew, slow / fast (flow)
     - 150 ps; 110 ps from release 1.3
     - 119.7 / 120.2 ps
     - 110.0 / 84.2 ps
     - 122.0 / 119.9 ps
     - 106.9 / 84.5 ps
   * - core_clk mean insertion, slow / fast (flow)
     - below base 1.2's 2.188 / 1.015 ns from release 1.3
     - 2.229 / 0.969 ns
     - 2.226 / 0.961 ns
     - 2.236 / 0.972 ns
     - 2.229 / 0.962 ns
   * - hold cells (share of cell area)
     - 2%; 300 cells on the base from release 1.3
     - 161 (0.06%)
     - 92 (0.03%)
     - 793 (0.30%)
     - 484 (0.18%)
   * - standard-cell area
     - 1,952,819 um2 from release 1.3
     - 1,949,444 um2
     - 1,944,801 um2
     - 1,956,061 um2
     - 1,949,310 um2
   * - cells touched by the ECO
     - 3,000
     -
     -
     - 1,107 (762 added, 345 resized)
     - 787 (513 added, 274 resized); 0 spares and ties
   * - power on the workload, typical (sign-off)
     - 147.1 mW from release 1.3
     - 151.96 mW
     - 149.70 mW
     - 151.99 mW
     - 149.74 mW
   * - of it clock network / registers / combinational / SRAMs
     - clock below base 1.2's 38.6 mW
     - 36.0 / 82.4 / 13.6 / 20.0 mW
     - 34.1 / 82.2 / 13.4 / 20.0 mW
     - 36.1 / 82.4 / 13.6 / 20.0 mW
     - 34.2 / 82.2 / 13.4 / 20.0 mW
   * - sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS

Targets
-------

Met: func setup of +0.30 ns or more on both revisions; ``core_clk`` skew
within 110 ps on both (base 1.4 at slow exactly 110.0 ps); 92 hold cells on
base 1.4, under 300; cell area under 1,952,819 um2 on both; the clock
network below base 1.2's 38.6 mW; CI under 40 minutes (all 35 steps in 17.2
minutes on a fresh clone of commit 973ab3d, tools/README.rst).

Not met, each in signoff/pending with its figure and what limits it:

- Insertion at slow below base 1.2's: the ungated registers read 2.226 ns
  (base) and 2.229 ns (cold) against 2.188 ns; at fast they are below.
- Power of 147.1 mW: 149.70 and 149.74 mW, after release 1.3's three
  attempts. The registers and the SRAM accesses, 102.2 mW, are set by the
  RTL.

Release 1.3
===========

Release 1.3 is the next stepping again, laid out anew for power and for a
clock tree with margin. Its base, ``ppc_rx_13``, is placed from base 1.0's
netlist and floorplan with base 1.2's spares, ties, chain ends, test-mode
repair and wire order, and gets a clock tree built from the floorplan in
place of the tree builder's own. The cold-grade revision, ``ppc_rx_cold_13``,
is the cold-grade ECO, unchanged and with the tree held, on base 1.3's routed
database, from the RTL of 54e4a40. Nothing changes at the boundary: base 1.3's frozen check proves the outline, ports, pins, pin order,
TopVia1 and TopMetal1 unchanged against base 1.0.

Release 1.3's layouts are those of commit 245294b. A clean checkout built
both revisions and, pulled to commit 44ad76c, which changes no file that a
stage reads, ran ``make signoff SIGNOFF_FLAGS=--release`` (runs R31): base
1.3 ended SIGNOFF PASS under the release bars, every own check passed on
both layout netlists, and cold 1.3 failed only the record check, for want of
its ``eco_cells`` row. Commit 5a74423 adds that row from the run's own figure,
and cold 1.3's sign-off command, run again under the release bars on the
same checkout, ended SIGNOFF PASS. The release is not closed: the skew,
insertion, power and CI-time targets are missed, each listed in signoff/pending with
its figure and what limits it. After the release, the kit's extra DRC rules
found no marker on either revision's GDS (runs R32).

What changed
------------

- Clock tree. A spine in channel 1 and the gap of row D and a rib along each
  logic band carry the clock to 11 taps of about 850 registers and to the six
  lane gates; buf_2 delay cells bring the taps together on the global routes
  and keep every SRAM's lead at 1.1 ns or more; the tree builder builds each
  tap's tree with buf_2 leaves under the Liberty fanout limit of 8, and each
  trunk net takes at most eight loads (doc/plan.rst, Power recovery; runs
  R28, R31). The route stage evens the groups out to 90 ps on the global
  routes; the routed repair first aligns the taps' mean arrivals by their
  last delay cell and tap buffer and then evens out the leaves; a trim stage
  does the same once more on the repair's own extracted wires and gives the
  earliest leaves a buffer ahead. The repair and trim stages hold the trunk
  and tap wires while they route their own nets.
- Setup margin. The routed repair repairs setup on the extracted routes to a
  margin of 0.40 ns by sizing and buffering alone (plan, Setup margin), since
  the global routes had read base 1.3's setup 0.28 ns better than the
  extracted routes (runs R31).
- Registers ahead of the cold ECO. The tree stage gives the 1,142 registers
  whose output slew is over 0.35 ns on placement estimates the larger flop,
  and the repair stage buffers the 484 register outputs still over 0.55 ns
  once routed, because the cold ECO, which holds the tree's wires, stops
  where it sizes up a register (runs R28).
- Hold. The repairs pad only the ends under the margin, which is raised to
  0.08 ns (runs R27).
- Checks. The floorplan check compares every spare with the list that the
  place stage writes (``signoff/ppc_rx_13.spares``), and the four-state check
  also runs with both streams and the register port busy and each reset
  asserted mid-traffic. Each was seen to fail on faults.
- Power breakdown. ``scripts/power_breakdown.py`` breaks sign-off's power of
  a revision down by unit and by class and checks the sums (runs R26).
- ``make signoff`` runs every check of both revisions even when one fails,
  and fails at the end if any did.
- CI covers release 1.3 alone (tools/README.rst).

Figures
-------

Sign-off figures of the release run (runs R31) beside release 1.2's
(runs R25). Skew, insertion, hold cells and touched cells come from the
flow's reports and the project's checks of the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - base 1.2 (R25)
     - base 1.3 (R31)
     - cold 1.2 (R25)
     - cold 1.3 (R31)
   * - func setup, slow corner, 5% OCV, 235 ps
     - no negative slack; +0.30 ns for release 1.3
     - +0.753 ns
     - +0.416 ns
     - +0.750 ns
     - +0.416 ns
   * - func hold, fast corner (sign-off)
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.076 ns
     - +0.056 ns
     - +0.069 ns
   * - core_clk gate-group skew, slow / fast (flow)
     - 150 ps; 110 ps for release 1.3
     - 145.0 / 123.8 ps
     - 119.7 / 120.2 ps
     - 147.2 / 117.2 ps
     - 122.0 / 119.9 ps
   * - core_clk mean insertion, slow / fast (flow)
     - below base 1.2's for release 1.3
     - 2.188 / 1.015 ns
     - 2.229 / 0.969 ns
     - 2.196 / 1.019 ns
     - 2.236 / 0.972 ns
   * - hold cells (share of cell area)
     - 2%; 300 cells for base 1.3
     - 1,046 (0.39%)
     - 161 (0.06%)
     - 1,086 (0.41%)
     - 793 (0.30%)
   * - standard-cell area
     - 1,952,819 um2 for release 1.3
     - 1,952,819 um2
     - 1,949,444 um2
     - 1,957,308 um2
     - 1,956,061 um2
   * - cells touched by the ECO
     - 3,000
     -
     -
     - 818 (409 added, 409 resized)
     - 1,107 (762 added, 345 resized); 0 spares and ties
   * - power on the workload, typical (sign-off)
     - 147.1 mW for release 1.3
     - 154.9 mW
     - 151.96 mW
     - 154.9 mW
     - 151.99 mW
   * - of it clock network / registers / combinational / SRAMs
     - clock below base 1.2's for release 1.3
     - 38.6 / 83.2 / 13.1 / 20.0 mW
     - 36.0 / 82.4 / 13.6 / 20.0 mW
     - 38.6 / 83.1 / 13.3 / 20.0 mW
     - 36.1 / 82.4 / 13.6 / 20.0 mW
   * - sign-off verdict, release bars
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
     - PASS (record FAIL in the make run, PASS alone after the row was added)

Targets
-------

Met: func setup of +0.30 ns or more on both revisions; 161 hold cells on
base 1.3 (at most 300), none on an SRAM input; less standard-cell area than
base 1.2 on base 1.3; clock network power below base 1.2's on both; the SRAM
groups' insertion below base 1.2's; the cold ECO touches 1,107 cells, 0
spares and ties; no clock pin over the fanout limit.

Not met, each in signoff/pending with its figure and what limits it:

- ``core_clk`` skew of 110 ps: 119.7 / 120.2 ps on base 1.3 and 122.0 /
  119.9 ps on cold 1.3, better than release 1.2 at slow on both and at fast
  on base; every lane group and ``reg_clk`` are wider than on base 1.2 at
  slow, against the target that no other group be worse.
- Insertion at slow below base 1.2's: the register groups read 2.229 to
  2.298 ns against 2.150 to 2.226 ns.
- Power of 147.1 mW: 151.96 and 151.99 mW, after three attempts: the tree
  with buf_2 leaves, the hold repair to missed ends, and cells sized down
  where setup slack allows, a trial after the release (runs R32) that saved
  0.11 mW on base 1.3 and cost setup and skew on both revisions, so it was
  not taken.
- CI under 40 minutes: it passed all 36 steps on a fresh clone of commit
  c48c5e6, alone, in 63.4 minutes, on commit 62ee451 in 58.7 minutes and
  on commit 454ed84, alone, in 60.4 minutes (tools/README.rst); the route and trim stages' skew loops take most of it
  (runs R32).

After the release, on its layouts (runs R32): base 1.3's 161 hold cells
were traced by class, ``make releases`` rebuilt releases 1.0 to 1.2 byte for
byte, and the kit's extra DRC rules ran on both GDS files, each from a
configuration of its own with ``--only drc``: 862 KLayout rules found no
marker on base 1.3's GDS in 1 h 47 min or on cold 1.3's in 4 h 0 min. The
density rules and the SRAMs' insides were not checked.

Earlier releases
----------------

``make releases`` rebuilds releases 1.0, 1.1 and 1.2 and compares their six
final DEFs with signoff/released_defs.sha256. On a fresh clone of commit
51aa959 all six were byte-identical, in 33 min 47 s, and again on a fresh
clone of commit 44e2152, after every flow change of release 1.3, in 40 min
(runs R32). Releases 1.0 to 1.3 were laid out from the RTL of 54e4a40, so
they are rebuilt, with ``make releases`` and ``make final-13`` and
``eco-13``, on a checkout of commit 5963ce1; from commit 2cdae4a on, the
netlist differs.

Release 1.2
===========

Release 1.2 is the next stepping, a full-mask spin that carries the cold
grade. Its base, ``ppc_rx_12``, is laid out again from the frozen RTL (commit
54e4a40) and base 1.0's netlist and floorplan, with what a production block
should have had from the start. The cold-grade revision, ``ppc_rx_cold_12``,
is the cold-grade ECO, unchanged, on base 1.2's routed database. At the
boundary nothing changes: the outline, the pins and their order, the SRAMs'
places and orientations and the grid's top straps are release 1.1's, and
base 1.2's frozen check proves the outline, ports, pins, pin order, TopVia1
and TopMetal1 unchanged against base 1.0.

Release 1.2 is the commit that names it in this file, and its layouts are
those of commit 1428a88. A clean checkout of 1428a88 built both revisions and
ran ``make signoff SIGNOFF_FLAGS=--release`` (runs R25): base 1.2 and cold
1.2 each ended SIGNOFF PASS under the release bars, every own check passed on
both layout netlists, and signoff/pending is empty.

An earlier clean-checkout run of the same layouts (runs R22, commits d8a33a5
and 66950f3) failed ``parasitics`` on both revisions: OpenRCX, which the
sign-off command runs, left one pin of the spare tie net ``tie_low_479_net``
on a node of its own, although the wires join. It reads a net's paths in the
order the DEF lists them, and the router had listed them in an order that it
misreads. Since commit 43c1ea1 the final DEFs list each net with a four-way
junction in connection order (doc/plan.rst, Wire order; runs R24); the
shapes, and so the GDS, LVS and the routing checks, are the same. R22 also
failed ``record``, for want of rows for the new configurations, which are
committed since 66950f3 and c5f4db7.

What changed
------------

- Spare cells. 153 clusters of 14 cells (inverters, buffers of two drives,
  NAND2, NOR2, AOI21, OAI21, XOR2, MUX2 and a scan flop with reset), 2,142
  cells and 1.49% of the standard-cell area, within 200 um of every usable
  row site and 40 um clear of every channel and gap (doc/plan.rst, Spare
  cells). A scripted metal-only trial replaced one buffer by two spare
  inverters and changed Metal1 to Metal4 and Via1 to Via3 only (runs R21).
- Shared tie cells. 3,062 tie cells of at most 8 loads each, within 40 um,
  in place of 15,368 of one load each (plan, Shared tie cells).
- Chains that end on control registers. The stitcher ends every chain on a
  one-bit register with a reset, nearest its ``scan_out`` pin, so no metal
  ECO is needed (plan, Scan chain ends).
- Test modes in the flow. The routed repair and the layout gate time shift
  and capture at both corners, with the output hold budgets corrected for the
  flow timer's reference-pin rule (plan, Test modes in the flow).
- Skew. The tree is evened out on the global routes before detailed routing,
  and at the fast corner as well as the slow one (plan, Skew on global
  routes).
- Checks. The floorplan check counts spares and ties and their reach, the
  touched-cell check fails on any touched spare or tie cell or changed tie
  net, and ``scripts/net_connectivity.py`` holds a net's routed wiring to
  join its pins. Each was seen to fail on faults.
- Wire order. Each final DEF, and each DEF of the cold ECO's rounds, lists
  the paths of a net with a four-way junction in connection order, so that
  the extraction joins every pin (plan, Wire order).
- CI covers release 1.2 alone and runs its steps side by side (tools/README.rst).

Figures
-------

Sign-off figures of the clean-checkout runs (runs R25), beside release 1.1's
(runs R18). They equal those of R22, whose layouts had the same shapes.
Cold 1.2's ECO touches 92 more cells than cold 1.1's (818 against 726): it
resizes 22 fewer (409 against 431) and adds 114 more, 76 more slew buffers,
since base 1.2's first round found 785 nets over the cold limit against
710, and 38 more hold buffers, which answer misses made by the ECO's own
transition repair, since neither base has an end under the ECO's hold target
before it (runs R20). Skew, hold cells and touched cells come from the flow's reports
and the project's checks of the same builds.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - base 1.1
     - base 1.2
     - cold 1.1
     - cold 1.2
   * - func setup, slow
     - no negative slack
     - +0.579 ns
     - +0.753 ns
     - +0.347 ns
     - +0.750 ns
   * - func hold, fast
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.076 ns
     - +0.056 ns
     - +0.056 ns
   * - shift and capture hold, fast (register, output)
     - 40 / 60 ps
     - +0.100, +0.098 ns
     - +0.080, +0.161 ns
     - +0.088, +0.078 ns
     - +0.065, +0.136 ns
   * - worst core-net transition, slow
     - 1.2 / 0.8 ns
     - 1.073 ns
     - 1.046 ns
     - 0.688 ns
     - 0.692 ns
   * - gate-group skew, slow / fast (flow)
     - 150 ps
     - 138.3 / 126.1 ps
     - 145.0 / 123.8 ps
     - 125.4 / 117.1 ps
     - 147.2 / 117.2 ps
   * - mean core_clk insertion, slow / fast
     - 
     - 2.353 / 1.052 ns
     - 2.191 / 1.017 ns
     - 2.354 / 1.053 ns
     - 2.200 / 1.021 ns
   * - static drop, VDD / VSS
     - 2%
     - 0.042% / 0.041%
     - 0.057% / 0.038%
     - 0.042% / 0.041%
     - 0.057% / 0.038%
   * - power on the workload, typical
     - 
     - 151.9 mW
     - 154.9 mW
     - 151.9 mW
     - 154.9 mW
   * - standard-cell area
     - 
     - 2.005 mm2
     - 1.953 mm2
     - 2.008 mm2
     - 1.957 mm2
   * - placed cells
     - 
     - 125,758
     - 115,603
     - 126,053
     - 116,012
   * - utilization of the L
     - 
     - 60.1%
     - 59.3%
     - 60.2%
     - 59.4%
   * - hold cells (share of cell area)
     - 2%
     - 84 (0.03%)
     - 1,046 (0.39%)
     - 86 (0.03%)
     - 1,086 (0.41%)
   * - tie cells
     - 
     - 15,368
     - 3,062
     - 15,368
     - 3,062
   * - spare clusters
     - 
     - none
     - 153 (2,142 cells, 1.49%)
     - none
     - 153, untouched
   * - cells touched by the ECO
     - 3,000
     - 0 (metal only)
     - laid out again
     - 726
     - 818
   * - sign-off verdict (release bars)
     - PASS
     - PASS
     - PASS (R25; R22 failed parasitics and record)
     - PASS
     - PASS (R25; R22 failed parasitics and record)

Earlier releases
----------------

``make releases`` rebuilds releases 1.0 and 1.1 in this checkout (base 1.0,
cold 1.0, the metal-only ECO of base 1.1 and cold 1.1) and compares their
four final DEFs with the sha256 sums in signoff/released_defs.sha256. On a
fresh clone of commit 88fa25e all four were byte-identical (runs R23), and
again in release 1.2's clean checkout at commit 261a951, after the wire order
(runs R25). The
targets ``signoff-base``, ``signoff-cold``, ``signoff-base-11`` and
``signoff-cold-11`` sign them off as before.

Not run
-------

The kit's extra DRC rules and the density check were not run. The spare
trial was not signed off. The four-state check holds the streams idle.

Release 1.1
===========

Release 1.1 of ``ppc_rx`` mends the one miss of release 1.0. Release 1.0's
layout netlists read ``scan_out`` unknown after reset in the four-state
check, because six of the eight scan chains ended on data registers whose
reset is tied off, and the chip simulates that netlist with its own reset and
X checks. Release 1.0 is treated as taped out, so the base is mended by a
metal-only ECO on its routed database, and the cold-grade revision of the
next stepping is built again on top of it. The RTL is release 1.0's, frozen
at commit 54e4a40, and release 1.0 stays buildable with its own
configurations and targets (``make signoff-base``, ``make signoff-cold``).
Built from commit eae9e0e, release 1.0's base and cold DEFs are
byte-identical to those that release 1.0 signed off (sha256 f1015a7b and
5674a7b4; R18 and the CI run of that commit).

The release is commit 77fe916. Both revisions were built from a clean
checkout of commit eae9e0e by ``make signoff SIGNOFF_FLAGS=--release``, whose
two whole sign-off runs applied the release bars and ended ``SIGNOFF PASS``
(runs R18). From eae9e0e to the release, no file that a flow stage, an ECO
or a sign-off configuration reads was changed; the commits in between add
documents and run records.

What changed
------------

- ``ppc_rx_11``, the base. One register with an asynchronous reset in each
  of chains 0, 1 and 3 to 6 is moved to the end of its chain by rewiring
  three pins (doc/plan.rst, Metal-only ECO). No cell was added, removed,
  resized or moved, fill stayed, and 19 nets were routed again with every
  other wire held. The changed layers are Metal1 to Metal5 and Via1 to Via4.
  Every base layer, TopVia1 and TopMetal1 are identical to release 1.0's, as
  ``make metal-eco-layers`` and sign-off's frozen check read.
- ``ppc_rx_cold_11``, the cold-grade revision. The cold-grade ECO runs on
  base 1.1 with the clock tree's wires held, since release 1.0's reroute
  moved 63 tree nets and added coupling to the tree (runs R14), and with a
  third round on the second round's wires (runs R16).
- The four-state check runs on each revision's layout netlist in
  ``make signoff`` and passes on both. signoff/pending is empty.
- ``make views`` writes each revision's scan chain view, and the scan shift
  simulation takes its chain order from it (doc/integration.rst, Scan
  chains).
- The flow's reports read the constraints again after the extracted wires,
  so that the flow's timer picks sign-off's reference pins (runs R13).

Figures
-------

Sign-off figures of the clean-checkout runs (runs R18), with release 1.0's
beside them (runs R10 and R11). Skew is the flow's clock report of each
build.

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - base 1.0
     - base 1.1
     - cold 1.0
     - cold 1.1
   * - func setup, slow
     - no negative slack
     - +0.579 ns
     - +0.579 ns
     - +0.357 ns
     - +0.347 ns
   * - func hold, fast
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.076 ns
     - +0.056 ns
     - +0.056 ns
   * - shift and capture hold, fast (register, output)
     - 40 / 60 ps
     - +0.100, +0.098 ns
     - +0.100, +0.098 ns
     - +0.082, +0.076 ns
     - +0.088, +0.078 ns
   * - shift hold at the rewired scan inputs, fast (flow's timer)
     - 40 ps
     - 
     - +0.170 ns
     - 
     - 
   * - worst core-net transition
     - 1.2 / 0.8 ns
     - 1.073 ns
     - 1.073 ns
     - 0.752 ns
     - 0.688 ns
   * - core_clk skew, slow (margin to 150 ps)
     - 150 ps
     - 137.4 ps (12.6)
     - 138.3 ps (11.7)
     - 144.3 ps (5.7)
     - 125.4 ps (24.6)
   * - static IR drop, VDD and VSS
     - 2% per rail
     - 0.042%, 0.041%
     - 0.042%, 0.041%
     - 0.042%, 0.041%
     - 0.042%, 0.041%
   * - cells added and resized by the ECO
     - 0 / 3,000
     - 
     - 0 (19 nets routed again)
     - 294 added, 416 resized
     - 295 added, 431 resized
   * - four-state check on the layout netlist
     - no unknown control output
     - fails (``scan_out``)
     - passes
     - fails (``scan_out``)
     - passes
   * - DRC (main deck), LVS, router, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
   * - die bounding box, block period
     - 6,650,000 um2; 52,000 cycles
     - 6,619,788 um2; 49,530
     - the same
     - the same
     - the same

What was not run
----------------

- The kit's extra DRC rules and the density check, as for release 1.0.
- The inside of the SRAMs, glitch power, crosstalk, timing at the chip and
  ATPG, as for release 1.0. The scan shift is simulated through all eight
  chains of both layout netlists in their new order; capture is not.
- Timing models for the shift and capture modes; the Liberty views cover the
  functional mode.

Release 1.0
===========

Release 1.0 of ``ppc_rx`` delivers two revisions of the receiver from one
RTL, frozen at commit 54e4a40: the base revision ``ppc_rx`` for the current
stepping, and the cold-grade revision ``ppc_rx_cold`` for the next, an ECO on
the base's routed database with hold uncertainty 60 ps and a transition limit
of 0.8 ns. Both have the same outline, pins, supply grid and clock tree.

The release is commit 18793e9. The base layout was built from a
clean checkout of commit 9fef8ef and the cold layout from one of commit
f9bff6b, and the release runs ran on commit c918d01 with those builds. From
9fef8ef to the release, no file that a flow stage, the ECO or a sign-off
configuration reads was changed. The commits in between add the hand-off
views, documents and run records, and a row of the project's own in
signoff/pending.

Contents
--------

The repository holds what a build needs, and the built products are made by
``make``, never committed.

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module per file
     - ``rtl/`` (file list ``rtl/files.f``)
   * - specification and reference model
     - ``doc/interface.rst``, ``doc/plan.rst``, ``model/``
   * - testbench and its cases
     - ``tb/``, ``tests/cases``
   * - constraints by mode, both revisions
     - ``constraints/ppc_rx.{func,shift,capture}.sdc``, ``constraints/ppc_rx_cold.*.sdc``
   * - flow: synthesis, scan, floorplan, grid, placement, clock tree, routing, repair
     - ``flow/``, ``tools/``, ``Makefile``
   * - cold-grade ECO
     - ``eco/`` (``make eco``)
   * - sign-off configurations
     - ``signoff/ppc_rx.toml``, ``signoff/ppc_rx_cold.toml`` and their includes
   * - GDS of each revision
     - ``build/ppc_rx/final.gds``, ``build/ppc_rx_cold/final.gds``
   * - hand-off views of each revision (GDS, LEF abstract, Liberty at slow,
       typical and fast, netlists with and without supplies, SPEF at three
       corners, SDC of each mode)
     - ``build/views/ppc_rx``, ``build/views/ppc_rx_cold`` (``make views``)
   * - integration notes
     - ``doc/integration.rst``
   * - run records
     - ``runs/``

Figures
-------

Both revisions were built from clean checkouts and signed off at their own
limits: ``SIGNOFF PASS`` in the whole runs of ``make signoff-base`` (runs/r10,
commit 9fef8ef) and ``make signoff-cold`` (runs/r11, commit f9bff6b, the same
flow and ECO), and again in ``signoff run --release`` on both configurations
(runs/r12).

.. list-table::
   :header-rows: 1

   * - figure
     - limit (base / cold)
     - ``ppc_rx``
     - ``ppc_rx_cold``
   * - func setup, slow, 5% OCV, 235 ps
     - no negative slack
     - +0.579 ns
     - +0.357 ns
   * - func hold, fast
     - 40 / 60 ps uncertainty
     - +0.076 ns
     - +0.056 ns
   * - shift and capture hold, fast
     - 40 / 60 ps
     - +0.098 ns
     - +0.076 ns
   * - worst core-net transition
     - 1.2 / 0.8 ns
     - 1.073 ns
     - 0.752 ns
   * - static IR drop, VDD and VSS, fed at the assumed TopMetal2 crossings
     - 2% per rail
     - 0.042%, 0.041%
     - 0.042%, 0.041%
   * - hold buffers
     - under 2% of cell area
     - 0.03% (84 cells)
     - 0.03% (89 cells)
   * - cells added and resized by the ECO
     - 3,000
     - 
     - 294 added, 416 resized
   * - DRC (main deck), LVS, router, antennas
     - clean
     - clean
     - clean
   * - die bounding box
     - 6,650,000 um2
     - 6,619,788 um2
     - the same
   * - block period
     - 52,000 cycles
     - 49,530
     - 49,530
   * - power on the workload, typical corner
     - 
     - 151.9 mW
     - 151.9 mW

What was not run
----------------

- The kit's extra DRC rules and the density check. ``decks.extra_rules`` is
  false, as a release of over 10,000 cells leaves them out; the main deck of
  590 rules ran clean on both GDS files.
- The stricter copy of the kit's antenna deck; ``check_antennas`` on the
  routed wires is clean.
- The inside of the SRAMs, which DRC and LVS take as the kit's black boxes.
- Glitch power, since the workload's activity comes from a run without
  delays, and crosstalk, which no limit asks for.
- A DRC of the block abutted to the wake-up detector, and timing at the chip.
- Timing models for the shift and capture modes; the Liberty views cover the
  functional mode.
- ATPG. The scan shift is simulated through all eight chains; capture is not.

One miss stands, listed in signoff/pending. The four-state reset check reads
``scan_out`` unknown on both layout netlists, because the chains end on data
registers without a reset, while it passes on the RTL and the synthesized
netlist. No check was left failing after three attempts.
