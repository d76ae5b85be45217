R21 Spare-cell trial
====================

A metal-only ECO on base 1.2's final layout, which is not released, to show
that a spare pair can be reached and wired in with metal alone.
``make spare-trial`` (eco/spare_trial.tcl) takes one buffer out of the
circuit in place, ties its input, leaves its output open and puts a
cluster's two ``sg13g2_inv_1`` spares in series in its stead. The changed
nets are routed with every other wire held as special wiring, as in release
1.1's metal-only ECO, and scripts/def_splice_nets.py splices them into base
1.2's ``final.def``, adding the new net between the inverters. The run below
is on base 1.2 of commit 6deb8ed (``final.def`` sha256 ``faec4f0a``), at 8
threads, beside the clean-checkout sign-off run.

Choice
------

The script takes the buffers that lie between 100 and 150 um (Manhattan) of
both inverters of a free pair, nearest first, so that the new wires have to
cross held wiring. A buffer is passed over when its nets are clock, tie or
port nets, when a buffer and inverter tree through it reaches a reset, set,
scan or clock pin or a latch enable, or when its worst setup slack over both
corners is under 1.0 ns or its worst hold slack under 0.2 ns (func,
extracted). Of 9,125 pairs in range the first that passed was::

    spare_trial: sg13g2_buf_1 rebuffer21867 on net21865 -> net21867, setup 5.200 ns, hold 0.639 ns; spare_42_inv0 and spare_42_inv1 at 100.1 and 79.6 um
    spare_trial: rebuffer21867/A goes to tie_high_1838_net (11.6 um)

Six nets were routed again: the buffer's input and output nets, the new net
``spare_42_link`` between the inverters, ``tie_high_1838_net``, which takes
the buffer's input and now has 8 loads, and ``tie_low_851_net`` and
``tie_low_852_net``, which give up the inverters' inputs. The router and the
antenna check reported no violation.

Results
-------

``make spare-trial-layers`` compares the trial's GDS with base 1.2's and
allows only Metal1 to Metal5 and Via1 to Via4 to change::

    changed layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing
    placed instances: 0 in base only, 0 in new only
    PASS

Every other layer, 27 in all, is the same, Via4, Metal5, TopVia1 and
TopMetal1 among them. Metal1 changes only where Via1 lands on a cell pin.
``make spare-trial-equiv`` proved the trial's netlist equal to the RTL (exit
0). The flow's report of the trial reads base 1.2's worst figures (func setup
+0.753 ns at slow, hold +0.075 ns at fast).

=====================================================  ========
Step                                                   Time
=====================================================  ========
ECO script: choice, held wires, routing                29.4 s
``make spare-trial-layers`` in all (ECO, splice,       378 s
extraction, reports, both GDS merges, comparison)
``make spare-trial-equiv``                             47 s
=====================================================  ========

A first trial on base 1.2 of commit 5118d55 chose the same buffer and spares
and changed the same layers.

Not run
-------

Sign-off, the kit's DRC and LVS, IR drop and the test modes' timing were not
run on the trial. The equivalence check holds ``scan_en`` and ``test_mode``
at 0, and the chosen buffer is on no scan path. The touched-cell check is
not meant for the trial: it reads 0 cells added, resized, removed or moved,
and fails on the three tie nets that the trial changes on purpose.
