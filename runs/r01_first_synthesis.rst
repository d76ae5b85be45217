R01 First synthesis and the lane count
======================================

We synthesized the whole RTL at the slow corner with the functional
constraints, at both lane counts, to set ``LANES`` from the cell count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - buffers and ties
     - logic cells
     - registers
     - cell area
   * - 12
     - 157,154
     - 8,007
     - 149,147
     - 22,413
     - 2.352 mm2
   * - 6
     - 97,728
     - 5,320
     - 92,408
     - 15,550
     - 1.52 mm2

The 12-lane figures come from the project's synthesis script (``make synth`` at
commit cda64d4). The 6-lane figures come from a synthesis of the same RTL with
the same library, constraints and options, run outside the flow while the lane
count was open.

Six lanes come nearest the planned 110,000 cells, so the default became 6
(commit 0620b14). A lane is about 9,200 cells against the 6,000 that the first
estimate allowed. The 12-lane netlist holds 24,861 AOI22 gates and 23,441
inverters, about one of each per register. We take them to be the two-way
selects in front of the rotating error stores, tap lines and operand registers,
which the clock-gating trial below supports but does not prove.

Synthesis clock gating was tried at 12 lanes to take those selects out. It put
177 gates on 864 bits and saved 1,400 cells, because most of the selects choose
between two data sources rather than hold a value. It was not adopted.

Consequences:

- The block period is 49,530 cycles, against the specification's 26,000, which
  is stated for 12 lanes. The goal stays open in signoff/pending.
- 62% utilization of the smaller area gives a core narrower than rows of four
  SRAMs need, so the SRAM arrangement is redesigned (review finding R10).
