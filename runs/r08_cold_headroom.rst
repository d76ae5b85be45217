R08 Cold-grade headroom of the base layout
==========================================

Before the cold-grade ECO was written, the final base layout (commit 5eb829f,
flow unchanged since, so also the layout that a clean checkout builds) was
timed with the cold grade's constraints: hold uncertainty 60 ps and
``set_max_transition 0.8``. ``eco/headroom.tcl`` ran in the layout tool on
``final.odb`` with the OpenRCX views ``final_slow.spef`` and
``final_fast.spef``, once per mode (constraints/ppc_rx_cold.*.sdc). Slew was
read in func with the scan and test enables freed, as the flow's reports do.

Transition
----------

342 pins on 110 nets are over 0.8 ns, the worst at 1.079 ns. Nothing in the
base is over its own 1.2 ns limit. Each net was put in the first class that
fits it (report ``headroom_slew.rpt``).

.. list-table::
   :header-rows: 1

   * - net class
     - nets
     - pins
     - worst (ns)
     - planned fix
     - cells planned
   * - SRAM outputs
     - 0
     - 0
     - 
     - none
     - 0
   * - nets across a kept-clear channel
     - 18
     - 59
     - 0.985
     - upsized driver, or a buffer at the channel mouth
     - about 36
   * - select and enable fan-outs (10 loads or more)
     - 0
     - 0
     - 
     - none
     - 0
   * - scan enable and reset trees
     - 8
     - 55
     - 1.079
     - split the loads with buffers, timed with the case analysis lifted
     - about 24
   * - tie nets
     - 0
     - 0
     - 
     - none (each tied pin has its own tie cell)
     - 0
   * - ports
     - 0
     - 0
     - 
     - none
     - 0
   * - other: long nets on small drivers
     - 84
     - 228
     - 1.002
     - upsized driver, or one buffer along the net
     - about 130

A net counts as crossing a channel when the box of its pins overlaps one of
the placement blockages over the channels and gaps. The channels have no
rows, so a buffer for such a net can stand only at a channel mouth. 18 of
the 110 nets are of this kind, with pin spans of 460 to 1,550 um; 13 of them
are driven by a ``buf_1``, ``nand2_1`` or a flop. The "other" class is mostly
``buf_1`` and ``buf_2`` (43 nets) and ``sdfrbpq_1`` or ``_2`` flops (24 nets)
driving 200 to 600 um within a band.

Hold at 60 ps
-------------

No endpoint goes negative in any mode at either corner. The base's hold
repair kept a 50 ps margin over the 40 ps uncertainty, and the extra 20 ps
of uncertainty takes less than that.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - endpoints
     - negative
     - worst hold (ns)
     - at
     - its setup margin, slow (ns)
   * - func, fast
     - 37,111
     - 0
     - +0.054
     - ``u_sample_in.inst_data[596]/SCD``
     - +2.649
   * - func, slow
     - 37,111
     - 0
     - +0.239
     - ``g_pair[3].u_pair.u_dl.u_sram/A_DIN[31]``
     - +6.711
   * - shift and capture, fast
     - 33,491
     - 0
     - +0.002
     - output ``reg_rdata[11]``
     - +24.969

The test-mode output hold reads +0.002 ns in the flow's timer. Sign-off read
+0.076 ns for the same endpoint on the ECO's layout (R09), and R07 notes the
same gap at 40 ps; the difference was not traced.

Plan
----

About 190 cells for the 110 nets, plus the nets that a repair margin catches
below 0.8 ns, and no hold cells unless the slew repair's upsizing speeds a
short path up. That is well inside the ECO's 3,000 cells added or resized.
The ECO's runs are in R09.
