R11 Cold revision signed off from a clean checkout
==================================================

A fresh clone of commit f9bff6b, whose build folder held the base that R10's
clean checkout built (the stamps matched, so no base stage ran again), ran
``make eco-gds`` and then ``make signoff-cold SIGNOFF_FLAGS=--record``: both
ECO rounds with their routing, extraction and reports, the GDS, the whole
``signoff run signoff/ppc_rx_cold.toml -j 10 --record`` (44 minutes), then
the project's own checks on the cold layout. The cold final DEF compares equal
to R09's E2. It ended ``SIGNOFF PASS`` with 30 checks passed; the only own
check that failed is the four-state check of the layout netlist, which is
listed in signoff/pending.

Report lines (excerpt)::

    PASS  lock, design, size, bench, placement, coverage, structure, grid, antenna,
          equiv, crossings, macros, parasitics, electrical (28), corners, slack (57),
          frozen (8), exceptions, constrained, clocks (18), sdc, gatesim, power,
          rtl, routing, mutants, lvs (11), drc, ir, goals (3)
    frozen  ports, pins, pin_order, outline, clock_tree, logic, layer/TopVia1,
            layer/TopMetal1: 0 changes
    slack   setup/func/slow_1p08V_125C     +0.357 ns  g_pair[4] lane operand_b[17] to product_ii[31]/D
            hold/func/fast_1p32V_m40C      +0.056 ns  reg_addr[1] to u_reg_port.held_addr[1]/D
            hold/shift/fast_1p32V_m40C     +0.082 ns; output_hold/shift/fast +0.076 ns (reg_rdata[11])
            recovery/func/slow +1.608 ns; removal/func/fast +0.314 ns
    electrical slew/func/slow_1p08V_125C   0 pins over; worst rebuffer20020/A 0.7523 ns (at most 0.8)
    clocks  slew/func/typ_1p20V_25C        89.8 ps (at most 150)
    ir      drop/VDD 0.04175 % (0.501 mV), drop/VSS 0.041083 % (0.493 mV), at most 2 %
    drc     590 KLayout rules, 0 markers; extra rules not run (over 10,000 cells)
    lvs     262,430 instances, 127,039 nets, 201 ports; 0 opens, 0 shorts
    goals   bench_block_cycles 49530 (at most 52000); die_area_um2 6.6198e+06;
            eco_cells 710 (at most 3000)
    figures cells_added 294, cells_resized 416, cells_removed 0, cells_moved 184,
            nets_rerouted 2414
    SIGNOFF PASS ppc_rx_cold: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Worst slack per mode and corner (sign-off, ns), cold against base (R10)
   :header-rows: 1

   * - mode
     - setup slow
     - hold slow
     - hold fast (60 ps)
     - base hold fast (40 ps)
   * - func
     - +0.357 (base +0.579)
     - +0.245
     - +0.056
     - +0.076
   * - shift
     - +17.793
     - +0.245
     - +0.076
     - +0.098
   * - capture
     - +17.793
     - +0.245
     - +0.076
     - +0.098

The project's own checks on the cold layout::

    layout gate (cold/): 0 misses; router DRC 0, antennas 0, 0 violators at 0.8 ns
    eco_touched: added 294 (buf 294) resized 416 removed 0 moved 1 largest_move 15.72 um limit 3000 PASS
    PASS  hold buffers: 89 cells, 646 um2 of 2008236 um2 of cells, 0.03% (limit 2.0%)
    floorplan check: all ok; utilization 70.0% of cells and SRAMs over the L core
    PASS  TM2.bR: no wide TopMetal2 lines closer than 5.0 um
    equiv: build/ppc_rx_cold/final.v proved equivalent to the RTL (exit 0)
    scan: 8 chains, 0 bits differ; BENCH PASS
    xcheck: RTL 0 of 334 samples unknown; layout netlist 334 of 334 with scan_out
            unknown (listed in signoff/pending as cold/xcheck)
    clock report: core_clk gate group skew 144.3 ps slow, 124.4 ps fast (limit 150);
                  mean insertion 2.352 ns slow, 1.046 ns fast

The clock tree is frozen and no register was resized, yet the core clock
group's skew at slow rose from 137.4 to 144.3 ps. The likely cause, not
traced, is the extracted coupling of tree wires to the 2,414 rerouted nets
that now run beside them. That leaves 5.7 ps of
margin, the thinnest of the cold revision's figures. The 0.22 ns of setup that
the ECO took is explained in R09.

Not run: the kit's extra DRC rules and density, as for the base.
