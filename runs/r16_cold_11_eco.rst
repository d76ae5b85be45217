R16 Cold-grade ECO on base 1.1
==============================

The cold-grade ECO (eco/cold.tcl) ran on base 1.1's final database
(R15) with the clock tree's wires held (``ECO_HOLD_TREE=1``, R14), at 8
threads in the development build.

Runs
----

C1, two rounds as for release 1.0. The flow's extracted report of the result
read one pin over the 0.8 ns transition limit::

    load_slew264/A                          0.80    0.89   -0.09 (VIOLATED)

``load_slew264`` (``buf_1``) stands at (2,025, 1,504) um, at the mouth of the
40 um channel between pair 5 and the notch, where R09 found the same kind of
miss. Round 2 had read it at 0.82 ns on round 1's wires and resized other
cells. Its net then took a longer route, since the tracks beside the tree's
wires are held and the router goes round them.

C2, a third round (``eco2``) between the first and the last, each on the
routed and extracted wires of the one before (``make eco-11``, 8 minutes
49 seconds). The rounds touched:

.. list-table::
   :header-rows: 1

   * - round
     - added
     - resized
     - nets routed again
     - tree nets kept off that list
   * - eco1
     - 272
     - 403
     - 2,232
     - 53
   * - eco2
     - 22
     - 31
     - 517
     - 4
   * - final
     - 1
     - 7
     - 26
     - 0

``scripts/clock_wires.py --same`` passed after each round (all 3,624 tree
nets with the base's DEF entry), and the router and antenna reports are empty.
The flow's report reads no transition violator, func setup +0.346 ns at slow
and hold +0.055 ns at fast, and the clock report 125.4 ps of core_clk skew at
slow and 117.1 ps at fast. ``make eco-touched`` against base 1.1 counts 295
added and 431 resized (726 of 3,000), none removed, the largest move
18.6 um.

Three of the added buffers sit on nets that the metal-only ECO routed again
(``delta_valid``, ``sum_valid`` and ``line_data_q[60]``), whose longer scan
links were under 1.2 ns but over 0.8 ns. The third round added one and
resized seven. On base 1.0 the held ECO touched 710 cells (297 added, 413
resized, R14), as many as release 1.0's ECO without the hold, so the rest of
the 16 cells over release 1.0 comes from routes that differ in detail.

Sign-off checks
---------------

``signoff run signoff/ppc_rx_cold_11.toml --only
frozen,slack,electrical,clocks,goals,routing,antenna -j 4`` on C2 (38
minutes, with other runs on the machine) passed frozen (8 items, 0 changes),
electrical (worst transition 0.688 ns at ``_117615_/A2``), slack (57 items,
func setup +0.347 ns, func hold +0.056 ns, shift and capture hold +0.088 ns,
output hold +0.078 ns), clocks, routing and antenna. ``goals`` failed there on
``bench_block_cycles`` and ``die_area_um2``, which that selection does not
measure; ``eco_cells`` read 726. The whole run is R17.
