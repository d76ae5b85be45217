R22 Release 1.2 from a clean checkout
=====================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit d8a33a5
beside the lock, with an empty build folder and 8 threads. It built
synthesis, base 1.0 (the frozen start), base 1.2 with its GDS and picture,
and ran base 1.2's whole sign-off under the release bars. Base 1.2's final
DEF is byte-identical to the development build's (sha256 ``faec4f0a``, R19
F4), and base 1.0's to release 1.0's (``f1015a7b``).

Base 1.2
--------

The run took 61 minutes from the start of ``make`` and ended::

    FAIL  parasitics   0 of 3 items passed, 1024 s
            fail slow_1p08V_125C: 1 of 114596 loaded nets have no or partial parasitics (unrouted or open?): tie_low_479_net
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ppc_rx_12: run once with --record, and commit it
    SIGNOFF FAIL ppc_rx_12 (not signed off): 29 passed; failed: parasitics, record; not applicable: rebuilt, levels, faults

Every other check passed, among them slack, electrical, clocks, frozen (ports,
pins, pin order, outline, TopVia1 and TopMetal1: 0 changes), routing, drc,
lvs (0 opens, 0 shorts), antenna, grid, ir, power, equiv, gatesim and
crossings.

Record. The project had no row for the new configuration. A run with
``--only size,bench,placement,routing,power,slack,constrained,exceptions
--record`` on the development build, whose layout is the same, wrote it, and
runs/signoff.csv carries it from commit 66950f3.

Parasitics. The command's extraction leaves ``spare_138_inv0/A`` on a node of
its own in ``tie_low_479_net``, a tie net of spare cluster 138 in the strip
east of pair 5's estimate bank. Its SPEF reads::

    *RES
    ...
    12 *107955:4 *351207:A 20.968
    13 *351206:A *107955:77 21.936

Node 77 joins nothing else. The router wrote the Metal2 stub to that pin as a
path that starts at (2021.28, 2008.86) um, where four Metal2 segments and a
Via1 meet, and the extractor does not join the stub there. The flow's own
OpenRCX extraction of the same DEF splits the net at the same point, on the
route, final and cold layouts alike. The wiring itself is whole:

- ``scripts/net_connectivity.py`` joins all nine pins from the DEF's shapes,
  and fails on each of four copies with one of the net's Metal2 segments cut
  (``make test-net-connectivity``);
- the command's own routing check finds every net routed with no open, and
  its LVS finds 0 opens and 0 shorts.

The item is listed in signoff/pending with a reason that starts with
``tool:`` for both 1.2 revisions. It is not worked round in the layout. Under
the release bars nothing may be open, so neither revision can end SIGNOFF
PASS while it stands.

Own checks (after the run)
--------------------------

The make target stopped at the sign-off command's exit status, so its own
checks were run from the same checkout with the same commands:

====================================================  ======================================
Check                                                 Base 1.2
====================================================  ======================================
split-net wiring (``tie_low_479_net``)                joins all 9 pins
layout gate, func, shift and capture at both corners  0 misses (test-mode hold +0.078 ns fast)
hold-buffer share                                     0.39% (1,046 cells)
floorplan check with spares and ties                  pass
TopMetal2 check                                       pass
equivalence of ``final.v`` to the RTL                 EQUIVALENT (exit 0)
scan shift from the chain view                        8 chains, 0 bits differ
four-state check, RTL and layout netlist              334 samples, none unknown
====================================================  ======================================

Cold 1.2
--------

The same checkout, pulled to commit 66950f3 (documents, the sign-off record
and the pending rows; no file that a stage, the ECO or a configuration reads
changed), ran ``make signoff-cold-12 SIGNOFF_FLAGS=--release``. The cold ECO's
final DEF is byte-identical to the development build's (sha256 ``696346e0``,
R20). The whole run ended::

    FAIL  parasitics   0 of 3 items passed, 557 s
            fail slow_1p08V_125C: 1 of 115005 loaded nets have no or partial parasitics (unrouted or open?): tie_low_479_net [open: tool: ...]
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_cells
    SIGNOFF FAIL ppc_rx_cold_12 (not signed off): 29 passed; failed: parasitics, record; not applicable: rebuilt, levels, faults

The recording run had left out the goals check, which gives ``eco_cells``; a
run with ``--only frozen,goals --record`` added it (commit c5f4db7). Every other
check passed: frozen (ports, pins, pin order, outline, clock tree, logic,
TopVia1 and TopMetal1: 0 changes), goals (818 of 3,000 cells), slack,
electrical (worst 0.692 ns against 0.8 ns), routing, DRC, LVS (0 opens),
antenna, grid, IR and power.

====================================================  ======================================
Check                                                 Cold 1.2
====================================================  ======================================
touched cells against base 1.2                        409 added, 409 resized, largest move
                                                      18.12 um; 0 spare or tie cells touched,
                                                      0 tie nets changed
split-net wiring (``tie_low_479_net``)                joins all 9 pins
layout gate at the cold limits, every mode            0 misses
hold-buffer share                                     0.41% (1,086 cells)
floorplan check with spares and ties                  pass
TopMetal2 check                                       pass
equivalence of ``final.v`` to the RTL                 EQUIVALENT (exit 0)
scan shift from the chain view                        8 chains, 0 bits differ
four-state check, RTL and layout netlist              334 samples, none unknown
====================================================  ======================================

Two edited copies of base 1.2's DEF, each with the same geometry, were
extracted by the flow's OpenRCX to see where the split comes from. With the
stub written from the pin to the junction, the split stayed. With the stub
and the collinear segment below it written as one segment through the
junction, the inverter's pin joined, and the other side of the junction
(``spare_138_oai0/B1`` and the tie's output) fell off instead. The extractor
does not join Metal2 segments that meet at a point inside another segment
where a Via1 also lands.

Not run
-------

A second whole run of base 1.2 after the record row was not made, for want of
time; its other checks do not read the record. The kit's extra DRC rules and
the density check were not run.
