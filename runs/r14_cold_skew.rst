R14 Clock skew of the cold-grade ECO
====================================

The cold revision of release 1.0 holds the clock tree's cells and nets with
dont-touch, yet its worst gate-group skew at the slow corner rose from
137.4 ps (base) to 144.3 ps, against a limit of 150 ps. We compared the tree's
3,624 nets between ``build/ppc_rx/final.def`` and ``build/ppc_rx_cold/final.def``
with scripts/clock_wires.py, with their extracted slow-corner capacitance and
the clock arrival at every tree pin (scripts/clock_arrivals.tcl) on both
layouts. The script's 7 fault cases (tests/clock_wires_faults.py, made from
the base DEF at run time) all gave the expected result.

Cause
-----

63 tree nets have other wiring in the cold DEF. 40 of them were destroyed and
routed again by the ECO script itself. It routes again every net of a cell
whose nets changed, so a buffer on the enable of the lane clock gates of
pairs 1, 2, 4 and 5 listed their clock input trunks (``clknet_leaf_0`` to
``clknet_leaf_3_core_clk``) and gated outputs, and a buffer on the data pin
of a register listed its leaf net: 53 tree nets in round 1 and 4 in round 2,
none of whose cells had moved or changed size. The other 23 were on neither
list and were moved by the routers, among them the trunks
``clknet_1_0__f_core_clk`` and ``clknet_3_0_0_core_clk``.

The wire itself changed little (Metal3 +80 um, Metal4 +115 um, Metal5 -91 um,
Metal2 -22 um, 45 more vias, ground capacitance -46 fF). The coupling of the
tree rose by 477 fF, from 4,984 to 5,462 fF, mostly on nets whose wiring did
not change, because data nets that the ECO routed again now run beside them.

.. list-table:: Gate-group skew at the slow corner (ps), groups of 77 sinks or more
   :header-rows: 1

   * - group
     - base
     - cold 1.0
     - latest sink
     - earliest sink
   * - core_clk (9,416 sinks)
     - 137.4
     - 144.3
     - +9.4
     - +2.5
   * - g_pair[5] lanes
     - 104.3
     - 112.0
     - +11.7
     - +4.0
   * - g_pair[0] lanes
     - 50.7
     - 56.0
     - +22.4
     - +17.0
   * - other lane groups, reg_clk
     - 14.0 to 64.3
     - within 1.8 of base
     - 
     - 

The latest and earliest columns give the change of that group's latest and
earliest arrival. In the core_clk group the cold layout's latest sink,
``g_pair[5].u_pair.u_dl.pin_wdata[8]``, arrives 26.8 ps later than in the base.
Most of that comes from one net whose wires did not move::

    +16.0 ps  clknet_8_194__f_core_clk   +17.2 fF, coupling 5.0 to 26.2 fF (21.5 fF to net19016)
     +3.7 ps  clknet_5_5_0_core_clk      +10.5 fF
     +5.7 ps  clknet_leaf_1206_core_clk  routed again (slew from above)

``net19016`` is the output of ``rebuffer19016``, which the ECO resized and
moved by one row, so it was routed again along the leaf trunk. In the g_pair[5] lane group the latest
sink gains 3.9 ps on ``clknet_5_18__f__000925_`` (+10.6 fF of coupling) and
3.5 ps on ``clknet_leaf_111__000925_``, which was routed again because a
register on it got a buffer on its data pin.

Fix
---

With ``ECO_HOLD_TREE=1``, eco/cold.tcl holds the tree's wires through each
round:

* a tree net stays off the list of nets to route again where every cell on it
  kept its master and place;
* before legalization each tree net becomes special, with its wire's shapes
  as special shapes, and its wire is detached; after the antenna rounds the
  special shapes are removed and the wire is attached again, so the database,
  DEF and netlist of the round are written together as before;
* the legalizer keeps new and resized cells from under the tree's Metal2
  shapes, where the router found no access to 12 pins when the tree was made
  special after legalization;
* the free stretches of the tracks beside each tree wire on Metal3 to Metal5
  are held as special shapes of the same net (55,498 in round 1), of at least
  the layer's minimum area.

Held bare, without the track halos, the tree kept its wires but the router
put data wires on the track beside them, which the routed base keeps mostly
free and the trunks' non-default rule asks for. That layout came out at
254.5 ps (core_clk) and 159.5 ps (g_pair[5] lanes), with 13,739 fF of coupling
on the tree. Its build folder was not kept.

.. list-table:: Length of tree wire with a neighbour on the next track (Metal4, Metal5)
   :header-rows: 1

   * - wires
     - base
     - cold 1.0
     - held bare
     - held with halos
   * - trunks with the non-default rule
     - 0%, 0%
     - 0%, 0.1%
     - 18.3%, 30.1%
     - 0%, 0%
   * - other tree nets
     - 6.9%, 2.9%
     - 7.8%, 3.5%
     - 18.2%, 15.5%
     - 6.4%, 2.4%

A first version spliced the tree nets' entries back from the input DEF and
read the result to write the database. Round 2 then started from a database
without the supply nets' connection rules, and its DEF listed every cell
under the supply nets, so the wires are now detached and attached in the
same session instead.

Effect
------

The held ECO ran by hand as eco/eco.mk runs it, at 4 threads, on base 1.0 into
``build/h_skew/cold_hold``, and the same script without the variable into
``build/h_skew/cold_free``. ``clock_wires.py --same`` found every tree net's
entry identical to the input DEF after each held round. Without the variable,
``final.def`` and ``final.v`` are byte-identical to release 1.0's cold
revision.

.. list-table:: Cold revision without and with the held tree (flow's extracted timing)
   :header-rows: 1

   * - figure
     - cold 1.0 (without)
     - held with halos
   * - skew core_clk, slow / fast
     - 144.3 / 124.4 ps
     - 133.0 / 114.0 ps
   * - skew g_pair[5] lanes, slow
     - 112.0 ps
     - 102.2 ps
   * - skew g_pair[0] lanes, slow
     - 56.0 ps
     - 53.2 ps
   * - tree nets with other wiring
     - 63
     - 0
   * - tree coupling (base 4,984 fF)
     - 5,462 fF
     - 4,776 fF
   * - setup WNS slow, hold WNS fast
     - +0.356, +0.055 ns
     - +0.365, +0.055 ns
   * - cells added, resized
     - 294, 416
     - 297, 413
   * - largest move of an existing cell
     - 15.72 um
     - 18.60 um (bound 20)
   * - nets new or with other wiring
     - 2,421
     - 2,542
   * - router and antenna reports, both rounds
     - empty
     - empty
   * - time at 4 threads, rounds and extraction
     - 6 min 26 s
     - 8 min 8 s

The slack figures of both columns come from the working tree's
flow/report.tcl, which now reads the constraints again after extraction and
gives the unchanged 1.0 layout +2.432 ns of fast setup margin instead of the
recorded +2.452 ns. No group of the held layout is more than 2.5 ps over the
base. The legalizer moves more cells with the tree held, because sites under
the tree's Metal2 are closed to them.

Sign-off on the held layout, from a copy of signoff/ppc_rx_cold.toml naming
its DEF (``signoff run ... --only routing,antenna,frozen,clocks,slack,electrical
-j 4``, 29 minutes), passed every check that it ran::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       8 of 8 items passed   (clock_tree: 0 changes)
    PASS  electrical   28 of 28 items passed
          slew/func/slow_1p08V_125C: 0 pins over; worst _087712_/A 0.7685 ns (at most 0.8)
    PASS  slack        57 of 57 items passed
          setup/func/slow_1p08V_125C: 0.3648 ns; hold/func/fast_1p32V_m40C: 0.056411 ns
    PASS  routing      6 of 6 items passed   (0 opens, 0 shorts, 0 violations)
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       18 of 18 items passed
          slew/func/typ_1p20V_25C: 92.244 ps (at most 150); 1.0 had 89.8 ps

The routing check does not hold the trunks to their non-default spacing. No
halo is drawn on Metal2, and 8 um of the trunks' 11 um of Metal2 now has a
neighbour on the next track.

Not run: the rest of the sign-off of the held layout (DRC deck, LVS,
equivalence, IR and the rest), its GDS and views, and the held ECO on base
1.1.
