R25 Release 1.2 signed off from a clean checkout
=================================================

A fresh clone of commit 43c1ea1, with an empty build folder
and 8 threads, built synthesis, base 1.0's final DEF (the frozen start),
base 1.2 with its GDS and picture, and cold 1.2 with its GDS and mode
reports, in 1,303 s (``make gds-12 picture build/ppc_rx/final.def eco-12-gds
eco-12-modes``). It was then pulled to commit 1428a88, which empties
signoff/pending and changes no file that a stage reads, and ran ``make
signoff SIGNOFF_FLAGS=--release``. Nothing was built again; the two whole
sign-off runs and the own checks took 4,782 s. The checkout's picture came
out byte-identical to the committed doc/layout.png.

Both final DEFs are byte-identical to the development build's: base 1.2
sha256 ``af8e8049``, cold 1.2 ``89182114`` (R24). They hold R22's shapes,
with 17 nets listed in connection order.

Base 1.2
--------

Excerpt of the run's output::

    PASS  parasitics   3 of 3 items passed, 431 s
    PASS  electrical   28 of 28 items passed, 431 s
    PASS  slack        57 of 57 items passed, 450 s
    PASS  frozen       6 of 6 items passed, 658 s
    PASS  routing      6 of 6 items passed, 1794 s
    PASS  drc          3 of 3 items passed, 2031 s
    PASS  ir           2 of 2 items passed, 2039 s
    PASS  lvs          11 of 11 items passed, 2118 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ppc_rx_12: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals R22's: func +0.753 ns setup (slow) and +0.076 ns hold
(fast), shift and capture +17.480 / +0.080 ns, worst slew 1.046 ns against
1.2 ns, clock slew 85.3 ps, IR drop 0.057%, power 154.9 mW, cell area
1,952,819 um2, 115,603 placed cells. Parasitics: 0 of 114,596 loaded nets
without full parasitics at each corner.

Own checks after the run, all passing: ``tie_low_479_net`` wiring joins all
9 pins; layout gate 0 misses (test-mode hold +0.078 ns at fast); hold
buffers 1,046 cells, 0.39%; floorplan check with spares and ties; TopMetal2
check; equivalence of ``final.v`` EQUIVALENT (exit 0); scan shift from the
chain view, 8 chains of 2,041 to 2,042 registers, BENCH PASS; four-state
check, 334 samples, 0 with an unknown control output, on the RTL and the
layout netlist.

Cold 1.2
--------

::

    PASS  parasitics   3 of 3 items passed, 537 s
    PASS  frozen       8 of 8 items passed, 1091 s
    PASS  routing      6 of 6 items passed, 2092 s
    PASS  ir           2 of 2 items passed, 2290 s
    PASS  lvs          11 of 11 items passed, 2343 s
    PASS  drc          3 of 3 items passed, 2440 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ppc_rx_cold_12: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals R22's: func +0.750 / +0.056 ns, shift and capture
+17.521 / +0.065 ns, worst slew 0.692 ns against 0.8 ns, clock slew 85.4 ps,
IR drop 0.057%, power 154.9 mW, cell area 1,957,308 um2, 116,012 placed
cells, 818 ECO cells (409 added, 409 resized) against the goal of 3,000.

Own checks, all passing: split-net wiring; layout gate at the cold limits,
0 misses; touched cells 409 added, 409 resized, 0 removed, largest move
18.12 um, 0 of 2,142 spares and 3,062 ties touched, 0 tie nets changed;
hold buffers 1,086 cells, 0.41%; floorplan check; TopMetal2 check;
equivalence; scan shift, 8 chains; four-state check.

Beside it
---------

``.ci/run`` on a fresh clone of 1428a88 with an empty HOME passed 33 of 33
steps in 1,277 s while the cold run went on (tools/README.rst). ``make
views`` and ``make check-views`` ran on the development build at 43c1ea1
after the wire order: both revisions' views built, worst model difference
11.2 ps against 20 ps, PASS.

In the same checkout, pulled to commit 261a951 (a tools README change),
``make releases`` built the cold 1.0 ECO, the metal-only ECO of base 1.1 and
the three rounds of cold 1.1 in 773 s and read all four released DEFs
``OK`` against signoff/released_defs.sha256: the wire order's switch leaves
releases 1.0 and 1.1 as they were.

Not run: the kit's extra DRC rules and density. The spare trial (R21) was
not repeated on the reordered base DEF; the wire order changes no shape, and
the trial compares layers by their shapes.
