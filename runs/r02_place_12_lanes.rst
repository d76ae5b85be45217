R02 Placement at 12 lanes
=========================

The first pass of the flow placed the 12-lane netlist on the planned
arrangement (rows A and B of four SRAMs, rows C and D of two) to prove the
scripts at full size.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - core
     - L of 3,479.0 x 2,320.9 um, 6.94 mm2 (die 6.991 mm2)
   * - utilization over the L
     - 62.0% at the floorplan, 68.3% after the scan swap and repair
   * - scan
     - 22,413 flops in 8 chains of 2,801 to 2,802
   * - WNS, TNS at the slow corner (ideal clocks, 5% OCV, 235 ps)
     - +0.231 ns, 0 with repair at placement; -1.027 ns, -10.84 ns without
   * - global-route estimate at placement
     - 18,927 tracks over the derated capacity on 7,642 edges, hot spots at the row-B necks

Without repair the worst path was the release of the core reset from its
synchronizer to the far flops of pair 5 (recovery, -1.027 ns), a fanout of
22,000 flops on one net. The worst data path was the pair sum into the band-A
sum (-0.236 ns). Repair at placement buffers the reset net and fixed both.

Moving error bank 2 from the north-east column into the centre strip, beside
banks 0 and 1, cut the congestion estimate from 34,600 to 23,100 tracks, and a
smaller share of height for band A cut it to 17,300.

This run decided nothing about the final outline, because the lane count
changed to 6 (R01). Routing was not attempted.
