R24 Wire order of nets with a four-way junction
================================================

Release 1.2's sign-off (R22) failed ``parasitics`` on both revisions: the
extraction left ``spare_138_inv0/A`` of ``tie_low_479_net`` on a node of its
own, although the routing and LVS checks found no open. These runs find why
and test the remedy (doc/plan.rst, Next stepping, Wire order). All use
OpenROAD 26Q2's OpenRCX with the platform's rules, as ``flow/extract.tcl``
runs it, on base 1.2's final DEF of the development build (sha256 faec4f0a,
the layout of R19 and R22), unless said otherwise.

A small case
------------

The net, its seven cells and the DEF header were cut into a DEF of their
own (now ``tests/wire_order_case.py``). Extracted, it split as in the whole
layout: the pin's resistor (21.936 ohm) ends on a node that nothing else
reaches, so the fault needs nothing but the net's own paths.

At the point (2021.28, 2008.86) um four Metal2 ends meet (two upright
segments and two level ones) and a Via1 lands on ``spare_138_oai0/A2``. The
router lists the segment that starts there and runs up to the inverter's
pin before the segments that reach the point. The same paths in other
orders, on the same small case:

==========================================================  ==============
order of the paths                                          pins' groups
==========================================================  ==============
as routed                                                   2
the pin's segment moved after the one that ends there       1
the pin's segment moved to the end                          1
the two level segments written as one                       1
the two upright segments written as one                     2
both pairs written as one                                   1
connection order (``flow/wire_order.py``)                   1
==========================================================  ==============

So the extractor reads the order, and a net whose wires touch comes out
split in one order and whole in another.

The whole layout
----------------

Base 1.2's final DEF has 17 nets with a point where four wire ends of one
layer meet; only ``tie_low_479_net`` was split. Two copies were extracted:

* The 17 nets in connection order, the rest as routed: 0 of 114,596
  loaded nets split. Every net's total capacitance and total resistance is
  the same as in the DEF as routed, to the last digit of the SPEF.
* Every routed net (109,944 of them changed) in connection order: two other
  tie nets, ``tie_low_630_net`` and ``tie_low_636_net``, which have no
  four-way junction, came out split, with the same totals. Connection order
  is thus no cure in general, and the flow keeps the router's order for all
  other nets.

The cold 1.2 final DEF (sha256 696346e0) with its 17 four-way nets in
connection order also extracted with 0 split nets (115,005 loaded nets),
where as routed it split ``tie_low_479_net`` too.

The flow with the pass
----------------------

``flow/wire_order.py`` runs on base 1.2's final DEF and on each DEF of the
cold ECO's rounds as it is written. ``make final-12 gds-12 eco-12
eco-12-gds eco-12-modes`` at 8 threads, on the development build, after the
change:

* base 1.2's final stage wrote the same layout (final.odb unchanged); the
  pass listed 17 nets again, and the flow's extraction of the final DEF
  split no net. The final slack report is byte-identical to R22's.
* the cold ECO ran again from it, its tree-wire comparison passing after
  each round.

``make test-wire-order`` cuts the net from base 1.2's repair-stage DEF,
which has not been through the pass, and passed: 9 pins in 2 groups as
routed, 1 in connection order. Run on ``tie_low_47_net``, which the
extraction joins as routed, it failed as it should ("the extractor joined
the net as routed").

The pass left every layout as it was: the rebuilt final.odb of cold 1.2 is
byte-identical to R22's, and its final DEF is R22's DEF after the pass, byte
for byte. Base 1.2's final DEF is now sha256 af8e8049, cold 1.2's 89182114.

Sign-off parasitics
-------------------

``signoff run signoff/ppc_rx_12.toml --only parasitics`` and the same for
``ppc_rx_cold_12``, at commit 43c1ea1 on the development build with
signoff/pending emptied (committed as 1428a88)::

    PASS  parasitics   3 of 3 items passed, 591 s     (ppc_rx_12)
    PASS  parasitics   3 of 3 items passed, 578 s     (ppc_rx_cold_12)

A clean checkout of 1428a88 built the same two DEFs (same sha256) in 21.7
minutes at 8 threads, base 1.0's final DEF included; its whole sign-off runs
are R25.
