R04 Six lanes from floorplan to GDS
===================================

The six-lane netlist (98,813 cells, 1.555 mm2 of cells) gives a core of
3,140 x 2,094 um at 62%, so the SRAMs were rearranged in three columns with two
260 um channels (doc/plan.rst, Floorplan). Each stage was judged before the next.

Placement and global route
--------------------------

- P1: placed WNS +0.242 ns, but global route overflowed by 3,056 tracks at the
  middle gap of row D, where the DFE had been placed across the row and its nets
  and the unbuffered clock ran through the gap. Both row-D gaps got blockages and
  no rows (P2: 296 tracks, clock left out).
- R2: placed WNS -0.503 ns. An error bank's capture register had been pulled
  round its SRAM into band A, so an a22oi_1 drove 0.173 pF with a 2.25 ns edge.
  Every wrapper's registers are now held in a 40 um strip along its pin edge
  (+0.173 ns).
- R4 to R6: with lower global-route derating on Metal2 and Metal3 (0.35 and 0.25)
  the overflow fell from 68 to 13 edges, and a 40 um channel east of pair 5 and
  error bank 2 under pair 5's delay line brought it to 5 edges over the derated
  capacity by one track each, none over the raw track count.

Clock tree
----------

- C1: three bank gates sat behind their SRAMs, so three SRAM clock pins had
  1.5 ns edges. The gates are moved to the pin side before the tree.
- C2: taps on a balancing buffer put the ungated group at 264 ps of skew. Every
  gate now gets a buffer of its own at its tap (C3: 114 ps).
- C6: the far SRAMs found no early enough tap, and 367 hold cells went on SRAM
  data pins. The SRAM gates now get their own tree from a buffer at the port.
  Since the trees part at the port, the derates take about 0.2 ns of the lead,
  so the lead target is 1.1 ns on mean arrivals.
- F1: extracted skew was 198 ps where the estimate said 75 ps. Clock nets above
  the leaves go on Metal4 and Metal5, and the estimates now use the platform's
  extraction rules (F2: 137 ps at slow, 120 ps at fast).

Result (F2)
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ns)
     - hold slow (ns)
     - WNS fast (ns)
     - hold fast (ns)
     - notes
   * - placement, ideal clocks
     - +0.182
     - 
     - 
     - 
     - 67.5% of cells and SRAMs over the L
   * - clock tree, estimate
     - +0.758
     - +0.168
     - +2.512
     - +0.056
     - 
   * - global route, estimate
     - +0.615
     - +0.152
     - +2.501
     - +0.040
     - 5 edges one track over derated capacity
   * - final, extracted by the flow
     - +0.730
     - +0.142
     - +2.504
     - +0.092
     - 0 router DRC, 0 antenna

Final cells: 113,826 standard cells (2,589 clock, 174 hold, 77 antenna diodes),
135,689 fill cells without decap and 15 SRAMs; 1.93 mm2 of cells, 68.6% of cells
and SRAMs over the L. Hold cells take 1,305 um2, 0.07% of cell area. The SRAM
clock pins arrive at 1.19 to 1.24 ns at slow against about 2.24 ns for the
registers. The early sign-off run on final.def passed lock, sdc, constrained and
exceptions.

These figures are the flow's own. The whole sign-off run on this layout is
recorded in R05.
