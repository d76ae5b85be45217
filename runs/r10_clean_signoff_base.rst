R10 Base revision signed off from a clean checkout
==================================================

A fresh clone of commit 9fef8ef, with ``build/`` linked to an empty cache
folder, ran ``make signoff-base SIGNOFF_FLAGS=--record``: every stage from
synthesis to GDS and the picture (about 10 minutes at 8 threads), the whole
``signoff run signoff/ppc_rx.toml -j 10 --record`` (55 minutes), then the
project's own checks. It ended ``SIGNOFF PASS``, and every own check passed.
The layout is byte for byte the one of R06 (the final DEF compares equal),
because the flow's scripts have not changed since commit 5eb829f. What
changed is the limits (52,000 cycles a block at six lanes, and the die's
bounding box at 6,650,000 um2) and the IR check's feed points, which are now
the crossings with the chip's assumed TopMetal2 straps (the plan, Power grid).

Report lines (excerpt)::

    PASS  design, size, bench (16), placement, structure, coverage, antenna,
          grid, equiv, crossings, macros (11), parasitics, electrical (28),
          slack (57), corners, exceptions, clocks (18), constrained, sdc,
          gatesim (24), power, rtl, routing, mutants, lvs (11), drc, ir, goals
    N/A   lock         (no locked copy beside the clone, so nothing was compared)
    slack   setup/func/slow_1p08V_125C     +0.579 ns  scan_in[7] to u_reg_port.reg_rdata[4]/SCD
            hold/func/fast_1p32V_m40C      +0.076 ns  reg_addr[1] to u_reg_port.held_addr[1]/D
            hold/shift/fast_1p32V_m40C     +0.100 ns  scan_in[4] to u_sample_in.inst_data[596]/SCD
            output_hold/shift/fast         +0.098 ns  reg_rdata[11]
            recovery/func/slow             +1.608 ns; removal/func/fast +0.334 ns
    electrical slew/func/slow_1p08V_125C   0 pins over; worst rebuffer29684/A 1.073 ns (at most 1.2)
    clocks  slew/func/typ_1p20V_25C        89.3 ps (at most 150)
    ir      drop/VDD 0.04175 % (0.501 mV), drop/VSS 0.041167 % (0.494 mV), at most 2 %,
            fed at 595 and 542 points of power.sources
    drc     590 KLayout rules, 0 markers; extra rules not run (over 10,000 cells)
    lvs     262,257 instances, 126,745 nets, 201 ports; 0 opens, 0 shorts
    routing 0 violations, 0 opens of 126,743 signal nets
    goals   bench_block_cycles 49530 (at most 52000); die_area_um2 6.6198e+06 (at most 6.65e+06)
    SIGNOFF PASS ppc_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Worst slack per mode and corner (sign-off, ns)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - func
     - +0.579
     - +2.434
     - +0.258
     - +0.076
   * - shift
     - +17.779
     - +19.089
     - +0.258
     - +0.098
   * - capture
     - +17.779
     - +19.089
     - +0.258
     - +0.098

The project's own checks in the same target::

    layout gate: 0 misses (router DRC 0, antennas 0, electrical 0, slack met)
    PASS  hold buffers: 84 cells, 610 um2 of 2004522 um2 of cells, 0.03% (limit 2.0%)
    floorplan check: all ok; utilization 68.8% after placement, 8 chains
    PASS  TM2.bR: no wide TopMetal2 lines closer than 5.0 um
    equiv: build/ppc_rx/final.v proved equivalent to the RTL (exit 0)
    scan: 8 chains of 2,022 and 2,023 flops, 0 bits differ; BENCH PASS
    xcheck: RTL and synthesized netlist, 334 samples, 0 unknown control outputs

The lock check had nothing to compare in the clone's folder, which has no
locked copy beside it. ``signoff lock`` in the project's own checkout passed
(``--only lock`` on both configurations). ``runs/signoff.csv`` came out
unchanged from R06, since the figures are the same.

Not run: the kit's extra DRC rules (``decks.extra_rules = false``, as a
release of this size leaves them out) and density.
