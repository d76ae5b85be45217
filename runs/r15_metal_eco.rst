R15 Metal-only ECO: scan chains end on reset registers
======================================================

Release 1.0's four-state check read ``scan_out`` unknown after reset on both
layout netlists, because chains 0, 1 and 3 to 6 end on data registers whose
reset is tied off. The ECO (``make metal-eco``, eco/scan_end.tcl) starts from
base 1.0's ``final.def`` and moves one reset register of each such chain to
its end by rewiring, then routes only the changed nets with every other wire
held as special wiring (doc/plan.rst, Metal-only ECO). A run takes about
three minutes at 8 threads, of which the routing of the changed nets is
13 seconds and extraction most of the rest.

Runs
----

M1, the first choice of registers, all control bits. Chain 3's choice,
``u_probe.remaining[2]``, lies 1,403 um from the ``scan_out[3]`` buffer, and
chain 1's, ``delta_valid``, 765 um from its own. The flow's electrical report
read ten pins over the 1.2 ns transition limit::

    output33050/A                           1.20    1.48   -0.28 (VIOLATED)
    u_probe.remaining[2]$_DFFE_PP0P_/Q      1.20    1.47   -0.27 (VIOLATED)
    output33048/A                           1.20    1.26   -0.06 (VIOLATED)
    g_pair[0].u_pair.g_lane[0].u_lane.delta_valid$_DFF_PP0_/Q    1.20    1.25   -0.05 (VIOLATED)

The extracted load of ``delta_valid`` was 0.187 pF, of which 0.120 pF was
coupling, while base 1.0's long scan link of the same chain had 15% coupling.
With every other wire held, the router ran the new links beside held wires
for most of their length. The load of ``remaining[2]`` was 0.227 pF, mostly
to ground, so its wire was simply too long for a single-drive flop.

M2, the layout of release 1.1's base. Chain 3 takes the DFE feedback tap
``u_dfe.fb_tap[560]``, 578 um from its ``scan_out`` buffer, and every changed
net gets a rule of twice the usual spacing on Metal2 to Metal5. No pin is
over a limit, and the router and the antenna check report no violation.

.. list-table:: Moves of M2
   :header-rows: 1

   * - chain
     - moved register (position of chain length)
     - old last register
     - cell that now reads the moved register
   * - 0
     - ``g_pair[0].u_pair.line_we_q`` (1040 of 2023)
     - ``g_pair[1]`` lane ``store[7][12]``
     - ``output33047`` (``buf_1``)
   * - 1
     - ``g_pair[0]`` lane ``delta_valid`` (1822 of 2022)
     - ``g_pair[0]`` lane ``store[6][0]``
     - ``output33048`` (``buf_1``)
   * - 3
     - ``u_dfe.fb_tap[560]`` (920 of 2022)
     - ``u_sample_in.inst_data[591]``
     - ``output33050`` (``buf_1``)
   * - 4
     - ``u_seq.tracking`` (1967 of 2022)
     - ``u_sample_in.inst_data[515]``
     - ``load_slew33118`` (``buf_2``)
   * - 5
     - ``u_sample_in.framing_set`` (2002 of 2022)
     - ``g_pair[4]`` lane ``saved[21]``
     - ``rebuffer34418`` (``inv_2``)
   * - 6
     - ``g_pair[5]`` lane ``sum_valid`` (252 of 2022)
     - ``g_pair[5]`` lane ``store[0][20]``
     - ``load_slew33296`` (``buf_2``)

The 19 changed nets took 9,462 um of wire (Metal2 775, Metal3 1,484, Metal4
2,931, Metal5 4,270) and 627 vias. Their old wires were on Metal2 to Metal5
and Via1 to Via4.

Layers
------

``make metal-eco-layers`` compared base 1.0's GDS with base 1.1's
(scripts/gds_xor.py, 19 s)::

    Metal1.drawing       8/0     changed  52            3.058
    Metal2.drawing       10/0    changed  170           334.634
    Via1.drawing         19/0    changed  71            1.779
    Via2.drawing         29/0    changed  265           9.074
    Metal3.drawing       30/0    changed  229           396.770
    Via3.drawing         49/0    changed  213           7.689
    Metal4.drawing       50/0    changed  204           957.928
    Via4.drawing         66/0    changed  211           7.617
    Metal5.drawing       67/0    changed  104           1427.859
    TopVia1.drawing      125/0   same     0             0.000
    TopMetal1.drawing    126/0   same     0             0.000
    placed instances: 0 in base only, 0 in new only
    PASS

Activ, GatPoly, Cont, the implants, the wells, every pin and text layer,
TopVia1 and TopMetal1 are unchanged. Metal1 changes only where Via1 lands on
a cell pin.

Timing and checks
-----------------

The flow's timer reads the same worst slack as on base 1.0 (func setup
+0.599 ns slow, hold +0.074 ns fast). At the scan inputs on the changed nets
and at the scan outputs (``make metal-eco-links``), the worst shift hold at
fast with 40 ps is +0.170 ns (``line_req_q``, chain 0's new link past the
moved register), and the worst func ``scan_out`` setup is +0.838 ns
(``scan_out[6]``, within its 3.9 ns budget). The four-state check passes on
the layout netlist (334 samples, none unknown).

A whole sign-off run of ``signoff/ppc_rx_11.toml`` on this layout (commit
39427ab, 52 minutes at ``-j 8``) passed 30 checks. It failed only
``record``, since runs/signoff.csv had no row for the configuration yet, and
was run without ``--record``. Its figures equal base 1.0's (R10) to the
picosecond: func setup +0.579 ns, hold +0.076 ns, shift and capture output
hold +0.098 ns, worst transition 1.073 ns (``rebuffer29684/A``), IR drop
0.042% and 0.041%. ``frozen`` read 0 changes on base layers, ports, pins,
pin order, outline, clock tree, TopVia1 and TopMetal1, with cells added,
removed, resized and moved all 0 and nets_rerouted 19.

The flow's clock report reads base 1.1's core_clk skew at 138.3 ps at slow,
0.9 ps over base 1.0. ``scripts/clock_wires.py`` finds every tree net's
wiring unchanged and the tree's load 8 fF lower (coupling -17.3 fF, ground
+9.4 fF): where the old links' wires left and the new ones came, tree nets
next to them took other neighbours.

Not run here: the kit's extra DRC rules and density, as for release 1.0.
