R18 Release 1.1 from a clean checkout, under the release bars
==============================================================

A fresh clone of commit eae9e0e, the fix of R17, with an empty build folder
ran ``make signoff SIGNOFF_FLAGS=--release`` (111 minutes in all, with CI
beside it for most of the time). It built base 1.0 from synthesis to GDS,
the metal-only ECO, the cold-grade ECO on base 1.1 and every GDS. Each of
the two whole sign-off runs applied the release bars, under which an open
item fails, and compared its figures with the rows that R17 recorded in
runs/signoff.csv. signoff/pending is empty. Base 1.0's, base 1.1's and cold
1.1's DEFs are byte-identical to R17's and to the development build
(sha256 f1015a7b, f7636640 and b5f7d598), but for cold 1.1's supply nets,
which now connect every cell.

Report lines (excerpt)::

    SIGNOFF PASS ppc_rx_11: 31 passed; not applicable: rebuilt, levels, faults
    frozen  base_layers, ports, pins, pin_order, outline, clock_tree, layer/TopVia1,
            layer/TopMetal1: 0 changes; cells added, removed, resized, moved 0; nets_rerouted 19
    slack   setup/func/slow +0.5787 ns; hold/func/fast +0.0764 ns;
            hold/shift/fast +0.1001 ns; output_hold/shift/fast +0.0981 ns
    electrical slew/func/slow  0 pins over; worst rebuffer29684/A 1.073 ns (at most 1.2)
    ir      drop/VDD 0.04175 %, drop/VSS 0.041167 % (at most 2)
    record  17 of 17 items passed
    SIGNOFF PASS ppc_rx_cold_11: 31 passed; not applicable: rebuilt, levels, faults
    grid    7 of 7 items passed
    frozen  ports, pins, pin_order, outline, clock_tree, logic, layer/TopVia1, layer/TopMetal1:
            0 changes; cells_added 295, cells_resized 431, cells_removed 0, cells_moved 207,
            nets_rerouted 2705
    slack   setup/func/slow +0.3470 ns; hold/func/fast +0.0564 ns (60 ps);
            hold/shift/fast +0.0884 ns; output_hold/shift/fast +0.0775 ns
    electrical slew/func/slow  0 pins over; worst _117615_/A2 0.6876 ns (at most 0.8)
    clocks  slew/func/typ 92.2 ps (at most 150)
    goals   bench_block_cycles 49530; die_area_um2 6.6198e+06; eco_cells 726 (at most 3000)
    record  18 of 18 items passed

Own checks (``make signoff``'s lines after each run)::

    base 1.1: changed layers Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4,
              Metal5; placed instances 0 in base only, 0 in new only (PASS)
              scan links: shift worst hold 0.170 ns, func worst setup 0.890 ns at 20 endpoints
              layout gate: 0 misses; hold buffers 0.03% (84 cells)
              equiv exit 0; scan simulation exit 0; xcheck 334 samples, 0 unknown
    cold 1.1: layout gate: 0 misses; eco_touched 295 added, 431 resized, 0 removed,
              largest move 18.60 um (PASS); hold buffers 0.03% (86 cells)
              each round's tree nets: all 3624 with the base's entry
              equiv exit 0; scan simulation exit 0; xcheck 334 samples, 0 unknown

.. list-table:: Worst slack per mode, flow's timer beside sign-off's (ns), ``make timer-compare`` on this build
   :header-rows: 1

   * - revision, mode
     - setup slow, flow / sign-off
     - hold fast, flow / sign-off
   * - base 1.1, func
     - +0.579 / +0.579
     - +0.075 / +0.076
   * - base 1.1, shift and capture
     - +17.780 / +17.779
     - -0.006 / +0.098 (output ``reg_rdata[11]``)
   * - cold 1.1, func
     - +0.346 / +0.347
     - +0.055 / +0.056
   * - cold 1.1, shift and capture
     - +17.793 / +17.793
     - -0.027 / +0.078 (output ``reg_rdata[11]``)

The flow's timer reads hold to ``reg_rdata[11]`` in the test modes 104 and
105 ps under sign-off, from the side of the derates that it takes for the
reference pin (R13). Every other worst figure at the slow and fast corners
agrees within 3 ps; the typical corner is timed by sign-off alone.

Not run: the kit's extra DRC rules and density, as for release 1.0.
