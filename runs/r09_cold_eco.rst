R09 Cold-grade ECO on the routed base
=====================================

The ECO (``make eco``, eco/cold.tcl) starts from the base's ``final.odb`` of
commit 5eb829f's flow and its OpenRCX views, with the cold constraints. It
holds the clock tree (3,622 cells and 3,624 nets reached from the clock ports
through buffers, inverters, delay cells and clock gates) with dont-touch,
repairs slew and capacitance with the scan and test enables freed, repairs
hold with a 20 ps margin, legalizes only new and resized cells with every
other cell locked, destroys the wires of every net that they touch, and lets
the router reconnect those nets alone. Antennas are checked after routing and
repaired in up to three rounds. A round takes about one minute at 8 threads.

Runs
----

E1, one round, 10% slew margin. The flow's repair inserted 151 buffers and
resized 256 cells. Once routed and extracted, 15 pins were still over 0.8 ns,
the worst at 1.18 ns::

    load_slew37809/A     0.80    1.18   -0.38 (VIOLATED)
    load_slew37730/X     0.80    1.09   -0.29 (VIOLATED)

``load_slew37730`` (``buf_2``) stood at the north mouth of the 40 um channel
between pair 5 and the notch (x = 2,025 um, y = 1,531 um) and drove
``load_slew37809`` at its south mouth, 300 um away across row D. The repair
had planned both buffers inside the channel on estimated wires, and
legalization took them out to the mouths, so the wire between them was longer
than the repair had priced.

E2, two rounds, 15% margin. The second round runs the same script on the
first round's routed and extracted layout, where every wire is real, so that
the buffers that landed at channel mouths are sized for the wire they drive.
Round 1 inserted 273 buffers and resized 403 cells, round 2 inserted 21 and
resized 24. The router ended each round with no violation and no antenna
violation.

.. list-table:: Base layout against the ECO (sign-off figures where marked, else the flow's extracted timing)
   :header-rows: 1

   * - figure
     - base at the cold grade (R08)
     - E1
     - E2 (the cold revision)
   * - pins over 0.8 ns
     - 342 on 110 nets
     - 15 (worst 1.18 ns)
     - 0 (sign-off worst 0.752 ns)
   * - hold WNS at 60 ps, func, fast
     - +0.054 ns
     - +0.055 ns
     - +0.056 ns (sign-off)
   * - hold WNS at 60 ps, test modes, fast
     - +0.002 ns (output ``reg_rdata[11]``)
     - 
     - +0.082 ns register, +0.076 ns output (sign-off)
   * - setup WNS, func, slow
     - +0.599 ns
     - +0.598 ns
     - +0.357 ns (sign-off)
   * - cells added, resized
     - 
     - 151, 256
     - 294, 416 (710 of 3,000)
   * - cells removed, existing cells moved
     - 
     - 0
     - 0, 184 (183 of them resized; largest move 15.7 um)
   * - nets rerouted
     - 
     - 1,341
     - 2,414 (sign-off)

Sign-off on E2 (``signoff run signoff/ppc_rx_cold.toml --only
frozen,slack,electrical,clocks,sdc,constrained``) passed every check it ran::

    PASS  frozen       8 of 8 items passed   (ports, pins, pin_order, outline,
                       clock_tree, logic, layer/TopVia1, layer/TopMetal1)
    PASS  electrical   28 of 28 items passed
          slew/func/slow_1p08V_125C: 0 pins over; worst rebuffer20020/A 0.7523 ns (at most 0.8)
    PASS  slack        57 of 57 items passed
          setup/func/slow_1p08V_125C: 0.35666 ns, g_pair[4] lane operand_b[17] to product_ii[31]
    PASS  constrained, clocks, sdc
    figures: cells_added 294, cells_removed 0, cells_resized 416, cells_moved 184

The touched-cell check (``make eco-touched``) reads the same counts from the
two DEFs and finds the SRAMs, pins, clock tree and die area unchanged.

Setup
-----

Setup stays met but loses 0.24 ns. The worst path, a lane multiplier in pair
4, now passes through ``load_slew37865`` (``buf_1``), which the slew repair
put between ``_118856_`` (``nor2_1``) and four of its loads (0.068 pF), and
which adds 0.55 ns at the slow corner. An upsized ``nor2`` would
have cost less. The repair picks buffer or size by slew alone; a setup
repair after it was not tried, since the margin that is left is positive at
every corner.

Not run here: the whole sign-off of the cold revision (equivalence, DRC, LVS,
IR and the rest), which ``make signoff`` runs.
